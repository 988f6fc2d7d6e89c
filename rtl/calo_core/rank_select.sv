module rank_select #(
  parameter int KEY_BITS = 12
) (
  input  logic [7:0][KEY_BITS-1:0] key,
  output logic [7:0]               first,
  output logic [7:0]               second
);

  logic [7:0][7:0] lower_wins;
  logic [7:0][7:0] beaten;
  logic [7:0]      any_beaten;
  logic [7:0]      twice_beaten;

  // one comparison a pair, the lower index winning a tie
  always_comb begin
    lower_wins = '0;
    for (int i = 1; i < 8; i++) begin
      for (int j = 0; j < i; j++) begin
        lower_wins[i][j] = key[j] >= key[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          beaten[i][j] = lower_wins[i][j];
        end else if (j > i) begin
          beaten[i][j] = ~lower_wins[j][i];
        end else begin
          beaten[i][j] = 1'b0;
        end
      end
    end
  end

  // first is beaten by none, second by exactly one
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      any_beaten[i]   = |beaten[i];
      twice_beaten[i] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        twice_beaten[i] = twice_beaten[i] | (beaten[i][j] & |(beaten[i] & ~(8'd1 << j)));
      end
      first[i]  = ~any_beaten[i];
      second[i] = any_beaten[i] & ~twice_beaten[i];
    end
  end

endmodule
