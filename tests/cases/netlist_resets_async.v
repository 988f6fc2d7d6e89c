// bad input of the reset check: one flop with an asynchronous reset
module netlist_resets_async (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;

 sky130_fd_sc_hd__dfrtp_1 state (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q));
endmodule
