// Bound to the drain: the largest number of pixel slots held when the drain issues during a
// sweep, and the issues that waited on credit. The result FIFO's slot count is a localparam of
// the FIFO, so the slots are given here as the specification states them, and CREDIT_SLOTS
// sets another count for an older FIFO.
`ifndef CREDIT_SLOTS
`define CREDIT_SLOTS 40
`endif

module credit_watch #(
  parameter int SLOTS = `CREDIT_SLOTS
) (
  input logic       clk,
  input logic       sweeping,
  input logic       issue,
  input logic       discarding,
  input logic [6:0] outstanding,
  input logic [4:0] room,
  input logic       in_reset
);

  int held;
  int most_held = -1;
  int waited = 0;

  always @(posedge clk) begin
    if (sweeping && !discarding && !in_reset) begin
      held = outstanding + SLOTS - 2 * room;
      if (issue && held > most_held) begin
        most_held = held;
      end
      if (!issue) begin
        waited++;
      end
    end
  end

  final begin
    $display("credit: slots %0d, most held at an issue %0d, cycles waited on credit %0d", SLOTS,
             most_held, waited);
  end

endmodule

bind frame_drain credit_watch u_credit_watch (
  .clk         (clk),
  .sweeping    (sweeping),
  .issue       (issue),
  .discarding  (discarding),
  .outstanding (outstanding),
  .room        (fifo_room),
  .in_reset    (fifo_in_reset)
);
