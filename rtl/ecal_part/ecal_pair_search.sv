module ecal_pair_search #(
  parameter int POSITIONS = 32
) (
  input  logic                    clk,
  input  logic [POSITIONS*12-1:0] cluster_sum,
  input  logic [4:0]              highest_position,
  input  logic [11:0]             highest_sum,
  output logic [12:0]             pi0_sum
);

  logic [POSITIONS-1:0][11:0]    held_sum;
  logic [7:0]                    column_near;
  logic [3:0]                    row_near;
  logic [POSITIONS-1:0][11:0]    sum_0;
  logic [POSITIONS/2-1:0][11:0]  sum_1;
  logic [POSITIONS/4-1:0][11:0]  sum_2;
  logic [POSITIONS/4-1:0][11:0]  sum_2q;
  logic [POSITIONS/8-1:0][11:0]  sum_3;
  logic [POSITIONS/16-1:0][11:0] sum_4;
  logic [11:0]                   sum_5;
  logic [11:0]                   pair_q;
  logic [11:0]                   pair_qq;
  logic [12:0]                   pi0_q;

  // the sums wait here while the highest cluster is found
  always_ff @(posedge clk) begin
    held_sum <= cluster_sum;
  end

  // 3 x 3 block of anchors around the highest
  assign column_near = 8'((10'b111 << highest_position[2:0]) >> 1);
  assign row_near    = 4'((6'b111 << highest_position[4:3]) >> 1);

  for (genvar i = 0; i < POSITIONS; i++) begin : g_mask
    assign sum_0[i] = (column_near[i%8] && row_near[i/8]) ? '0 : held_sum[i];
  end

  // largest of the rest, where a tie needs no order
  for (genvar i = 0; i < POSITIONS/2; i++) begin : g_level_1
    assign sum_1[i] = (sum_0[2*i+1] > sum_0[2*i]) ? sum_0[2*i+1] : sum_0[2*i];
  end

  for (genvar i = 0; i < POSITIONS/4; i++) begin : g_level_2
    assign sum_2[i] = (sum_1[2*i+1] > sum_1[2*i]) ? sum_1[2*i+1] : sum_1[2*i];
  end

  always_ff @(posedge clk) begin
    sum_2q <= sum_2;
  end

  for (genvar i = 0; i < POSITIONS/8; i++) begin : g_level_3
    assign sum_3[i] = (sum_2q[2*i+1] > sum_2q[2*i]) ? sum_2q[2*i+1] : sum_2q[2*i];
  end

  for (genvar i = 0; i < POSITIONS/16; i++) begin : g_level_4
    assign sum_4[i] = (sum_3[2*i+1] > sum_3[2*i]) ? sum_3[2*i+1] : sum_3[2*i];
  end

  assign sum_5 = (sum_4[1] > sum_4[0]) ? sum_4[1] : sum_4[0];

  always_ff @(posedge clk) begin
    pair_q  <= sum_5;
    pair_qq <= pair_q;
  end

  // the highest sum comes from the candidate output register, which holds the same card in this cycle
  always_ff @(posedge clk) begin
    pi0_q   <= (pair_qq == '0) ? '0 : {1'b0, highest_sum} + {1'b0, pair_qq};
    pi0_sum <= pi0_q;
  end

endmodule
