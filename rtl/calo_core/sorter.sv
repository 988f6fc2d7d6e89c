module sorter (
  input  logic             clk,
  input  logic             scan_mode,
  input  logic             load,
  input  logic [7:0][11:0] key_sum,
  input  logic [7:0]       key_electron,
  input  logic [7:0][12:0] key_pi0,
  input  logic [7:0][11:0] card_sum,
  input  logic [7:0]       card_electron,
  input  logic [7:0][15:0] card_coordinates,
  input  logic [7:0][12:0] card_pi0,
  input  logic [1:0][12:0] hadron_sum,
  input  logic [1:0][15:0] hadron_coordinates,
  output logic [1:0][27:0] electron,
  output logic [1:0][27:0] photon,
  output logic [1:0][28:0] pi0,
  output logic [1:0][28:0] hadron
);

  logic [7:0][11:0] electron_key;
  logic [7:0][11:0] photon_key;
  logic [7:0]       electron_first;
  logic [7:0]       electron_second;
  logic [7:0]       photon_first;
  logic [7:0]       photon_second;
  logic [7:0]       pi0_first;
  logic [7:0]       pi0_second;
  logic [1:0][7:0]  electron_pick;
  logic [1:0][7:0]  photon_pick;
  logic [1:0][7:0]  pi0_pick;
  logic [7:0][27:0] electron_word;
  logic [7:0][27:0] photon_word;
  logic [7:0][28:0] pi0_word;
  logic [1:0][27:0] electron_rank;
  logic [1:0][27:0] photon_rank;
  logic [1:0][28:0] pi0_rank;
  logic [1:0][28:0] hadron_found;
  logic             hadron_swap;
  logic             load_clk;

  // ranks from the keys, a cycle ahead of the coordinates
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      electron_key[i] = key_electron[i] ? key_sum[i] : 12'd0;
      photon_key[i]   = key_electron[i] ? 12'd0 : key_sum[i];
    end
  end

  rank_select #(
    .KEY_BITS (12)
  ) u_electron_rank (
    .key    (electron_key),
    .first  (electron_first),
    .second (electron_second)
  );

  rank_select #(
    .KEY_BITS (12)
  ) u_photon_rank (
    .key    (photon_key),
    .first  (photon_first),
    .second (photon_second)
  );

  rank_select #(
    .KEY_BITS (13)
  ) u_pi0_rank (
    .key    (key_pi0),
    .first  (pi0_first),
    .second (pi0_second)
  );

  always_ff @(posedge clk) begin
    electron_pick <= {electron_second, electron_first};
    photon_pick   <= {photon_second, photon_first};
    pi0_pick      <= {pi0_second, pi0_first};
  end

  // words of the picked cards
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      electron_word[i] = {card_electron[i] ? card_sum[i] : 12'd0, card_coordinates[i]};
      photon_word[i]   = {card_electron[i] ? 12'd0 : card_sum[i], card_coordinates[i]};
      pi0_word[i]      = {card_pi0[i], card_coordinates[i]};
    end
  end

  always_comb begin
    electron_rank = '0;
    photon_rank   = '0;
    pi0_rank      = '0;
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 8; i++) begin
        electron_rank[r] = electron_rank[r] | (electron_pick[r][i] ? electron_word[i] : 28'd0);
        photon_rank[r]   = photon_rank[r] | (photon_pick[r][i] ? photon_word[i] : 28'd0);
        pi0_rank[r]      = pi0_rank[r] | (pi0_pick[r][i] ? pi0_word[i] : 29'd0);
      end
    end
  end

  // held for both beats of the crossing
  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load),
    .scan_mode (scan_mode),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    electron        <= electron_rank;
    photon          <= photon_rank;
    pi0             <= pi0_rank;
    hadron_found[0] <= {hadron_sum[0], hadron_coordinates[0]};
    hadron_found[1] <= {hadron_sum[1], hadron_coordinates[1]};
  end

  // the two hadrons are ordered in the cycle of the second beat, HCAL card 0 first on a tie
  assign hadron_swap = hadron_found[1][28:16] > hadron_found[0][28:16];
  assign hadron[0]   = hadron_swap ? hadron_found[1] : hadron_found[0];
  assign hadron[1]   = hadron_swap ? hadron_found[0] : hadron_found[1];

endmodule
