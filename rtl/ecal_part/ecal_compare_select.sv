module ecal_compare_select #(
  parameter int SUM_WIDTH  = 12,
  parameter int DATA_WIDTH = 10
) (
  input  logic [SUM_WIDTH-1:0]  low_sum,
  input  logic [DATA_WIDTH-1:0] low_data,
  input  logic [SUM_WIDTH-1:0]  high_sum,
  input  logic [DATA_WIDTH-1:0] high_data,
  output logic [SUM_WIDTH-1:0]  sum,
  output logic [DATA_WIDTH:0]   data
);

  logic pick_high;

  // the lower position wins a tie
  assign pick_high = high_sum > low_sum;

  assign sum  = pick_high ? high_sum : low_sum;
  assign data = {pick_high, pick_high ? high_data : low_data};

endmodule
