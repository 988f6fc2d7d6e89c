// table 3's lookup and everything that its words reach on the way to the result
// ports, as the core level connects them
module lookup_path #(
  parameter bit MUTANT_SELECT = 1'b0,
  parameter bit MUTANT_TAKEN  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bridge_rst_n,
  input  logic             lookup_run,
  input  logic [1:0]       lookup_page,
  input  logic             sort_load,
  input  logic             result_start,
  input  logic             result_finish,
  input  logic [11:0]      eg_sum,
  input  logic [4:0]       eg_position,
  input  logic             eg_electron,
  input  logic             eg_card_b,
  input  logic [12:0]      pi0_sum,
  input  logic [5:0][11:0] other_key_sum,
  input  logic [5:0]       other_key_electron,
  input  logic [5:0][12:0] other_key_pi0,
  input  logic [5:0][11:0] other_card_sum,
  input  logic [5:0]       other_card_electron,
  input  logic [5:0][21:0] other_card_word,
  input  logic [5:0][12:0] other_card_pi0,
  input  logic [1:0][11:0] hcal_sum,
  input  logic [1:0][4:0]  hcal_position,
  input  logic [1:0][18:0] hcal_word,
  input  logic             access,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_mask,
  output logic [103:0]     res_data,
  output logic             res_valid,
  output logic             res_beat
);

  logic             select_n;
  logic [7:0]       lookup_address;
  logic [21:0]      lookup_data;
  logic [31:0]      read_data;
  logic [7:0][11:0] key_sum;
  logic [7:0]       key_electron;
  logic [7:0][12:0] key_pi0;
  logic [7:0][11:0] card_sum;
  logic [7:0]       card_electron;
  logic [7:0][21:0] card_word;
  logic [7:0][12:0] card_pi0;
  logic [7:0][15:0] card_coordinates;
  logic [7:0][5:0]  card_hcal_cell;
  logic [1:0][15:0] hadron_coordinates;
  logic [1:0][2:0]  hcal_card;
  logic [1:0][12:0] hadron_sum;
  logic [1:0][27:0] rank_electron;
  logic [1:0][27:0] rank_photon;
  logic [1:0][28:0] rank_pi0;
  logic [1:0][28:0] rank_hadron;

  // cards 0 to 5 come from the other partitions
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      key_sum[i]       = other_key_sum[i];
      key_electron[i]  = other_key_electron[i];
      key_pi0[i]       = other_key_pi0[i];
      card_sum[i]      = other_card_sum[i];
      card_electron[i] = other_card_electron[i];
      card_word[i]     = other_card_word[i];
      card_pi0[i]      = other_card_pi0[i];
    end
  end

  // partition 3's lookup
  if (MUTANT_SELECT) begin : g_select_mutant
    ecal_lookup_mutant u_ecal_lookup3 (
      .clk             (clk),
      .rst_n           (rst_n),
      .eg_sum          (eg_sum),
      .eg_position     (eg_position),
      .eg_electron     (eg_electron),
      .eg_card_b       (eg_card_b),
      .pi0_sum         (pi0_sum),
      .lookup_run      (lookup_run),
      .lookup_page     (lookup_page),
      .lookup_select_n (select_n),
      .lookup_address  (lookup_address),
      .lookup_data     (lookup_data),
      .key_a_sum       (key_sum[6]),
      .key_a_electron  (key_electron[6]),
      .key_a_pi0       (key_pi0[6]),
      .key_b_sum       (key_sum[7]),
      .key_b_electron  (key_electron[7]),
      .key_b_pi0       (key_pi0[7]),
      .card_a_sum      (card_sum[6]),
      .card_a_electron (card_electron[6]),
      .card_a_word     (card_word[6]),
      .card_a_pi0      (card_pi0[6]),
      .card_b_sum      (card_sum[7]),
      .card_b_electron (card_electron[7]),
      .card_b_word     (card_word[7]),
      .card_b_pi0      (card_pi0[7])
    );
  end else begin : g_select
    ecal_lookup u_ecal_lookup3 (
      .clk             (clk),
      .rst_n           (rst_n),
      .eg_sum          (eg_sum),
      .eg_position     (eg_position),
      .eg_electron     (eg_electron),
      .eg_card_b       (eg_card_b),
      .pi0_sum         (pi0_sum),
      .lookup_run      (lookup_run),
      .lookup_page     (lookup_page),
      .lookup_select_n (select_n),
      .lookup_address  (lookup_address),
      .lookup_data     (lookup_data),
      .key_a_sum       (key_sum[6]),
      .key_a_electron  (key_electron[6]),
      .key_a_pi0       (key_pi0[6]),
      .key_b_sum       (key_sum[7]),
      .key_b_electron  (key_electron[7]),
      .key_b_pi0       (key_pi0[7]),
      .card_a_sum      (card_sum[6]),
      .card_a_electron (card_electron[6]),
      .card_a_word     (card_word[6]),
      .card_a_pi0      (card_pi0[6]),
      .card_b_sum      (card_sum[7]),
      .card_b_electron (card_electron[7]),
      .card_b_word     (card_word[7]),
      .card_b_pi0      (card_pi0[7])
    );
  end

  // table 3
  if (MUTANT_TAKEN) begin : g_taken_mutant
    sram_table_mutant #(
      .LOOKUP_BITS (22)
    ) u_ecal_table3 (
      .clk             (clk),
      .scan_mode       (1'b0),
      .rst_n           (bridge_rst_n),
      .access          (access),
      .write           (write),
      .address         (address),
      .write_data      (write_data),
      .write_mask      (write_mask),
      .read_data       (read_data),
      .lookup_select_n (select_n),
      .lookup_address  (lookup_address),
      .lookup_data     (lookup_data)
    );
  end else begin : g_taken
    sram_table #(
      .LOOKUP_BITS (22)
    ) u_ecal_table3 (
      .clk             (clk),
      .scan_mode       (1'b0),
      .rst_n           (bridge_rst_n),
      .access          (access),
      .write           (write),
      .address         (address),
      .write_data      (write_data),
      .write_mask      (write_mask),
      .read_data       (read_data),
      .lookup_select_n (select_n),
      .lookup_address  (lookup_address),
      .lookup_data     (lookup_data)
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      card_coordinates[i] = card_word[i][15:0];
      card_hcal_cell[i]   = card_word[i][21:16];
    end
    for (int k = 0; k < 2; k++) begin
      hadron_coordinates[k] = hcal_word[k][15:0];
      hcal_card[k]          = hcal_word[k][18:16];
    end
  end

  // hadron adder, sorter and results
  hadron_adder u_hadron_adder (
    .ecal_sum      (card_sum),
    .ecal_cell     (card_hcal_cell),
    .hcal_sum      (hcal_sum),
    .hcal_position (hcal_position),
    .hcal_card     (hcal_card),
    .hadron_sum    (hadron_sum)
  );

  sorter u_sorter (
    .clk                (clk),
    .scan_mode          (1'b0),
    .load               (sort_load),
    .key_sum            (key_sum),
    .key_electron       (key_electron),
    .key_pi0            (key_pi0),
    .card_sum           (card_sum),
    .card_electron      (card_electron),
    .card_coordinates   (card_coordinates),
    .card_pi0           (card_pi0),
    .hadron_sum         (hadron_sum),
    .hadron_coordinates (hadron_coordinates),
    .electron           (rank_electron),
    .photon             (rank_photon),
    .pi0                (rank_pi0),
    .hadron             (rank_hadron)
  );

  result_formatter u_result_formatter (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (result_start),
    .finish    (result_finish),
    .electron  (rank_electron),
    .photon    (rank_photon),
    .pi0       (rank_pi0),
    .hadron    (rank_hadron),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_beat  (res_beat)
  );

endmodule
