module crossing_tags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       card_first,
  input  logic       run,
  input  logic [1:0] page,
  output logic       lookup_run,
  output logic [1:0] lookup_page,
  output logic [3:0] page_in_use,
  output logic       switching,
  output logic       sort_load,
  output logic       result_start,
  output logic       result_finish
);

  localparam int READ_STAGES = 6;
  localparam int STAGES = 13;

  logic [STAGES-1:0] first;
  logic [STAGES-1:0] taken_run;
  logic [1:0]        taken_page [STAGES];
  logic [STAGES-1:0] running;

  // stage k holds the crossing whose first cycle was k+1 cycles ago
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first     <= '0;
      taken_run <= '0;
    end else begin
      first     <= {first[STAGES-2:0], card_first};
      taken_run <= {taken_run[STAGES-2:0], run};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        taken_page[k] <= 2'd0;
      end
    end else begin
      taken_page[0] <= page;
      for (int k = 1; k < STAGES; k++) begin
        taken_page[k] <= taken_page[k-1];
      end
    end
  end

  // card A and HCAL card 0 are looked up from stage 5, card B and HCAL card 1 from stage 6
  always_comb begin
    if (first[4]) begin
      lookup_run  = taken_run[4];
      lookup_page = taken_page[4];
    end else begin
      lookup_run  = taken_run[5];
      lookup_page = taken_page[5];
    end
  end

  assign running = first & taken_run;

  // crossings in stages 0 to 5 still have a lookup to be taken after the next edge
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      page_in_use[p] = run & (page == 2'(p));
      for (int k = 0; k < READ_STAGES; k++) begin
        page_in_use[p] = page_in_use[p] | (running[k] & (taken_page[k] == 2'(p)));
      end
    end
  end

  // a crossing is in flight until its second beat is at the ports
  always_comb begin
    switching = 1'b0;
    for (int k = 0; k < STAGES; k++) begin
      switching = switching | (running[k] & (taken_page[k] != page));
    end
  end

  assign sort_load     = first[9];
  assign result_start  = first[10] & taken_run[10];
  assign result_finish = first[11] & taken_run[11];

endmodule
