module ecal_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] card_data,
  input  logic         card_first,
  input  logic         card_valid,
  output logic [383:0] cells,
  output logic         first,
  output logic [95:0]  top_row_out
);

  logic take;

  // an invalid card, and every card in reset, enters as zeros
  assign take = card_valid & rst_n;

  always_ff @(posedge clk) begin
    cells <= take ? card_data : '0;
    first <= card_first;
  end

  assign top_row_out = cells[383:288];

endmodule
