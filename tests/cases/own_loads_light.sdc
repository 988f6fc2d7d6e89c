# bad input of the load check: every partition output at 10 fF
set_load 0.010 [get_ports {top_row_out[*] right_col_out[*] eg_card_b eg_electron eg_position[*] eg_sum[*]}]
set_load 0.010 [get_ports {pi0_sum[*] scan_out[*]}]
