module lookup_mutants #(
  parameter bit FREE_FIRST    = 1'b0,
  parameter bit MUTANT_SELECT = 1'b0,
  parameter bit MUTANT_TAKEN  = 1'b0
) (
  input  logic             rst_n,
  input  logic             bridge_rst_n,
  input  logic             first_in,
  input  logic             run,
  input  logic [1:0]       page,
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
  input  logic [31:0]      read_word
);

  logic         clk;
  logic         card_first;
  logic         lookup_run;
  logic [1:0]   lookup_page;
  logic [3:0]   page_in_use;
  logic         switching;
  logic         sort_load;
  logic         result_start;
  logic         result_finish;

  logic [103:0] original_data;
  logic         original_valid;
  logic         original_beat;
  logic [103:0] mutant_data;
  logic         mutant_valid;
  logic         mutant_beat;

  // clk rises every second step
  global_register u_clk (
    .d (~clk),
    .q (clk)
  );

  // crossings without gaps, or any card_first for the bad case
  if (FREE_FIRST) begin : g_free_first
    assign card_first = first_in;
  end else begin : g_toggle
    always_ff @(posedge clk) begin
      card_first <= ~card_first;
    end
  end

  crossing_tags u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .card_first    (card_first),
    .run           (run),
    .page          (page),
    .lookup_run    (lookup_run),
    .lookup_page   (lookup_page),
    .page_in_use   (page_in_use),
    .switching     (switching),
    .sort_load     (sort_load),
    .result_start  (result_start),
    .result_finish (result_finish)
  );

  lookup_path #(
    .MUTANT_SELECT (1'b0),
    .MUTANT_TAKEN  (1'b0)
  ) u_original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bridge_rst_n        (bridge_rst_n),
    .lookup_run          (lookup_run),
    .lookup_page         (lookup_page),
    .sort_load           (sort_load),
    .result_start        (result_start),
    .result_finish       (result_finish),
    .eg_sum              (eg_sum),
    .eg_position         (eg_position),
    .eg_electron         (eg_electron),
    .eg_card_b           (eg_card_b),
    .pi0_sum             (pi0_sum),
    .other_key_sum       (other_key_sum),
    .other_key_electron  (other_key_electron),
    .other_key_pi0       (other_key_pi0),
    .other_card_sum      (other_card_sum),
    .other_card_electron (other_card_electron),
    .other_card_word     (other_card_word),
    .other_card_pi0      (other_card_pi0),
    .hcal_sum            (hcal_sum),
    .hcal_position       (hcal_position),
    .hcal_word           (hcal_word),
    .access              (access),
    .write               (write),
    .address             (address),
    .write_data          (write_data),
    .write_mask          (write_mask),
    .res_data            (original_data),
    .res_valid           (original_valid),
    .res_beat            (original_beat)
  );

  lookup_path #(
    .MUTANT_SELECT (MUTANT_SELECT),
    .MUTANT_TAKEN  (MUTANT_TAKEN)
  ) u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bridge_rst_n        (bridge_rst_n),
    .lookup_run          (lookup_run),
    .lookup_page         (lookup_page),
    .sort_load           (sort_load),
    .result_start        (result_start),
    .result_finish       (result_finish),
    .eg_sum              (eg_sum),
    .eg_position         (eg_position),
    .eg_electron         (eg_electron),
    .eg_card_b           (eg_card_b),
    .pi0_sum             (pi0_sum),
    .other_key_sum       (other_key_sum),
    .other_key_electron  (other_key_electron),
    .other_key_pi0       (other_key_pi0),
    .other_card_sum      (other_card_sum),
    .other_card_electron (other_card_electron),
    .other_card_word     (other_card_word),
    .other_card_pi0      (other_card_pi0),
    .hcal_sum            (hcal_sum),
    .hcal_position       (hcal_position),
    .hcal_word           (hcal_word),
    .access              (access),
    .write               (write),
    .address             (address),
    .write_data          (write_data),
    .write_mask          (write_mask),
    .res_data            (mutant_data),
    .res_valid           (mutant_valid),
    .res_beat            (mutant_beat)
  );

  // the result ports match in every step
  always_comb begin
    assert (mutant_data == original_data);
    assert (mutant_valid == original_valid);
    assert (mutant_beat == original_beat);
  end

endmodule
