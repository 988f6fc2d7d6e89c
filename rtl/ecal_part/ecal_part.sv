module ecal_part #(
  parameter int POSITIONS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] card_data,
  input  logic         card_first,
  input  logic         card_valid,
  output logic [95:0]  top_row_out,
  output logic [47:0]  right_col_out,
  input  logic [47:0]  left_col_in,
  input  logic [95:0]  row_below_in,
  input  logic [11:0]  corner_in,
  output logic [11:0]  eg_sum,
  output logic [4:0]   eg_position,
  output logic         eg_electron,
  output logic         eg_card_b,
  output logic [12:0]  pi0_sum,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic [383:0]            input_cells;
  logic                    input_first;
  logic [383:0]            card_cells;
  logic [95:0]             row_below;
  logic [47:0]             left_col;
  logic [11:0]             corner;
  logic                    card_first_q;
  logic [POSITIONS*12-1:0] cluster_sum;
  logic [POSITIONS*2-1:0]  cluster_highest_cell;
  logic [POSITIONS*4-1:0]  cluster_ps;
  logic [POSITIONS*4-1:0]  cluster_spd;
  logic [4:0]              position_early;
  logic [11:0]             highest_sum;
  logic [4:0]              highest_position;
  logic [1:0]              highest_cell;
  logic [3:0]              highest_ps;
  logic [3:0]              highest_spd;
  logic                    highest_card_b;
  logic                    electron;

  // chains are stitched in layout
  assign scan_out = '0;

  ecal_input_stage u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .card_data   (card_data),
    .card_first  (card_first),
    .card_valid  (card_valid),
    .cells       (input_cells),
    .first       (input_first),
    .top_row_out (top_row_out)
  );

  ecal_neighbor_stage u_neighbor (
    .clk           (clk),
    .cells_in      (input_cells),
    .first_in      (input_first),
    .row_below_in  (row_below_in),
    .left_col_in   (left_col_in),
    .corner_in     (corner_in),
    .cells         (card_cells),
    .row_below     (row_below),
    .left_col      (left_col),
    .corner        (corner),
    .first         (card_first_q),
    .right_col_out (right_col_out)
  );

  ecal_cluster_sums #(.POSITIONS(POSITIONS)) u_sums (
    .cells                (card_cells),
    .row_below            (row_below),
    .left_col             (left_col),
    .corner               (corner),
    .cluster_sum          (cluster_sum),
    .cluster_highest_cell (cluster_highest_cell),
    .cluster_ps           (cluster_ps),
    .cluster_spd          (cluster_spd)
  );

  ecal_highest_search #(.POSITIONS(POSITIONS)) u_highest (
    .clk                  (clk),
    .cluster_sum          (cluster_sum),
    .cluster_highest_cell (cluster_highest_cell),
    .cluster_ps           (cluster_ps),
    .cluster_spd          (cluster_spd),
    .first_in             (card_first_q),
    .position_early       (position_early),
    .sum                  (highest_sum),
    .position             (highest_position),
    .highest_cell         (highest_cell),
    .ps                   (highest_ps),
    .spd                  (highest_spd),
    .card_b               (highest_card_b)
  );

  ecal_labeller u_labeller (
    .highest_cell (highest_cell),
    .ps           (highest_ps),
    .spd          (highest_spd),
    .electron     (electron)
  );

  ecal_eg_output u_eg (
    .clk         (clk),
    .sum         (highest_sum),
    .position    (highest_position),
    .electron    (electron),
    .card_b      (highest_card_b),
    .eg_sum      (eg_sum),
    .eg_position (eg_position),
    .eg_electron (eg_electron),
    .eg_card_b   (eg_card_b)
  );

  ecal_pair_search #(.POSITIONS(POSITIONS)) u_pair (
    .clk              (clk),
    .cluster_sum      (cluster_sum),
    .highest_position (position_early),
    .highest_sum      (eg_sum),
    .pi0_sum          (pi0_sum)
  );

endmodule
