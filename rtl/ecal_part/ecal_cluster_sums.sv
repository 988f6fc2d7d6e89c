module ecal_cluster_sums #(
  parameter int POSITIONS = 32
) (
  input  logic [383:0]             cells,
  input  logic [95:0]              row_below,
  input  logic [47:0]              left_col,
  input  logic [11:0]              corner,
  output logic [POSITIONS*12-1:0]  cluster_sum,
  output logic [POSITIONS*2-1:0]   cluster_highest_cell,
  output logic [POSITIONS*4-1:0]   cluster_ps,
  output logic [POSITIONS*4-1:0]   cluster_spd
);

  // grid of 9 x 5 cells, (x, y) at [y+1][x+1], neighbors in row 0 and column 0
  logic [9:0] energy [5][9];
  logic       ps     [5][9];
  logic       spd    [5][9];

  // pairs along a row, cell (x-1, y) with cell (x, y) at [y+1][x]
  logic [10:0] pair_sum   [5][8];
  logic        right_wins [5][8];
  logic [9:0]  pair_max   [5][8];

  for (genvar y = 0; y < 5; y++) begin : g_grid_row
    for (genvar x = 0; x < 9; x++) begin : g_grid_cell
      logic [11:0] word;

      if (y == 0 && x == 0) begin : g_corner
        assign word = corner;
      end else if (y == 0) begin : g_below
        assign word = row_below[12*(x-1) +: 12];
      end else if (x == 0) begin : g_left
        assign word = left_col[12*(y-1) +: 12];
      end else begin : g_card
        assign word = cells[12*(8*(y-1)+x-1) +: 12];
      end

      assign energy[y][x] = word[9:0];
      assign ps[y][x]     = word[10];
      assign spd[y][x]    = word[11];
    end
  end

  for (genvar y = 0; y < 5; y++) begin : g_pair_row
    for (genvar x = 0; x < 8; x++) begin : g_pair
      assign pair_sum[y][x]   = {1'b0, energy[y][x+1]} + {1'b0, energy[y][x]};
      assign right_wins[y][x] = energy[y][x+1] >= energy[y][x];
      assign pair_max[y][x]   = right_wins[y][x] ? energy[y][x+1] : energy[y][x];
    end
  end

  // cluster at anchor (x, y) from the pairs in grid rows y+1 and y
  for (genvar y = 0; y < 4; y++) begin : g_cluster_row
    for (genvar x = 0; x < 8; x++) begin : g_cluster
      localparam int P = 8*y + x;
      logic top_wins;

      assign cluster_sum[12*P +: 12] = {1'b0, pair_sum[y+1][x]} + {1'b0, pair_sum[y][x]};

      // lowest cell number wins a tie
      assign top_wins = pair_max[y+1][x] >= pair_max[y][x];
      assign cluster_highest_cell[2*P+1] = !top_wins;
      assign cluster_highest_cell[2*P]   = top_wins ? !right_wins[y+1][x] : !right_wins[y][x];

      assign cluster_ps[4*P +: 4]  = {ps[y][x], ps[y][x+1], ps[y+1][x], ps[y+1][x+1]};
      assign cluster_spd[4*P +: 4] = {spd[y][x], spd[y][x+1], spd[y+1][x], spd[y+1][x+1]};
    end
  end

endmodule
