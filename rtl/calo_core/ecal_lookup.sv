module ecal_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] eg_sum,
  input  logic [4:0]  eg_position,
  input  logic        eg_electron,
  input  logic        eg_card_b,
  input  logic [12:0] pi0_sum,
  input  logic        lookup_run,
  input  logic [1:0]  lookup_page,
  output logic        lookup_select_n,
  output logic [7:0]  lookup_address,
  input  logic [21:0] lookup_data,
  output logic [11:0] key_a_sum,
  output logic        key_a_electron,
  output logic [12:0] key_a_pi0,
  output logic [11:0] key_b_sum,
  output logic        key_b_electron,
  output logic [12:0] key_b_pi0,
  output logic [11:0] card_a_sum,
  output logic        card_a_electron,
  output logic [21:0] card_a_word,
  output logic [12:0] card_a_pi0,
  output logic [11:0] card_b_sum,
  output logic        card_b_electron,
  output logic [21:0] card_b_word,
  output logic [12:0] card_b_pi0
);

  logic [1:0]  page;
  logic [12:0] label_delay1;
  logic [12:0] label_delay2;
  logic [47:0] latest;
  logic [47:0] previous;

  // table page and select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_select_n <= 1'b1;
    end else begin
      lookup_select_n <= ~lookup_run;
    end
  end

  always_ff @(posedge clk) begin
    page <= lookup_page;
  end

  assign lookup_address = {page, eg_card_b, eg_position};

  // label delay
  always_ff @(posedge clk) begin
    label_delay1 <= {eg_electron, eg_sum};
    label_delay2 <= label_delay1;
  end

  // card B of a crossing is collected one cycle after its card A
  always_ff @(posedge clk) begin
    latest   <= {label_delay2, lookup_data, pi0_sum};
    previous <= latest;
  end

  // ranking keys, a cycle ahead of the words
  assign key_a_electron = latest[47];
  assign key_a_sum      = latest[46:35];
  assign key_a_pi0      = latest[12:0];
  assign key_b_electron = label_delay2[12];
  assign key_b_sum      = label_delay2[11:0];
  assign key_b_pi0      = pi0_sum;

  assign card_b_electron = latest[47];
  assign card_b_sum      = latest[46:35];
  assign card_b_word     = latest[34:13];
  assign card_b_pi0      = latest[12:0];
  assign card_a_electron = previous[47];
  assign card_a_sum      = previous[46:35];
  assign card_a_word     = previous[34:13];
  assign card_a_pi0      = previous[12:0];

endmodule
