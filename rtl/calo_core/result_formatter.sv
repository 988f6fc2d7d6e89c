module result_formatter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             finish,
  input  logic [1:0][27:0] electron,
  input  logic [1:0][27:0] photon,
  input  logic [1:0][28:0] pi0,
  input  logic [1:0][28:0] hadron,
  output logic [103:0]     res_data,
  output logic             res_valid,
  output logic             res_beat
);

  logic [3:0][12:0] beat0_sum;
  logic [3:0][15:0] beat0_coordinates;
  logic [3:0][12:0] beat1_sum;
  logic [3:0][15:0] beat1_coordinates;
  logic [103:0]     beat0;
  logic [103:0]     beat1;

  always_comb begin
    beat0_sum[0] = 13'(electron[0][27:16]);
    beat0_sum[1] = 13'(electron[1][27:16]);
    beat0_sum[2] = 13'(photon[0][27:16]);
    beat0_sum[3] = 13'(photon[1][27:16]);
    beat0_coordinates[0] = electron[0][15:0];
    beat0_coordinates[1] = electron[1][15:0];
    beat0_coordinates[2] = photon[0][15:0];
    beat0_coordinates[3] = photon[1][15:0];
    beat1_sum[0] = pi0[0][28:16];
    beat1_sum[1] = pi0[1][28:16];
    beat1_sum[2] = hadron[0][28:16];
    beat1_sum[3] = hadron[1][28:16];
    beat1_coordinates[0] = pi0[0][15:0];
    beat1_coordinates[1] = pi0[1][15:0];
    beat1_coordinates[2] = hadron[0][15:0];
    beat1_coordinates[3] = hadron[1][15:0];
  end

  // saturate at 1023, an absent candidate is all zeros
  function automatic logic [25:0] word(input logic [12:0] sum, input logic [15:0] coordinates);
    logic [9:0] energy;
    energy = (sum[12:10] != 3'd0) ? 10'h3ff : sum[9:0];
    return (sum == 13'd0) ? 26'd0 : {coordinates, energy};
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat0[26*k +: 26] = word(beat0_sum[k], beat0_coordinates[k]);
      beat1[26*k +: 26] = word(beat1_sum[k], beat1_coordinates[k]);
    end
  end

  // A reset starts no pair but lets one that has started finish. The tags clear at
  // the edge that sends beat 1, so the outputs are 0 from the next edge on.
  always_ff @(posedge clk) begin
    if (start & rst_n) begin
      res_valid <= 1'b1;
      res_beat  <= 1'b0;
      res_data  <= beat0;
    end else if (finish) begin
      res_valid <= 1'b1;
      res_beat  <= 1'b1;
      res_data  <= beat1;
    end else begin
      res_valid <= 1'b0;
      res_beat  <= 1'b0;
      res_data  <= '0;
    end
  end

endmodule
