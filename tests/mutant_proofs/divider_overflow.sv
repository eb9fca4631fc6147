// An overflow at the first step always takes the first quotient bit, which clamps the result to
// the same value, so a result never depends on the overflow flag.
module divider_overflow (
  input logic        clk,
  input logic        overflow_g [1:12],
  input logic        overflow_s [1:12],
  input logic [23:0] work_g [0:12],
  input logic [23:0] work_s [0:12],
  input logic        negative_g [0:12],
  input logic        negative_s [0:12],
  input logic        empty,
  input logic [11:0] result_g,
  input logic [11:0] result_s
);

  function automatic logic [11:0] clamped(logic negative, logic [11:0] quotient);
    if (!negative) begin
      return quotient[11] ? 12'h7ff : quotient;
    end
    return quotient > 12'h800 ? 12'h800 : 12'd0 - quotient;
  endfunction

  // the data stages have no reset, so stage k holds a real input only after k edges
  logic [3:0] filled = 4'd0;

  always_ff @(posedge clk) begin
    if (filled != 4'd12) begin
      filled <= filled + 4'd1;
    end
  end

  for (genvar step = 1; step <= 12; step++) begin : g_step
    always_comb begin
      if (filled >= step) begin
        first_bit_g: assert (!overflow_g[step] || work_g[step][step-1]);
        first_bit_s: assert (!overflow_s[step] || work_s[step][step-1]);
      end
    end
  end

  always_comb begin
    if (filled == 4'd12 && !empty) begin
      without_overflow_g: assert (result_g == clamped(negative_g[12], work_g[12][11:0]));
      without_overflow_s: assert (result_s == clamped(negative_s[12], work_s[12][11:0]));
    end
  end

endmodule

bind phasor_divider divider_overflow u_divider_overflow (.*);
