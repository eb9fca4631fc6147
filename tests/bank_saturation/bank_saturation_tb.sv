`timescale 1ns/1ps

// Every word is brought to a count of 4086 to 4093 and then updated with gaps of zero to four
// cycles, so that each source of the accumulate (result, both write-behind copies, read data)
// meets counts of 4094 and 4095 with single and pair steps.
module bank_saturation_tb;

  localparam real HALF_NS = 0.4;
  localparam int WORDS = 128;
  localparam int GROUP = 4;
  localparam int BURST_CYCLES = 64;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        scan_en = 1'b0;
  logic        update_valid = 1'b0;
  logic [6:0]  update_address = '0;
  logic        update_pair = 1'b0;
  logic [12:0] update_cosine = '0;
  logic [12:0] update_sine = '0;
  logic [1:0]  update_lanes = '0;
  logic        clear_start = 1'b0;
  logic        drain_valid = 1'b0;
  logic [6:0]  drain_address = '0;
  logic [63:0] drain_word;
  logic        drain_word_valid;
  logic        busy;
  logic        clear_busy;
  logic [1:0]  written_lanes;

  bank_engine dut (.*);

  always #(HALF_NS) clk = ~clk;

  // model of the bank words
  logic [11:0] count [WORDS];
  logic [23:0] cosine [WORDS];
  logic [23:0] sine [WORDS];
  logic [1:0]  lanes [WORDS];
  logic        saturated [WORDS];
  int          errors = 0;
  int          words_differing = 0;
  int          updates = 0;
  int          dropped = 0;

  function automatic logic [63:0] model_word(int address);
    return {1'b0, lanes[address], saturated[address], sine[address], cosine[address], count[address]};
  endfunction

  // one update in the next cycle, applied to the model in issue order
  task automatic update(int address, bit pair, logic [12:0] cosine_step, logic [12:0] sine_step,
                        logic [1:0] lane_bits);
    @(negedge clk);
    update_valid = 1'b1;
    update_address = 7'(address);
    update_pair = pair;
    update_cosine = cosine_step;
    update_sine = sine_step;
    update_lanes = lane_bits;
    updates++;
    if (count[address] >= 12'd4094 && (count[address][0] || pair)) begin
      saturated[address] = 1'b1;
      dropped++;
    end else begin
      count[address] += pair ? 12'd2 : 12'd1;
      cosine[address] += {{11{cosine_step[12]}}, cosine_step};
      sine[address] += {{11{sine_step[12]}}, sine_step};
      lanes[address] |= lane_bits;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      update_valid = 1'b0;
      drain_valid = 1'b0;
    end
  endtask

  task automatic random_update(int address);
    bit pair;
    pair = bit'($urandom_range(1));
    update(address, pair, 13'($urandom), 13'($urandom), pair ? 2'b11 : 2'($urandom_range(1, 2)));
  endtask

  // drain every word and compare it with the model
  logic [63:0] expected [$];

  always @(posedge clk) begin
    if (drain_word_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $error("drain word with none expected");
      end else begin
        if (drain_word !== expected[0]) begin
          errors++;
          words_differing++;
          if (words_differing <= 20) begin
            $error("drain word %h, model %h (count %0d, model %0d)", drain_word, expected[0],
                   drain_word[11:0], expected[0][11:0]);
          end
        end
        void'(expected.pop_front());
      end
    end
  end

  task automatic drain_all();
    idle(8);
    for (int address = 0; address < WORDS; address++) begin
      @(negedge clk);
      drain_valid = 1'b1;
      drain_address = 7'(address);
      expected.push_back(model_word(address));
      count[address] = '0;
      cosine[address] = '0;
      sine[address] = '0;
      lanes[address] = '0;
      saturated[address] = 1'b0;
    end
    idle(8);
    if (expected.size() != 0) begin
      errors++;
      $error("%0d drain words missing", expected.size());
    end
  endtask

  initial begin
    int start [WORDS];
    int group [GROUP];
    int word;
    int covered;

    for (int address = 0; address < WORDS; address++) begin
      count[address] = '0;
      cosine[address] = '0;
      sine[address] = '0;
      lanes[address] = '0;
      saturated[address] = 1'b0;
      start[address] = 4086 + int'($urandom_range(7));
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    wait (!clear_busy);

    // every word to its start count, 4086 to 4093, with pairs and a last single
    for (int step = 0; step < 4094 / 2; step++) begin
      for (int address = 0; address < WORDS; address++) begin
        if (count[address] + 2 <= start[address]) begin
          update(address, 1'b1, 13'($urandom), 13'($urandom), 2'b11);
        end else if (count[address] < start[address]) begin
          update(address, 1'b0, 13'($urandom), 13'($urandom), 2'b01);
        end
      end
    end

    // bursts on groups of four words, with random gaps
    for (int first = 0; first + GROUP <= WORDS; first += GROUP) begin
      for (int member = 0; member < GROUP; member++) begin
        group[member] = first + member;
      end
      word = first;
      for (int cycle = 0; cycle < BURST_CYCLES; cycle++) begin
        if ($urandom_range(99) < 35) begin
          idle(int'($urandom_range(1, 3)));
        end else begin
          if ($urandom_range(1) == 1) begin
            word = group[$urandom_range(GROUP - 1)];
          end
          random_update(word);
        end
      end
      idle(int'($urandom_range(0, 4)));
    end

    drain_all();

    // every source must have met both counts with both steps, and each priority a near-full word
    covered = 0;
    for (int source = 0; source < 4; source++) begin
      for (int odd = 0; odd < 2; odd++) begin
        for (int pair = 0; pair < 2; pair++) begin
          if (dut.u_drop_watch.near_full[source][odd][pair] > 0) begin
            covered++;
          end else begin
            errors++;
            $error("source %0d never met count %0d with a %s", source, 4094 + odd, pair ? "pair" : "single");
          end
        end
      end
    end
    for (int winner = 0; winner < 2; winner++) begin
      if (dut.u_drop_watch.hidden[winner] > 0) begin
        covered++;
      end else begin
        errors++;
        $error("no near-full word where the %s hid a second match", winner ? "first write-behind copy" : "result");
      end
    end
    errors += dut.u_drop_watch.mismatches;

    $display("bank saturation: %0d updates, %0d dropped by the model, %0d of 18 source cases met, %0d drained words differ, %0d errors",
             updates, dropped, covered, words_differing, errors);
    if (errors == 0) begin
      $display("BANK SATURATION PASS");
    end else begin
      $error("BANK SATURATION FAIL");
    end
    $finish;
  end

endmodule
