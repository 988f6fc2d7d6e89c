module page_drain #(
  parameter int CORE_RESET_CYCLES   = 1,
  parameter int AXI_RESET_CYCLES    = 1,
  parameter bit VALIDS_LOW_IN_RESET = 1'b1,
  parameter int NEAR_STAGE          = 6,
  parameter bit NEAR_ASSERT         = 1'b0
) (
  input  logic            rst_n,
  input  logic            axi_aresetn,
  input  logic            card_first,
  input  logic [15:0]     s_axi_awaddr,
  input  logic            s_axi_awvalid,
  input  logic [31:0]     s_axi_wdata,
  input  logic [3:0]      s_axi_wstrb,
  input  logic            s_axi_wvalid,
  input  logic            s_axi_bready,
  input  logic [15:0]     s_axi_araddr,
  input  logic            s_axi_arvalid,
  input  logic            s_axi_rready,
  input  logic [5:0][31:0] table_read_data
);

  localparam int SPEC_CORE_RESET_CYCLES = 16;
  localparam int SPEC_AXI_RESET_CYCLES  = 8;

  logic [1:0]  phase;
  logic        started;
  logic        clk;
  logic        axi_aclk;
  logic        clk_sample;
  logic        axi_sample;

  logic        core_rst_n;
  logic        axi_rst_n;
  logic        bridge_rst_n;
  logic        run;
  logic [1:0]  page;
  logic        lookup_run;
  logic [1:0]  lookup_page;
  logic [3:0]  page_in_use;
  logic        switching;
  logic        sort_load;
  logic        result_start;
  logic        result_finish;

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        done;
  logic [1:0]  response;
  logic [31:0] response_data;
  logic [5:0]  table_access;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [3:0]  table_write_mask;

  // clocks: a clk period is two steps, an axi_aclk period four, rising edges together
  global_register #(.WIDTH(2)) u_phase (
    .d (phase + 2'd1),
    .q (phase)
  );

  global_register u_clk (
    .d (~phase[0]),
    .q (clk)
  );

  global_register u_axi_aclk (
    .d ((phase == 2'd0) | (phase == 2'd1)),
    .q (axi_aclk)
  );

  global_register u_started (
    .d (1'b1),
    .q (started)
  );

  assign clk_sample = ~phase[0];
  assign axi_sample = phase == 2'd0;

  // design under proof
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_aclk),
    .rst_n_pin (axi_aresetn),
    .scan_mode (1'b0),
    .rst_n     (axi_rst_n)
  );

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

  axi_port u_axi_port (
    .axi_aclk        (axi_aclk),
    .rst_n           (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (1'b0),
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

  // the tables are left out: their read data comes in free, and nothing of
  // theirs reaches the page check
  control_regs u_control_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_mode        (1'b0),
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

  // inputs change only just after an edge of their own clock, which loses
  // nothing because each is sampled by that clock alone
  logic [73:0] axi_inputs;
  logic [73:0] last_axi_inputs;
  logic [1:0]  core_inputs;
  logic [1:0]  last_core_inputs;

  assign axi_inputs  = {axi_aresetn, s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid,
                        s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_rready};
  assign core_inputs = {rst_n, card_first};

  global_register #(.WIDTH(74)) u_last_axi_inputs (
    .d (axi_inputs),
    .q (last_axi_inputs)
  );

  global_register #(.WIDTH(2)) u_last_core_inputs (
    .d (core_inputs),
    .q (last_core_inputs)
  );

  always_comb begin
    if (started && phase != 2'd1) begin
      assume (axi_inputs == last_axi_inputs);
    end
    if (started && !phase[0]) begin
      assume (core_inputs == last_core_inputs);
    end
  end

  // reset lengths, counted in samples of the pin by its own clock
  logic [4:0] core_reset_length;
  logic [4:0] axi_reset_length;
  logic       core_reset_done;
  logic       axi_reset_done;
  logic       settled;

  global_register #(.WIDTH(5)) u_core_reset_length (
    .d (rst_n ? 5'd0 : core_reset_length + 5'(clk_sample && core_reset_length != 5'd31)),
    .q (core_reset_length)
  );

  global_register #(.WIDTH(5)) u_axi_reset_length (
    .d (axi_aresetn ? 5'd0 : axi_reset_length + 5'(axi_sample && axi_reset_length != 5'd31)),
    .q (axi_reset_length)
  );

  global_register u_core_reset_done (
    .d (core_reset_done | (core_reset_length >= 5'(SPEC_CORE_RESET_CYCLES))),
    .q (core_reset_done)
  );

  global_register u_axi_reset_done (
    .d (axi_reset_done | (axi_reset_length >= 5'(SPEC_AXI_RESET_CYCLES))),
    .q (axi_reset_done)
  );

  assign settled = core_reset_done & axi_reset_done;

  // power-up resets take the specified lengths, later ones the parameters
  always_comb begin
    if (!started) begin
      assume (!rst_n && !axi_aresetn);
    end
    if (rst_n && !last_core_inputs[1] && started) begin
      assume (core_reset_length >= 5'(core_reset_done ? CORE_RESET_CYCLES : SPEC_CORE_RESET_CYCLES));
    end
    if (axi_aresetn && !last_axi_inputs[73] && started) begin
      assume (axi_reset_length >= 5'(axi_reset_done ? AXI_RESET_CYCLES : SPEC_AXI_RESET_CYCLES));
    end
  end

  // AXI4-Lite master, judged at each sample of axi_aclk
  logic [74:0] sample;
  logic [74:0] last_sample;
  logic        sampled;
  logic        last_aresetn;
  logic        last_awvalid;
  logic        last_awready;
  logic [15:0] last_awaddr;
  logic        last_wvalid;
  logic        last_wready;
  logic [31:0] last_wdata;
  logic [3:0]  last_wstrb;
  logic        last_arvalid;
  logic        last_arready;
  logic [15:0] last_araddr;
  logic        master_running;

  assign sample = {axi_aresetn, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready,
                   s_axi_wdata, s_axi_wstrb, s_axi_arvalid, s_axi_arready, s_axi_araddr};

  global_register #(.WIDTH(75)) u_last_sample (
    .d (axi_sample ? sample : last_sample),
    .q (last_sample)
  );

  global_register u_sampled (
    .d (sampled | axi_sample),
    .q (sampled)
  );

  assign {last_aresetn, last_awvalid, last_awready, last_awaddr, last_wvalid, last_wready,
          last_wdata, last_wstrb, last_arvalid, last_arready, last_araddr} = last_sample;

  assign master_running = sampled & last_aresetn & axi_aresetn;

  always_comb begin
    if (axi_sample) begin
      if (VALIDS_LOW_IN_RESET && (!axi_aresetn || (sampled && !last_aresetn))) begin
        assume (!s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid);
      end
      if (master_running && last_awvalid && !last_awready) begin
        assume (s_axi_awvalid && s_axi_awaddr == last_awaddr);
      end
      if (master_running && last_wvalid && !last_wready) begin
        assume (s_axi_wvalid && s_axi_wdata == last_wdata && s_axi_wstrb == last_wstrb);
      end
      if (master_running && last_arvalid && !last_arready) begin
        assume (s_axi_arvalid && s_axi_araddr == last_araddr);
      end
    end
  end

  // a table write refused for a crossing in flight alone
  logic [1:0] write_page;
  logic       table_write_start;
  logic       ctrl_page_in_use;
  logic       drain_refusal;
  logic       near_miss;

  assign write_page        = u_control_regs.word[7:6];
  assign table_write_start = u_control_regs.start & u_control_regs.is_table & request_write;
  assign ctrl_page_in_use  = run & (page == write_page);
  assign drain_refusal     = table_write_start & u_control_regs.refused & ~ctrl_page_in_use;

  // a write to the page of a running crossing past the stages that the check reads
  assign near_miss = table_write_start & ~ctrl_page_in_use
                   & u_tags.running[NEAR_STAGE] & (u_tags.taken_page[NEAR_STAGE] == write_page);

  always_comb begin
    if (settled) begin
      assert (!drain_refusal);
      if (NEAR_ASSERT) begin
        assert (!near_miss);
      end
    end
  end

endmodule
