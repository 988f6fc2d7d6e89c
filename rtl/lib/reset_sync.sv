module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // assertion and release both pass the two flops
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // test bypass as one kit cell, so that synthesis cannot fold the raw pin
  // into the logic of the registers that the reset clears
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_pin),
    .S  (scan_mode),
    .X  (rst_n)
  );

endmodule
