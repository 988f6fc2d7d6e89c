// the SystemVerilog reader has no global clock, so it takes this module as a
// black box and the Verilog reader supplies the body from global_register.v
module global_register #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
endmodule
