module cell_kinds_case(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  sky130_fd_sc_hd__nand2_1 _1_ (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__nand2_1 _2_ (.A(n1), .B(b), .Y(y));
endmodule
