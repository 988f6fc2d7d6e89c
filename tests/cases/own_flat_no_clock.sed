s/^set_case_analysis 0 \[get_ports scan_en\]$/set_input_delay 2.0 [get_ports scan_en]/
