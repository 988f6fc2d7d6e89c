module hadron_adder (
  input  logic [7:0][11:0] ecal_sum,
  input  logic [7:0][5:0]  ecal_cell,
  input  logic [1:0][11:0] hcal_sum,
  input  logic [1:0][4:0]  hcal_position,
  input  logic [1:0][2:0]  hcal_card,
  output logic [1:0][12:0] hadron_sum
);

  logic [1:0][11:0] facing_sum;
  logic [1:0][5:0]  facing_cell;
  logic [1:0][2:0]  anchor_x;
  logic [1:0][2:0]  anchor_y;
  logic [1:0]       x_match;
  logic [1:0]       y_match;
  logic [1:0][12:0] total;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      facing_sum[k]  = ecal_sum[hcal_card[k]];
      facing_cell[k] = ecal_cell[hcal_card[k]];
      anchor_x[k]    = hcal_position[k][2:0];
      anchor_y[k]    = {1'(k), hcal_position[k][4:3]};

      // columns x and x-1, rows Y and Y-1, where -1 is no cell
      x_match[k] = (facing_cell[k][2:0] == anchor_x[k]) | ((anchor_x[k] != 3'd0) & (facing_cell[k][2:0] == anchor_x[k] - 3'd1));
      y_match[k] = (facing_cell[k][5:3] == anchor_y[k]) | ((anchor_y[k] != 3'd0) & (facing_cell[k][5:3] == anchor_y[k] - 3'd1));

      // an absent ECAL cluster has a zero sum, so it adds nothing
      total[k] = 13'(hcal_sum[k]) + ((x_match[k] & y_match[k]) ? 13'(facing_sum[k]) : 13'd0);

      hadron_sum[k] = (hcal_sum[k] != 12'd0) ? total[k] : 13'd0;
    end
  end

endmodule
