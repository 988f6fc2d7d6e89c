// Port 1 of the table macro for the lookup proof. The wrapper leaves the last
// three ports open. The script joins read_word of both designs, because both
// read the same address of the same contents, and port 1 never writes. An
// unselected cycle gives idle_word, free in each design, as the kit's model
// gives an unknown word then.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1,
  input  logic [31:0] read_word,
  input  logic [31:0] idle_word,
  input  logic [31:0] port0_word
);

  always_ff @(posedge clk0) begin
    dout0 <= port0_word;
  end

  always_ff @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= read_word;
    end else begin
      dout1 <= idle_word;
    end
  end

endmodule
