// Bound to each bank engine: the registered drop must equal the rule taken from the selected
// word's count in the accumulate cycle (drop at 4094 for a pair, at 4095 for any update). The
// near-full accumulates are counted by source and by count and step, and apart where the
// selected source hid a second one that matched, so a run can tell which cases it reached.
module drop_watch (
  input logic        clk,
  input logic        reset,
  input logic        accumulate_valid,
  input logic        accumulate_pair,
  input logic [2:0]  match,
  input logic [3:0]  select,
  input logic [11:0] base_count,
  input logic        drop
);

  logic       expected;
  logic [2:0] matched;
  int         source;
  int         near_full [4][2][2];
  int         hidden [2];
  int         mismatches = 0;

  assign expected = &base_count[11:1] && (base_count[0] || accumulate_pair);

  always @(posedge clk) begin
    matched <= match;
    if (!reset && accumulate_valid) begin
      drop_rule: assert (drop === expected)
        else begin
          mismatches++;
          $error("%m: drop %b, rule %b at count %0d, pair %b, select %b", drop, expected, base_count,
                 accumulate_pair, select);
        end
      if (&base_count[11:1]) begin
        source = select[3] ? 0 : select[2] ? 1 : select[1] ? 2 : 3;
        near_full[source][base_count[0]][accumulate_pair]++;
        if (select[3] && matched[1]) begin
          hidden[0]++;
        end
        if (select[2] && matched[0]) begin
          hidden[1]++;
        end
      end
    end
  end

  final begin
    $display("drop check %m: mismatches %0d, near-full result %0d %0d %0d %0d, behind1 %0d %0d %0d %0d, behind2 %0d %0d %0d %0d, stored %0d %0d %0d %0d, result over behind1 %0d, behind1 over behind2 %0d",
             mismatches,
             near_full[0][0][0], near_full[0][0][1], near_full[0][1][0], near_full[0][1][1],
             near_full[1][0][0], near_full[1][0][1], near_full[1][1][0], near_full[1][1][1],
             near_full[2][0][0], near_full[2][0][1], near_full[2][1][0], near_full[2][1][1],
             near_full[3][0][0], near_full[3][0][1], near_full[3][1][0], near_full[3][1][1],
             hidden[0], hidden[1]);
  end

endmodule

bind bank_engine drop_watch u_drop_watch (
  .clk              (clk),
  .reset            (reset),
  .accumulate_valid (accumulate_valid),
  .accumulate_pair  (accumulate_pair),
  .match            ({match_result, match_behind1, match_behind2}),
  .select           ({select_result, select_behind1, select_behind2, select_stored}),
  .base_count       (base_word.count),
  .drop             (drop)
);
