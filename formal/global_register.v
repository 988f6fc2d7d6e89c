module global_register #(
  parameter WIDTH = 1
) (
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  initial q = 0;

  always @($global_clock) begin
    q <= d;
  end

endmodule
