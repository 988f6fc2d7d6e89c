module calo_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  input  logic [383:0] card_data_p0,
  input  logic [383:0] card_data_p1,
  input  logic [383:0] card_data_p2,
  input  logic [383:0] card_data_p3,
  input  logic         card_first,
  input  logic         card_valid,
  input  logic [319:0] hcal_data,
  input  logic         hcal_first,
  input  logic         hcal_valid,

  output logic [107:0] nbr_north_data,
  input  logic [107:0] nbr_south_data,

  output logic [103:0] res_data,
  output logic         res_valid,
  output logic         res_beat,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic                core_rst_n;
  logic                axi_rst_n;
  logic                bridge_rst_n;

  logic [3:0][383:0]   card_data;
  logic [3:0][95:0]    top_row;
  logic [3:0][47:0]    right_column;
  logic [3:0][95:0]    row_below;
  logic [3:0][11:0]    corner;
  logic [3:0][11:0]    eg_sum;
  logic [3:0][4:0]     eg_position;
  logic [3:0]          eg_electron;
  logic [3:0]          eg_card_b;
  logic [3:0][12:0]    pi0_sum;

  logic                run;
  logic [1:0]          page;
  logic                lookup_run;
  logic [1:0]          lookup_page;
  logic [3:0]          page_in_use;
  logic                switching;
  logic                sort_load;
  logic                result_start;
  logic                result_finish;

  logic [3:0]          ecal_select_n;
  logic [3:0][7:0]     ecal_address;
  logic [3:0][21:0]    ecal_data;
  logic [7:0][11:0]    key_sum;
  logic [7:0]          key_electron;
  logic [7:0][12:0]    key_pi0;
  logic [7:0][11:0]    card_sum;
  logic [7:0]          card_electron;
  logic [7:0][21:0]    card_word;
  logic [7:0][12:0]    card_pi0;
  logic [7:0][15:0]    card_coordinates;
  logic [7:0][5:0]     card_hcal_cell;

  logic [11:0]         hcal_best_sum;
  logic [4:0]          hcal_best_position;
  logic                hcal_best_first;
  logic [1:0]          hcal_select_n;
  logic [7:0]          hcal_address;
  logic [1:0][18:0]    hcal_table_data;
  logic [1:0][11:0]    hcal_sum;
  logic [1:0][4:0]     hcal_position;
  logic [1:0][18:0]    hcal_word;
  logic [1:0][2:0]     hcal_card;
  logic [1:0][15:0]    hadron_coordinates;
  logic [1:0][12:0]    hadron_sum;

  logic [1:0][27:0]    rank_electron;
  logic [1:0][27:0]    rank_photon;
  logic [1:0][28:0]    rank_pi0;
  logic [1:0][28:0]    rank_hadron;

  logic                request;
  logic                request_write;
  logic [15:2]         request_address;
  logic [31:0]         request_data;
  logic [3:0]          request_strobe;
  logic                done;
  logic [1:0]          response;
  logic [31:0]         response_data;
  logic [5:0]          table_access;
  logic                table_write;
  logic [7:0]          table_address;
  logic [31:0]         table_write_data;
  logic [3:0]          table_write_mask;
  logic [5:0][31:0]    table_read_data;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_aclk),
    .rst_n_pin (axi_aresetn),
    .scan_mode (scan_mode),
    .rst_n     (axi_rst_n)
  );

  // neighbor network
  assign card_data[0] = card_data_p0;
  assign card_data[1] = card_data_p1;
  assign card_data[2] = card_data_p2;
  assign card_data[3] = card_data_p3;

  assign row_below[0] = nbr_south_data[95:0];
  assign corner[0]    = nbr_south_data[107:96];
  assign row_below[1] = top_row[0];
  assign corner[1]    = right_column[0][47:36];
  assign row_below[2] = top_row[1];
  assign corner[2]    = right_column[1][47:36];
  assign row_below[3] = top_row[2];
  assign corner[3]    = right_column[2][47:36];

  assign nbr_north_data = {right_column[3][47:36], top_row[3]};

  assign scan_out[7:0] = 8'd0;

  // partitions
  ecal_part u_part0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .card_data     (card_data[0]),
    .card_first    (card_first),
    .card_valid    (card_valid),
    .top_row_out   (top_row[0]),
    .right_col_out (right_column[0]),
    .left_col_in   (right_column[0]),
    .row_below_in  (row_below[0]),
    .corner_in     (corner[0]),
    .eg_sum        (eg_sum[0]),
    .eg_position   (eg_position[0]),
    .eg_electron   (eg_electron[0]),
    .eg_card_b     (eg_card_b[0]),
    .pi0_sum       (pi0_sum[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  ecal_part u_part1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .card_data     (card_data[1]),
    .card_first    (card_first),
    .card_valid    (card_valid),
    .top_row_out   (top_row[1]),
    .right_col_out (right_column[1]),
    .left_col_in   (right_column[1]),
    .row_below_in  (row_below[1]),
    .corner_in     (corner[1]),
    .eg_sum        (eg_sum[1]),
    .eg_position   (eg_position[1]),
    .eg_electron   (eg_electron[1]),
    .eg_card_b     (eg_card_b[1]),
    .pi0_sum       (pi0_sum[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  ecal_part u_part2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .card_data     (card_data[2]),
    .card_first    (card_first),
    .card_valid    (card_valid),
    .top_row_out   (top_row[2]),
    .right_col_out (right_column[2]),
    .left_col_in   (right_column[2]),
    .row_below_in  (row_below[2]),
    .corner_in     (corner[2]),
    .eg_sum        (eg_sum[2]),
    .eg_position   (eg_position[2]),
    .eg_electron   (eg_electron[2]),
    .eg_card_b     (eg_card_b[2]),
    .pi0_sum       (pi0_sum[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  ecal_part u_part3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .card_data     (card_data[3]),
    .card_first    (card_first),
    .card_valid    (card_valid),
    .top_row_out   (top_row[3]),
    .right_col_out (right_column[3]),
    .left_col_in   (right_column[3]),
    .row_below_in  (row_below[3]),
    .corner_in     (corner[3]),
    .eg_sum        (eg_sum[3]),
    .eg_position   (eg_position[3]),
    .eg_electron   (eg_electron[3]),
    .eg_card_b     (eg_card_b[3]),
    .pi0_sum       (pi0_sum[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  // page and run of each crossing
  crossing_tags u_tags (
    .clk           (clk),
    .rst_n         (core_rst_n),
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

  // ECAL lookup
  ecal_lookup u_ecal_lookup0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .eg_sum          (eg_sum[0]),
    .eg_position     (eg_position[0]),
    .eg_electron     (eg_electron[0]),
    .eg_card_b       (eg_card_b[0]),
    .pi0_sum         (pi0_sum[0]),
    .lookup_run      (lookup_run),
    .lookup_page     (lookup_page),
    .lookup_select_n (ecal_select_n[0]),
    .lookup_address  (ecal_address[0]),
    .lookup_data     (ecal_data[0]),
    .key_a_sum       (key_sum[0]),
    .key_a_electron  (key_electron[0]),
    .key_a_pi0       (key_pi0[0]),
    .key_b_sum       (key_sum[1]),
    .key_b_electron  (key_electron[1]),
    .key_b_pi0       (key_pi0[1]),
    .card_a_sum      (card_sum[0]),
    .card_a_electron (card_electron[0]),
    .card_a_word     (card_word[0]),
    .card_a_pi0      (card_pi0[0]),
    .card_b_sum      (card_sum[1]),
    .card_b_electron (card_electron[1]),
    .card_b_word     (card_word[1]),
    .card_b_pi0      (card_pi0[1])
  );

  ecal_lookup u_ecal_lookup1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .eg_sum          (eg_sum[1]),
    .eg_position     (eg_position[1]),
    .eg_electron     (eg_electron[1]),
    .eg_card_b       (eg_card_b[1]),
    .pi0_sum         (pi0_sum[1]),
    .lookup_run      (lookup_run),
    .lookup_page     (lookup_page),
    .lookup_select_n (ecal_select_n[1]),
    .lookup_address  (ecal_address[1]),
    .lookup_data     (ecal_data[1]),
    .key_a_sum       (key_sum[2]),
    .key_a_electron  (key_electron[2]),
    .key_a_pi0       (key_pi0[2]),
    .key_b_sum       (key_sum[3]),
    .key_b_electron  (key_electron[3]),
    .key_b_pi0       (key_pi0[3]),
    .card_a_sum      (card_sum[2]),
    .card_a_electron (card_electron[2]),
    .card_a_word     (card_word[2]),
    .card_a_pi0      (card_pi0[2]),
    .card_b_sum      (card_sum[3]),
    .card_b_electron (card_electron[3]),
    .card_b_word     (card_word[3]),
    .card_b_pi0      (card_pi0[3])
  );

  ecal_lookup u_ecal_lookup2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .eg_sum          (eg_sum[2]),
    .eg_position     (eg_position[2]),
    .eg_electron     (eg_electron[2]),
    .eg_card_b       (eg_card_b[2]),
    .pi0_sum         (pi0_sum[2]),
    .lookup_run      (lookup_run),
    .lookup_page     (lookup_page),
    .lookup_select_n (ecal_select_n[2]),
    .lookup_address  (ecal_address[2]),
    .lookup_data     (ecal_data[2]),
    .key_a_sum       (key_sum[4]),
    .key_a_electron  (key_electron[4]),
    .key_a_pi0       (key_pi0[4]),
    .key_b_sum       (key_sum[5]),
    .key_b_electron  (key_electron[5]),
    .key_b_pi0       (key_pi0[5]),
    .card_a_sum      (card_sum[4]),
    .card_a_electron (card_electron[4]),
    .card_a_word     (card_word[4]),
    .card_a_pi0      (card_pi0[4]),
    .card_b_sum      (card_sum[5]),
    .card_b_electron (card_electron[5]),
    .card_b_word     (card_word[5]),
    .card_b_pi0      (card_pi0[5])
  );

  ecal_lookup u_ecal_lookup3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .eg_sum          (eg_sum[3]),
    .eg_position     (eg_position[3]),
    .eg_electron     (eg_electron[3]),
    .eg_card_b       (eg_card_b[3]),
    .pi0_sum         (pi0_sum[3]),
    .lookup_run      (lookup_run),
    .lookup_page     (lookup_page),
    .lookup_select_n (ecal_select_n[3]),
    .lookup_address  (ecal_address[3]),
    .lookup_data     (ecal_data[3]),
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

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      card_coordinates[i] = card_word[i][15:0];
      card_hcal_cell[i]   = card_word[i][21:16];
    end
  end

  // tables
  sram_table #(
    .LOOKUP_BITS (22)
  ) u_ecal_table0 (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .rst_n           (bridge_rst_n),
    .access          (table_access[0]),
    .write           (table_write),
    .address         (table_address),
    .write_data      (table_write_data),
    .write_mask      (table_write_mask),
    .read_data       (table_read_data[0]),
    .lookup_select_n (ecal_select_n[0]),
    .lookup_address  (ecal_address[0]),
    .lookup_data     (ecal_data[0])
  );

  sram_table #(
    .LOOKUP_BITS (22)
  ) u_ecal_table1 (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .rst_n           (bridge_rst_n),
    .access          (table_access[1]),
    .write           (table_write),
    .address         (table_address),
    .write_data      (table_write_data),
    .write_mask      (table_write_mask),
    .read_data       (table_read_data[1]),
    .lookup_select_n (ecal_select_n[1]),
    .lookup_address  (ecal_address[1]),
    .lookup_data     (ecal_data[1])
  );

  sram_table #(
    .LOOKUP_BITS (22)
  ) u_ecal_table2 (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .rst_n           (bridge_rst_n),
    .access          (table_access[2]),
    .write           (table_write),
    .address         (table_address),
    .write_data      (table_write_data),
    .write_mask      (table_write_mask),
    .read_data       (table_read_data[2]),
    .lookup_select_n (ecal_select_n[2]),
    .lookup_address  (ecal_address[2]),
    .lookup_data     (ecal_data[2])
  );

  sram_table #(
    .LOOKUP_BITS (22)
  ) u_ecal_table3 (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .rst_n           (bridge_rst_n),
    .access          (table_access[3]),
    .write           (table_write),
    .address         (table_address),
    .write_data      (table_write_data),
    .write_mask      (table_write_mask),
    .read_data       (table_read_data[3]),
    .lookup_select_n (ecal_select_n[3]),
    .lookup_address  (ecal_address[3]),
    .lookup_data     (ecal_data[3])
  );

  sram_table #(
    .LOOKUP_BITS (19)
  ) u_hcal_table0 (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .rst_n           (bridge_rst_n),
    .access          (table_access[4]),
    .write           (table_write),
    .address         (table_address),
    .write_data      (table_write_data),
    .write_mask      (table_write_mask),
    .read_data       (table_read_data[4]),
    .lookup_select_n (hcal_select_n[0]),
    .lookup_address  (hcal_address),
    .lookup_data     (hcal_table_data[0])
  );

  sram_table #(
    .LOOKUP_BITS (19)
  ) u_hcal_table1 (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .rst_n           (bridge_rst_n),
    .access          (table_access[5]),
    .write           (table_write),
    .address         (table_address),
    .write_data      (table_write_data),
    .write_mask      (table_write_mask),
    .read_data       (table_read_data[5]),
    .lookup_select_n (hcal_select_n[1]),
    .lookup_address  (hcal_address),
    .lookup_data     (hcal_table_data[1])
  );

  // HCAL clustering and lookup
  hcal_cluster u_hcal_cluster (
    .clk           (clk),
    .hcal_data     (hcal_data),
    .hcal_first    (hcal_first),
    .hcal_valid    (hcal_valid),
    .best_sum      (hcal_best_sum),
    .best_position (hcal_best_position),
    .best_first    (hcal_best_first)
  );

  hcal_lookup u_hcal_lookup (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .best_sum        (hcal_best_sum),
    .best_position   (hcal_best_position),
    .best_first      (hcal_best_first),
    .lookup_run      (lookup_run),
    .lookup_page     (lookup_page),
    .lookup_select_n (hcal_select_n),
    .lookup_address  (hcal_address),
    .card0_data      (hcal_table_data[0]),
    .card1_data      (hcal_table_data[1]),
    .card0_sum       (hcal_sum[0]),
    .card0_position  (hcal_position[0]),
    .card0_word      (hcal_word[0]),
    .card1_sum       (hcal_sum[1]),
    .card1_position  (hcal_position[1]),
    .card1_word      (hcal_word[1])
  );

  always_comb begin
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
    .scan_mode          (scan_mode),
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
    .rst_n     (core_rst_n),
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

  // AXI4-Lite slave
  axi_port u_axi_port (
    .axi_aclk        (axi_aclk),
    .rst_n           (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .done            (done),
    .response        (response),
    .response_data   (response_data)
  );

  control_regs u_control_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_mode        (scan_mode),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .done             (done),
    .response         (response),
    .response_data    (response_data),
    .run              (run),
    .page             (page),
    .page_in_use      (page_in_use),
    .switching        (switching),
    .bridge_rst_n     (bridge_rst_n),
    .table_access     (table_access),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_write_mask (table_write_mask),
    .table_read_data  (table_read_data)
  );

endmodule
