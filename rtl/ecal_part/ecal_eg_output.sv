module ecal_eg_output (
  input  logic        clk,
  input  logic [11:0] sum,
  input  logic [4:0]  position,
  input  logic        electron,
  input  logic        card_b,
  output logic [11:0] eg_sum,
  output logic [4:0]  eg_position,
  output logic        eg_electron,
  output logic        eg_card_b
);

  logic [11:0] sum_q;
  logic [4:0]  position_q;
  logic        electron_q;
  logic        card_b_q;

  always_ff @(posedge clk) begin
    sum_q      <= sum;
    position_q <= position;
    electron_q <= electron && (sum != '0);
    card_b_q   <= card_b;
  end

  always_ff @(posedge clk) begin
    eg_sum      <= sum_q;
    eg_position <= position_q;
    eg_electron <= electron_q;
    eg_card_b   <= card_b_q;
  end

endmodule
