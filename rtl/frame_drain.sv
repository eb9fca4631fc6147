module frame_drain (
  input  logic         clk,
  input  logic         reset,

  input  logic         start,
  input  logic         frame_mismatch,
  output logic         frame_done,
  output logic         frame_lost,
  output logic         drain_busy,
  output logic         result_busy,

  output logic [7:0]   bank_read_valid,
  output logic [6:0]   bank_read_address,
  input  logic [511:0] bank_word,
  input  logic [7:0]   bank_word_valid,

  output logic         divider_valid,
  output logic [11:0]  divider_count,
  output logic [23:0]  divider_cosine_sum,
  output logic [23:0]  divider_sine_sum,
  output logic [3:0]   divider_flags,

  input  logic         result_valid,
  input  logic [31:0]  result_pixel,

  output logic         fifo_write,
  output logic [63:0]  fifo_write_data,
  output logic         fifo_write_last,
  input  logic [4:0]   fifo_room,
  input  logic         fifo_in_reset
);

  logic       sweeping;
  logic [9:0] pixel;
  logic       mismatch;
  logic       frame_active;
  logic [6:0] outstanding;
  logic       in_flight;
  logic       discarding;
  logic       issue;
  logic       pair_leaves;
  logic [9:0] result_index;
  logic [31:0] low_half;

  // credit is kept in pixel slots: a pixel is issued only if the FIFO has room for it and for
  // every pixel still between the drain and the FIFO, a held low half included
  assign in_flight = sweeping || outstanding != 7'd0;
  assign discarding = frame_lost || fifo_in_reset;
  assign issue = sweeping && (discarding || outstanding < {1'b0, fifo_room, 1'b0});
  assign pair_leaves = result_valid && result_index[0];

  // sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b0;
      pixel <= 10'd0;
      mismatch <= 1'b0;
    end else if (start) begin
      sweeping <= 1'b1;
      pixel <= 10'd0;
      mismatch <= frame_mismatch;
    end else if (issue) begin
      sweeping <= pixel != 10'd1023;
      pixel <= pixel + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read_valid <= 8'd0;
    end else begin
      bank_read_valid <= issue ? 8'd1 << pixel[2:0] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_address <= pixel[9:3];
  end

  assign drain_busy = sweeping || bank_read_valid != 8'd0;

  // frame state and loss
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      frame_done <= 1'b0;
      frame_lost <= 1'b0;
    end else if (start) begin
      frame_active <= 1'b1;
      frame_done <= 1'b0;
      frame_lost <= fifo_in_reset;
    end else begin
      frame_active <= frame_active && in_flight;
      frame_done <= frame_active && !in_flight;
      frame_lost <= frame_lost || (fifo_in_reset && frame_active && in_flight);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 7'd0;
    end else begin
      outstanding <= outstanding + {6'd0, issue} - {5'd0, pair_leaves, 1'b0};
    end
  end

  assign result_busy = outstanding != 7'd0;

  // collect the bank words
  logic [63:0] word;

  always_comb begin
    word = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      word = word | bank_word[64*bank +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      divider_valid <= 1'b0;
    end else begin
      divider_valid <= bank_word_valid != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    divider_count <= word[11:0];
    divider_cosine_sum <= word[35:12];
    divider_sine_sum <= word[59:36];
    divider_flags <= {mismatch, word[62:60]};
  end

  // pack two pixels a word
  always_ff @(posedge clk) begin
    if (reset || start) begin
      result_index <= 10'd0;
    end else if (result_valid) begin
      result_index <= result_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !result_index[0]) begin
      low_half <= result_pixel;
    end
  end

  assign fifo_write = pair_leaves && !discarding;
  assign fifo_write_data = {result_pixel, low_half};
  assign fifo_write_last = result_index == 10'd1023;

endmodule
