module hcal_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] best_sum,
  input  logic [4:0]  best_position,
  input  logic        best_first,
  input  logic        lookup_run,
  input  logic [1:0]  lookup_page,
  output logic [1:0]  lookup_select_n,
  output logic [7:0]  lookup_address,
  input  logic [18:0] card0_data,
  input  logic [18:0] card1_data,
  output logic [11:0] card0_sum,
  output logic [4:0]  card0_position,
  output logic [18:0] card0_word,
  output logic [11:0] card1_sum,
  output logic [4:0]  card1_position,
  output logic [18:0] card1_word
);

  localparam int DELAY = 4;

  logic [11:0] sum [DELAY];
  logic [4:0]  position [DELAY];
  logic        first [DELAY];
  logic [1:0]  page;
  logic [35:0] latest;
  logic [35:0] previous;

  // the cluster waits two cycles, so that the HCAL tables are read in the same cycles as the ECAL tables
  always_ff @(posedge clk) begin
    sum[0]      <= best_sum;
    position[0] <= best_position;
    first[0]    <= best_first;
    for (int k = 1; k < DELAY; k++) begin
      sum[k]      <= sum[k-1];
      position[k] <= position[k-1];
      first[k]    <= first[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_select_n <= 2'b11;
    end else begin
      lookup_select_n[0] <= ~(lookup_run & first[0]);
      lookup_select_n[1] <= ~(lookup_run & ~first[0]);
    end
  end

  always_ff @(posedge clk) begin
    page <= lookup_page;
  end

  assign lookup_address = {page, 1'b0, position[1]};

  // HCAL card 1 is collected one cycle after card 0
  always_ff @(posedge clk) begin
    latest   <= {sum[3], position[3], first[3] ? card0_data : card1_data};
    previous <= latest;
  end

  assign card1_sum      = latest[35:24];
  assign card1_position = latest[23:19];
  assign card1_word     = latest[18:0];
  assign card0_sum      = previous[35:24];
  assign card0_position = previous[23:19];
  assign card0_word     = previous[18:0];

endmodule
