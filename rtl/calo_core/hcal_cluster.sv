module hcal_cluster (
  input  logic         clk,
  input  logic [319:0] hcal_data,
  input  logic         hcal_first,
  input  logic         hcal_valid,
  output logic [11:0]  best_sum,
  output logic [4:0]   best_position,
  output logic         best_first
);

  logic [9:0]  energy [32];
  logic        card_first;
  logic [9:0]  row_below [8];
  logic [10:0] column_pair [32];
  logic [11:0] sum [32];
  logic [11:0] level1_sum [16];
  logic        level1_index [16];
  logic [11:0] pair_sum [16];
  logic        pair_index [16];
  logic        pair_first;
  logic [11:0] level2_sum [8];
  logic [1:0]  level2_index [8];
  logic [11:0] level3_sum [4];
  logic [2:0]  level3_index [4];
  logic [11:0] quad_sum [4];
  logic [2:0]  quad_index [4];
  logic        quad_first;
  logic [11:0] level4_sum [2];
  logic [3:0]  level4_index [2];
  logic [11:0] level5_sum;
  logic [4:0]  level5_index;

  // input stage, an invalid card is taken as zeros
  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      energy[c] <= hcal_valid ? hcal_data[10*c +: 10] : 10'd0;
    end
    card_first <= hcal_first;
  end

  // card 0 top row is the row below card 1
  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      row_below[x] <= card_first ? energy[24+x] : 10'd0;
    end
  end

  // 2x2 sums from column pairs
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      column_pair[x] = 11'(energy[x]) + 11'(row_below[x]);
      for (int y = 1; y < 4; y++) begin
        column_pair[8*y+x] = 11'(energy[8*y+x]) + 11'(energy[8*(y-1)+x]);
      end
    end
  end

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      sum[8*y] = 12'(column_pair[8*y]);
      for (int x = 1; x < 8; x++) begin
        sum[8*y+x] = 12'(column_pair[8*y+x]) + 12'(column_pair[8*y+x-1]);
      end
    end
  end

  // highest cluster over three stages, the lower position wins a tie
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      level1_index[i] = sum[2*i+1] > sum[2*i];
      level1_sum[i]   = level1_index[i] ? sum[2*i+1] : sum[2*i];
    end
  end

  always_ff @(posedge clk) begin
    pair_sum   <= level1_sum;
    pair_index <= level1_index;
    pair_first <= card_first;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (pair_sum[2*i+1] > pair_sum[2*i]) begin
        level2_sum[i]   = pair_sum[2*i+1];
        level2_index[i] = {1'b1, pair_index[2*i+1]};
      end else begin
        level2_sum[i]   = pair_sum[2*i];
        level2_index[i] = {1'b0, pair_index[2*i]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (level2_sum[2*i+1] > level2_sum[2*i]) begin
        level3_sum[i]   = level2_sum[2*i+1];
        level3_index[i] = {1'b1, level2_index[2*i+1]};
      end else begin
        level3_sum[i]   = level2_sum[2*i];
        level3_index[i] = {1'b0, level2_index[2*i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    quad_sum   <= level3_sum;
    quad_index <= level3_index;
    quad_first <= pair_first;
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (quad_sum[2*i+1] > quad_sum[2*i]) begin
        level4_sum[i]   = quad_sum[2*i+1];
        level4_index[i] = {1'b1, quad_index[2*i+1]};
      end else begin
        level4_sum[i]   = quad_sum[2*i];
        level4_index[i] = {1'b0, quad_index[2*i]};
      end
    end
    if (level4_sum[1] > level4_sum[0]) begin
      level5_sum   = level4_sum[1];
      level5_index = {1'b1, level4_index[1]};
    end else begin
      level5_sum   = level4_sum[0];
      level5_index = {1'b0, level4_index[0]};
    end
  end

  always_ff @(posedge clk) begin
    best_sum      <= level5_sum;
    best_position <= level5_index;
    best_first    <= quad_first;
  end

endmodule
