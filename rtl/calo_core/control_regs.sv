module control_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            axi_rst_n,
  input  logic            scan_mode,
  input  logic            request,
  input  logic            request_write,
  input  logic [15:2]     request_address,
  input  logic [31:0]     request_data,
  input  logic [3:0]      request_strobe,
  output logic            done,
  output logic [1:0]      response,
  output logic [31:0]     response_data,
  output logic            run,
  output logic [1:0]      page,
  input  logic [3:0]      page_in_use,
  input  logic            switching,
  output logic            bridge_rst_n,
  output logic [5:0]      table_access,
  output logic            table_write,
  output logic [7:0]      table_address,
  output logic [31:0]     table_write_data,
  output logic [3:0]      table_write_mask,
  input  logic [5:0][31:0] table_read_data
);

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  logic        axi_rst_seen_n;
  logic        busy;
  logic [2:0]  table_stage;
  logic        start;
  logic        is_ctrl;
  logic        is_status;
  logic        is_table;
  logic [2:0]  table_index;
  logic [7:0]  word;
  logic        refused;
  logic        ctrl_write;
  logic        ctrl_clk;
  logic        finish;
  logic [1:0]  finish_response;
  logic [31:0] finish_data;
  logic        response_clk;
  logic [31:0] table_data;

  // the AXI reset as seen by this clock clears the request side as well
  always_ff @(posedge clk) begin
    axi_rst_seen_n <= axi_rst_n;
  end

  assign bridge_rst_n = rst_n & axi_rst_seen_n;

  // address decode
  assign is_ctrl     = request_address == 14'h0000;
  assign is_status   = request_address == 14'h0001;
  assign table_index = request_address[12:10];
  assign is_table    = request_address[15] & (request_address[14:13] == 2'b00) & (table_index <= 3'd5);
  assign word        = request_address[9:2];

  assign start   = request & ~busy & ~done & bridge_rst_n;
  assign refused = request_write & page_in_use[word[7:6]];

  // table access on port 0, the page check sits in the cycle that loads the port registers
  always_comb begin
    for (int t = 0; t < 6; t++) begin
      table_access[t] = start & is_table & ~refused & (table_index == 3'(t));
    end
  end

  assign table_write      = request_write;
  assign table_address    = word;
  assign table_write_data = request_data;
  assign table_write_mask = request_strobe;

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      busy        <= 1'b0;
      table_stage <= 3'd0;
    end else begin
      busy        <= (busy & ~table_stage[2]) | (|table_access);
      table_stage <= {table_stage[1:0], |table_access};
    end
  end

  // control register
  assign ctrl_write = start & is_ctrl & request_write & request_strobe[0];

  clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (ctrl_write | ~rst_n),
    .scan_mode (scan_mode),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      run  <= 1'b0;
      page <= 2'd0;
    end else begin
      run  <= request_data[0];
      page <= request_data[5:4];
    end
  end

  // completion
  always_comb begin
    table_data = '0;
    for (int t = 0; t < 6; t++) begin
      table_data = table_data | (table_index == 3'(t) ? table_read_data[t] : 32'd0);
    end
  end

  always_comb begin
    finish          = 1'b0;
    finish_response = OKAY;
    finish_data     = 32'd0;
    if (busy) begin
      finish = table_stage[2];
      if (!request_write) begin
        finish_data = table_data;
      end
    end else if (start) begin
      if (is_table) begin
        finish          = refused;
        finish_response = SLVERR;
      end else if (is_ctrl) begin
        finish = 1'b1;
        if (!request_write) begin
          finish_data = {26'd0, page, 3'd0, run};
        end
      end else if (is_status) begin
        finish = 1'b1;
        if (!request_write) begin
          finish_data = {31'd0, switching};
        end
      end else begin
        finish          = 1'b1;
        finish_response = DECERR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (done & request) | finish;
    end
  end

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_mode (scan_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response      <= finish_response;
    response_data <= finish_data;
  end

endmodule
