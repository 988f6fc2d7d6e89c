module axi_port (
  input  logic        axi_aclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        done,
  input  logic [1:0]  response,
  input  logic [31:0] response_data
);

  localparam logic [1:0] SLVERR = 2'd2;

  logic        core_rst_seen_n;
  logic        write_ready;
  logic        read_ready;
  logic        write_valid;
  logic        read_valid;
  logic [1:0]  response_code;
  logic [31:0] read_data;
  logic        idle;
  logic        write_waiting;
  logic        take_write;
  logic        take_read;
  logic        write_handshake;
  logic        read_handshake;
  logic        handshake;
  logic        answer;
  logic        cut;
  logic        address_clk;
  logic        data_clk;
  logic        read_data_clk;

  // registered copy of the core reset
  always_ff @(posedge axi_aclk) begin
    core_rst_seen_n <= core_rst_n;
  end

  assign idle          = ~(write_ready | read_ready | request | write_valid | read_valid);
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  // The take reads the core reset on clk itself, a timed path of one clk period: the
  // registered copy lags it by an axi_aclk edge and would let a transfer in after the
  // core side has been cleared.
  assign take_write    = idle & core_rst_n & ~done & write_waiting;
  assign take_read     = idle & core_rst_n & ~done & s_axi_arvalid & ~write_waiting;

  // A transfer completes only at an edge where its ready and all its valids are high. A
  // master in reset drops its valids at any time and drives anything on its other lines,
  // so a ready cycle that ends with a valid low completes nothing, loads nothing from the
  // bus and requests nothing; the ready falls and the port is idle again.
  assign write_handshake = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_handshake  = read_ready & s_axi_arvalid;
  assign handshake       = write_handshake | read_handshake;
  assign cut             = ~core_rst_seen_n;
  assign answer          = (request & (done | cut)) | (handshake & cut);

  always_ff @(posedge axi_aclk) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      read_ready    <= 1'b0;
      request       <= 1'b0;
      request_write <= 1'b0;
      write_valid   <= 1'b0;
      read_valid    <= 1'b0;
      response_code <= 2'd0;
    end else begin
      write_ready <= take_write;
      read_ready  <= take_read;
      if (take_write | take_read) begin
        request_write <= take_write;
      end
      request <= (request & ~answer) | (handshake & ~cut);
      if (answer) begin
        response_code <= cut ? SLVERR : response;
      end
      write_valid <= (write_valid & ~s_axi_bready) | (answer & request_write);
      read_valid  <= (read_valid & ~s_axi_rready) | (answer & ~request_write);
    end
  end

  // capture at the handshake
  clock_gate u_address_gate (
    .clk       (axi_aclk),
    .enable    (handshake),
    .scan_mode (scan_mode),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_address <= write_handshake ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
  end

  clock_gate u_data_gate (
    .clk       (axi_aclk),
    .enable    (write_handshake),
    .scan_mode (scan_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data   <= s_axi_wdata;
    request_strobe <= s_axi_wstrb;
  end

  clock_gate u_read_data_gate (
    .clk       (axi_aclk),
    .enable    ((answer & ~request_write) | ~rst_n),
    .scan_mode (scan_mode),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n | cut) begin
      read_data <= 32'd0;
    end else begin
      read_data <= response_data;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid  = write_valid;
  assign s_axi_rvalid  = read_valid;
  assign s_axi_bresp   = response_code;
  assign s_axi_rresp   = response_code;
  assign s_axi_rdata   = read_data;

endmodule
