# bad input of the stand-alone constraints: the early output delay of pi0_sum[3] left out
/^set_output_delay .* -min .*\[get_ports {pi0_sum\[3\]}\]$/d
