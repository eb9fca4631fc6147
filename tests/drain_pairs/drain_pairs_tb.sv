`timescale 1ns/1ps

// In the slice the results of a pixel pair always come on consecutive edges, because the drain
// issues a pair whole and the result path has a fixed latency. Here the results come with gaps of
// zero to three cycles, with other data on result_pixel in between, and the FIFO is read at a
// random rate, so every FIFO word must still hold the two results of its own pair.
module drain_pairs_tb;

  localparam real HALF_NS = 0.4;
  localparam int FRAMES = 6;
  localparam int PIXELS = 1024;
  localparam int BANK_LATENCY = 3;
  localparam int RESULT_LATENCY = 8;
  localparam int FIFO_WORDS = 20;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         start = 1'b0;
  logic         frame_mismatch = 1'b0;
  logic         frame_done;
  logic         frame_lost;
  logic         drain_busy;
  logic         result_busy;
  logic [7:0]   bank_read_valid;
  logic [6:0]   bank_read_address;
  logic [511:0] bank_word = '0;
  logic [7:0]   bank_word_valid = '0;
  logic         divider_valid;
  logic [11:0]  divider_count;
  logic [23:0]  divider_cosine_sum;
  logic [23:0]  divider_sine_sum;
  logic [3:0]   divider_flags;
  logic         result_valid = 1'b0;
  logic [31:0]  result_pixel = '0;
  logic         fifo_write;
  logic [63:0]  fifo_write_data;
  logic         fifo_write_last;
  logic [4:0]   fifo_room = 5'(FIFO_WORDS);
  logic         fifo_in_reset = 1'b0;

  frame_drain dut (.*);

  always #(HALF_NS) clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns ERROR %s", $realtime, message);
    end
  endtask

  // banks: a read returns its pixel number in the count field BANK_LATENCY edges later
  logic [9:0] read_pixel [BANK_LATENCY];
  logic [7:0] read_bank [BANK_LATENCY];

  always @(posedge clk) begin
    bank_word_valid <= read_bank[BANK_LATENCY-1];
    bank_word <= '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (read_bank[BANK_LATENCY-1][bank]) begin
        bank_word[64*bank +: 64] <= {52'd0, 2'd0, read_pixel[BANK_LATENCY-1]};
      end
    end
    for (int stage = BANK_LATENCY - 1; stage > 0; stage--) begin
      read_pixel[stage] <= read_pixel[stage-1];
      read_bank[stage] <= read_bank[stage-1];
    end
    read_bank[0] <= bank_read_valid;
    read_pixel[0] <= {bank_read_address, 3'd0};
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_read_valid[bank]) begin
        read_pixel[0] <= {bank_read_address, 3'(bank)};
      end
    end
  end

  // result path: each pixel's result leaves at least RESULT_LATENCY edges after the divider took
  // it, and then only at random edges
  logic [31:0] pixel_result [PIXELS];
  int          waiting [$];
  longint      ready_at [$];
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (divider_valid) begin
      waiting.push_back(int'(divider_count));
      ready_at.push_back(cycle + RESULT_LATENCY);
    end
  end

  always @(negedge clk) begin
    if (waiting.size() > 0 && ready_at[0] <= cycle && $urandom_range(3) != 0) begin
      result_valid = 1'b1;
      result_pixel = pixel_result[waiting[0]];
      void'(waiting.pop_front());
      void'(ready_at.pop_front());
    end else begin
      result_valid = 1'b0;
      result_pixel = $urandom;
    end
  end

  // result FIFO: the room is the free words, read at random
  logic [63:0] fifo_words [$];
  bit          fifo_lasts [$];

  always @(posedge clk) begin
    if (fifo_write) begin
      fifo_words.push_back(fifo_write_data);
      fifo_lasts.push_back(fifo_write_last);
      if (fifo_words.size() > FIFO_WORDS) begin
        fail("a FIFO word written with no room for it");
      end
    end
    if (fifo_words.size() > 0 && $urandom_range(2) == 0) begin
      check_word(fifo_words.pop_front(), fifo_lasts.pop_front());
    end
    fifo_room <= 5'(FIFO_WORDS - fifo_words.size());
  end

  int words_read = 0;
  int frame_words = 0;

  task automatic check_word(logic [63:0] word, bit last);
    int low_pixel;
    low_pixel = 2 * frame_words;
    if (word !== {pixel_result[low_pixel + 1], pixel_result[low_pixel]}) begin
      fail($sformatf("FIFO word %0d is %h, expected pixels %0d and %0d, %h", frame_words, word, low_pixel + 1,
                     low_pixel, {pixel_result[low_pixel + 1], pixel_result[low_pixel]}));
    end
    if (last != (frame_words == PIXELS / 2 - 1)) begin
      fail($sformatf("FIFO word %0d has last %0b", frame_words, last));
    end
    words_read++;
    frame_words = last ? 0 : frame_words + 1;
  endtask

  initial begin
    for (int stage = 0; stage < BANK_LATENCY; stage++) begin
      read_bank[stage] = '0;
      read_pixel[stage] = '0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        pixel_result[pixel] = $urandom;
      end
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      fork
        begin
          @(posedge frame_done);
        end
        begin
          repeat (50000) @(negedge clk);
          fail($sformatf("frame %0d not done", frame));
        end
      join_any
      disable fork;
      while (fifo_words.size() > 0) begin
        @(negedge clk);
      end
      repeat (4) @(negedge clk);
    end

    $display("drain pairs: %0d frames, %0d FIFO words read", FRAMES, words_read);
    if (words_read != FRAMES * PIXELS / 2) begin
      fail($sformatf("%0d FIFO words read, expected %0d", words_read, FRAMES * PIXELS / 2));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("drain pairs: %0d errors", errors);
    end
    $finish;
  end

endmodule
