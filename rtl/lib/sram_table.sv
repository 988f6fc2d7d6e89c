module sram_table #(
  parameter int LOOKUP_BITS = 32
) (
  input  logic                   clk,
  input  logic                   scan_mode,
  input  logic                   rst_n,
  input  logic                   access,
  input  logic                   write,
  input  logic [7:0]             address,
  input  logic [31:0]            write_data,
  input  logic [3:0]             write_mask,
  output logic [31:0]            read_data,
  input  logic                   lookup_select_n,
  input  logic [7:0]             lookup_address,
  output logic [LOOKUP_BITS-1:0] lookup_data
);

  logic        port_clk;
  logic        select_n;
  logic        write_n;
  logic [7:0]  port_address;
  logic [31:0] port_data;
  logic [3:0]  port_mask;
  logic        read_issued;
  logic        read_taken;
  logic        read_clk;
  logic        lookup_taken;
  logic        lookup_clk;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  // port 0 request registers
  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (access),
    .scan_mode (scan_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    write_n      <= ~write;
    port_address <= address;
    port_data    <= write_data;
    port_mask    <= write_mask;
  end

  // the select is a one-cycle pulse and is cleared with the same edge as the rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_n    <= 1'b1;
      read_issued <= 1'b0;
      read_taken  <= 1'b0;
    end else begin
      select_n    <= ~access;
      read_issued <= access & ~write;
      read_taken  <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    lookup_taken <= ~lookup_select_n;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (port_mask),
    .addr0  (port_address),
    .din0   (port_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (lookup_select_n),
    .addr1  (lookup_address),
    .dout1  (macro_dout1)
  );

  // read data settles after the falling edge and is taken at the next rising edge
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_taken),
    .scan_mode (scan_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_dout0;
  end

  clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_taken),
    .scan_mode (scan_mode),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_data <= macro_dout1[LOOKUP_BITS-1:0];
  end

endmodule
