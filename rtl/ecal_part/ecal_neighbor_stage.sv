module ecal_neighbor_stage (
  input  logic         clk,
  input  logic [383:0] cells_in,
  input  logic         first_in,
  input  logic [95:0]  row_below_in,
  input  logic [47:0]  left_col_in,
  input  logic [11:0]  corner_in,
  output logic [383:0] cells,
  output logic [95:0]  row_below,
  output logic [47:0]  left_col,
  output logic [11:0]  corner,
  output logic         first,
  output logic [47:0]  right_col_out
);

  always_ff @(posedge clk) begin
    cells     <= cells_in;
    row_below <= row_below_in;
    first     <= first_in;
  end

  // card A lies on the left edge of the region
  always_ff @(posedge clk) begin
    left_col <= first_in ? '0 : left_col_in;
    corner   <= first_in ? '0 : corner_in;
  end

  // right column
  assign right_col_out[11:0]  = cells[95:84];
  assign right_col_out[23:12] = cells[191:180];
  assign right_col_out[35:24] = cells[287:276];
  assign right_col_out[47:36] = cells[383:372];

endmodule
