module ecal_labeller (
  input  logic [1:0] highest_cell,
  input  logic [3:0] ps,
  input  logic [3:0] spd,
  output logic       electron
);

  // electron rule: PS and SPD on the highest cell
  assign electron = ps[highest_cell] & spd[highest_cell];

endmodule
