module ecal_highest_search #(
  parameter int POSITIONS = 32
) (
  input  logic                    clk,
  input  logic [POSITIONS*12-1:0] cluster_sum,
  input  logic [POSITIONS*2-1:0]  cluster_highest_cell,
  input  logic [POSITIONS*4-1:0]  cluster_ps,
  input  logic [POSITIONS*4-1:0]  cluster_spd,
  input  logic                    first_in,
  output logic [4:0]              position_early,
  output logic [11:0]             sum,
  output logic [4:0]              position,
  output logic [1:0]              highest_cell,
  output logic [3:0]              ps,
  output logic [3:0]              spd,
  output logic                    card_b
);

  // level n holds POSITIONS >> n candidates, with data {position bits, spd, ps, highest cell}
  logic [POSITIONS-1:0][11:0]    sum_0;
  logic [POSITIONS-1:0][9:0]     data_0;
  logic [POSITIONS/2-1:0][11:0]  sum_1;
  logic [POSITIONS/2-1:0][10:0]  data_1;
  logic [POSITIONS/4-1:0][11:0]  sum_2;
  logic [POSITIONS/4-1:0][11:0]  data_2;
  logic [POSITIONS/4-1:0][11:0]  sum_2q;
  logic [POSITIONS/4-1:0][11:0]  data_2q;
  logic                          first_2q;
  logic [POSITIONS/8-1:0][11:0]  sum_3;
  logic [POSITIONS/8-1:0][12:0]  data_3;
  logic [POSITIONS/16-1:0][11:0] sum_4;
  logic [POSITIONS/16-1:0][13:0] data_4;
  logic [11:0]                   sum_5;
  logic [14:0]                   data_5;

  assign sum_0 = cluster_sum;

  for (genvar i = 0; i < POSITIONS; i++) begin : g_leaf
    assign data_0[i] = {cluster_spd[4*i +: 4], cluster_ps[4*i +: 4], cluster_highest_cell[2*i +: 2]};
  end

  // first stage, behind the cluster sums
  for (genvar i = 0; i < POSITIONS/2; i++) begin : g_level_1
    ecal_compare_select #(.SUM_WIDTH(12), .DATA_WIDTH(10)) u_select (
      .low_sum   (sum_0[2*i]),
      .low_data  (data_0[2*i]),
      .high_sum  (sum_0[2*i+1]),
      .high_data (data_0[2*i+1]),
      .sum       (sum_1[i]),
      .data      (data_1[i])
    );
  end

  for (genvar i = 0; i < POSITIONS/4; i++) begin : g_level_2
    ecal_compare_select #(.SUM_WIDTH(12), .DATA_WIDTH(11)) u_select (
      .low_sum   (sum_1[2*i]),
      .low_data  (data_1[2*i]),
      .high_sum  (sum_1[2*i+1]),
      .high_data (data_1[2*i+1]),
      .sum       (sum_2[i]),
      .data      (data_2[i])
    );
  end

  always_ff @(posedge clk) begin
    sum_2q   <= sum_2;
    data_2q  <= data_2;
    first_2q <= first_in;
  end

  // second stage
  for (genvar i = 0; i < POSITIONS/8; i++) begin : g_level_3
    ecal_compare_select #(.SUM_WIDTH(12), .DATA_WIDTH(12)) u_select (
      .low_sum   (sum_2q[2*i]),
      .low_data  (data_2q[2*i]),
      .high_sum  (sum_2q[2*i+1]),
      .high_data (data_2q[2*i+1]),
      .sum       (sum_3[i]),
      .data      (data_3[i])
    );
  end

  for (genvar i = 0; i < POSITIONS/16; i++) begin : g_level_4
    ecal_compare_select #(.SUM_WIDTH(12), .DATA_WIDTH(13)) u_select (
      .low_sum   (sum_3[2*i]),
      .low_data  (data_3[2*i]),
      .high_sum  (sum_3[2*i+1]),
      .high_data (data_3[2*i+1]),
      .sum       (sum_4[i]),
      .data      (data_4[i])
    );
  end

  ecal_compare_select #(.SUM_WIDTH(12), .DATA_WIDTH(14)) u_level_5 (
    .low_sum   (sum_4[0]),
    .low_data  (data_4[0]),
    .high_sum  (sum_4[1]),
    .high_data (data_4[1]),
    .sum       (sum_5),
    .data      (data_5)
  );

  // the pair search masks with the position in the same cycle, a stage earlier than the register
  assign position_early = data_5[14:10];

  always_ff @(posedge clk) begin
    sum          <= sum_5;
    position     <= data_5[14:10];
    spd          <= data_5[9:6];
    ps           <= data_5[5:2];
    highest_cell <= data_5[1:0];
    card_b       <= !first_2q;
  end

endmodule
