# bad input of the four-state check: the AXI write response valid keeps its state in reset
s/write_valid   <= 1'b0;/write_valid   <= write_valid;/
