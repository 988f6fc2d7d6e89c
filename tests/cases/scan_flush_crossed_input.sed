# bad input of the scan flush: whatever scan_in[1] drove is driven by scan_in[0] instead
s/(scan_in\[1\])/(scan_in[0])/
