// Two banks on one clock, reset and clear_start, with their own updates and drain reads, must
// clear in step.
module clear_lockstep (
  input logic        clk,
  input logic        reset,
  input logic        clear_start,
  input logic [1:0]  update_valid,
  input logic [6:0]  update_address [2],
  input logic [1:0]  update_pair,
  input logic [12:0] update_cosine [2],
  input logic [12:0] update_sine [2],
  input logic [1:0]  update_lanes [2],
  input logic [1:0]  drain_valid,
  input logic [6:0]  drain_address
);

  logic [1:0] clear_busy;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [63:0] drain_word;
    logic        drain_word_valid;
    logic        busy;
    logic [1:0]  written_lanes;

    bank_engine u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(1'b0),
      .update_valid(update_valid[bank]),
      .update_address(update_address[bank]),
      .update_pair(update_pair[bank]),
      .update_cosine(update_cosine[bank]),
      .update_sine(update_sine[bank]),
      .update_lanes(update_lanes[bank]),
      .clear_start(clear_start),
      .drain_valid(drain_valid[bank]),
      .drain_address(drain_address),
      .drain_word(drain_word),
      .drain_word_valid(drain_word_valid),
      .busy(busy),
      .clear_busy(clear_busy[bank]),
      .written_lanes(written_lanes)
    );
  end

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      lockstep: assert (clear_busy[0] == clear_busy[1]);
    end
  end

endmodule
