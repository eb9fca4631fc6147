// A low half loaded at every result, not only at the even ones, must give the same FIFO words.
module drain_low_half (
  input logic        clk,
  input logic        reset,
  input logic        result_valid,
  input logic [31:0] result_pixel,
  input logic [9:0]  result_index,
  input logic [31:0] low_half,
  input logic        fifo_write,
  input logic [63:0] fifo_write_data
);

  logic        reset_seen = 1'b0;
  logic [31:0] last_result;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (result_valid) begin
      last_result <= result_pixel;
    end
  end

  always_comb begin
    if (reset_seen) begin
      low_half_at_odd: assert (!result_index[0] || last_result == low_half);
      same_word: assert (!fifo_write || fifo_write_data == {result_pixel, last_result});
    end
  end

endmodule

bind frame_drain drain_low_half u_drain_low_half (.*);
