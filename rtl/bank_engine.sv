module bank_engine (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic [6:0]  update_address,
  input  logic        update_pair,
  input  logic [12:0] update_cosine,
  input  logic [12:0] update_sine,
  input  logic [1:0]  update_lanes,

  input  logic        clear_start,

  input  logic        drain_valid,
  input  logic [6:0]  drain_address,
  output logic [63:0] drain_word,
  output logic        drain_word_valid,

  output logic        busy,
  output logic        clear_busy,
  output logic [1:0]  written_lanes
);

  typedef struct packed {
    logic        zero;
    logic [1:0]  lanes;
    logic        saturated;
    logic [23:0] sine;
    logic [23:0] cosine;
    logic [11:0] count;
  } bank_word_t;

  logic        input_valid;
  logic [6:0]  input_address;
  logic        input_pair;
  logic [12:0] input_cosine;
  logic [12:0] input_sine;
  logic [1:0]  input_lanes;
  logic        drain_input_valid;
  logic [6:0]  drain_input_address;

  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  logic        access_valid;
  logic        access_drain;
  logic [6:0]  access_address;
  logic        access_pair;
  logic [12:0] access_cosine;
  logic [12:0] access_sine;
  logic [1:0]  access_lanes;

  logic        match_result;
  logic        match_behind1;
  logic        match_behind2;

  logic        accumulate_valid;
  logic        accumulate_drain;
  logic [6:0]  accumulate_address;
  logic        accumulate_pair;
  logic [12:0] accumulate_cosine;
  logic [12:0] accumulate_sine;
  logic [1:0]  accumulate_lanes;
  logic        select_result;
  logic        select_behind1;
  logic        select_behind2;
  logic        select_stored;
  bank_word_t  stored_word;
  logic        drop;

  bank_word_t  base_word;
  logic [11:0] count_sum;
  logic [23:0] cosine_sum;
  logic [23:0] sine_sum;
  bank_word_t  next_word;

  logic        result_valid;
  logic [6:0]  result_address;
  logic [1:0]  result_lanes;
  bank_word_t  result_word;
  logic        result_near_full;

  logic        write_enable;
  logic [6:0]  write_address;
  bank_word_t  write_data;

  logic        behind1_valid;
  logic [6:0]  behind1_address;
  bank_word_t  behind1_word;
  logic        behind1_near_full;
  bank_word_t  behind2_word;

  logic        next_near_full;
  logic        next_count_odd;
  logic        drop_result;
  logic        drop_behind1;
  logic        drop_behind2;
  logic        drop_stored;

  logic [6:0]  clear_address;

  logic        clk_input_stage;
  logic        clk_read_stage;
  logic        clk_read_data_stage;
  logic        clk_result_stage;
  logic        clk_behind1;
  logic        clk_behind2;

  // local clock gates
  // Each gate clocks data registers that have no reset and are ignored while their stage valid is
  // low. The valids, the drain flags and the clear sweep stay on the bank clock, so reset and
  // clear act on them at every edge.
  clock_gate u_local_input (
    .clk(clk),
    .enable(update_valid || drain_valid),
    .test_enable(scan_en),
    .gated_clk(clk_input_stage)
  );

  clock_gate u_local_read (
    .clk(clk),
    .enable(input_valid || drain_input_valid),
    .test_enable(scan_en),
    .gated_clk(clk_read_stage)
  );

  clock_gate u_local_read_data (
    .clk(clk),
    .enable(access_valid || access_drain),
    .test_enable(scan_en),
    .gated_clk(clk_read_data_stage)
  );

  clock_gate u_local_result (
    .clk(clk),
    .enable(accumulate_valid),
    .test_enable(scan_en),
    .gated_clk(clk_result_stage)
  );

  // Each write-behind copy is enabled by the valid of the data that it loads. The second copy
  // loads at the edge after the write, when write_enable has already fallen.
  clock_gate u_local_behind1 (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(clk_behind1)
  );

  clock_gate u_local_behind2 (
    .clk(clk),
    .enable(behind1_valid),
    .test_enable(scan_en),
    .gated_clk(clk_behind2)
  );

  // bank input register, edge 4
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      drain_input_valid <= 1'b0;
    end else begin
      input_valid <= update_valid;
      drain_input_valid <= drain_valid;
    end
  end

  // An update and a drain read never arrive together, so one gate serves both addresses.
  always_ff @(posedge clk_input_stage) begin
    input_address <= update_address;
    input_pair <= update_pair;
    input_cosine <= update_cosine;
    input_sine <= update_sine;
    input_lanes <= update_lanes;
    drain_input_address <= drain_address;
  end

  // sram read, edge 5
  // A read of the word written at the same edge is suppressed. Its data would be undefined, and
  // the update takes the word from the second write-behind copy anyway.
  assign read_address = drain_input_valid ? drain_input_address : input_address;
  assign read_enable = (input_valid || drain_input_valid) && !(write_enable && write_address == read_address);

  bank_ram u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_drain <= 1'b0;
    end else begin
      access_valid <= input_valid;
      access_drain <= drain_input_valid;
    end
  end

  always_ff @(posedge clk_read_stage) begin
    access_address <= read_address;
    access_pair <= input_pair;
    access_cosine <= input_cosine;
    access_sine <= input_sine;
    access_lanes <= input_lanes;
  end

  // forwarding compares, one cycle ahead of the accumulate
  // The result register, the word written at the coming edge and the first write-behind copy
  // become the result, first and second write-behind sources of this update one edge later.
  assign match_result = accumulate_valid && accumulate_address == access_address;
  assign match_behind1 = write_enable && write_address == access_address;
  assign match_behind2 = behind1_valid && behind1_address == access_address;

  // read-data register and selects, edge 6
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_valid <= 1'b0;
      accumulate_drain <= 1'b0;
    end else begin
      accumulate_valid <= access_valid;
      accumulate_drain <= access_drain;
    end
  end

  always_ff @(posedge clk_read_data_stage) begin
    accumulate_address <= access_address;
    accumulate_pair <= access_pair;
    accumulate_cosine <= access_cosine;
    accumulate_sine <= access_sine;
    accumulate_lanes <= access_lanes;
    select_result <= match_result;
    select_behind1 <= match_behind1 && !match_result;
    select_behind2 <= match_behind2 && !match_behind1 && !match_result;
    select_stored <= !match_result && !match_behind1 && !match_behind2;
    stored_word <= read_data;
  end

  // saturation, decided one cycle ahead
  // Each source's count is known here as it will stand at the accumulate, so the drop is taken
  // from a register and the loop's adders do not wait on the count. A count of 4094 takes a single
  // photon and drops a pair, and 4095 takes none.
  assign next_near_full = drop || &count_sum[11:1];
  assign next_count_odd = drop ? base_word.count[0] : count_sum[0];
  assign drop_result = next_near_full && (next_count_odd || access_pair);
  assign drop_behind1 = result_valid && result_near_full && (result_word.count[0] || access_pair);
  assign drop_behind2 = behind1_near_full && (behind1_word.count[0] || access_pair);
  assign drop_stored = &read_data[11:1] && (read_data[0] || access_pair);

  always_ff @(posedge clk_read_data_stage) begin
    drop <= match_result ? drop_result
          : match_behind1 ? drop_behind1
          : match_behind2 ? drop_behind2
          : drop_stored;
  end

  // accumulate loop
  assign base_word = ({64{select_result}} & result_word)
                   | ({64{select_behind1}} & behind1_word)
                   | ({64{select_behind2}} & behind2_word)
                   | ({64{select_stored}} & stored_word);

  assign count_sum = base_word.count + {10'd0, accumulate_pair, !accumulate_pair};
  assign cosine_sum = base_word.cosine + {{11{accumulate_cosine[12]}}, accumulate_cosine};
  assign sine_sum = base_word.sine + {{11{accumulate_sine[12]}}, accumulate_sine};

  always_comb begin
    next_word = base_word;
    next_word.zero = 1'b0;
    if (drop) begin
      next_word.saturated = 1'b1;
    end else begin
      next_word.count = count_sum;
      next_word.cosine = cosine_sum;
      next_word.sine = sine_sum;
      next_word.lanes = base_word.lanes | accumulate_lanes;
    end
  end

  // result register, edge 7
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= accumulate_valid;
    end
  end

  always_ff @(posedge clk_result_stage) begin
    result_address <= accumulate_address;
    result_lanes <= accumulate_lanes;
    result_word <= next_word;
    result_near_full <= next_near_full;
  end

  assign written_lanes = {2{result_valid}} & result_lanes;

  // clear sweep
  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      clear_busy <= 1'b1;
      clear_address <= 7'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // sram write, edge 8
  // Drain clears and sweep writes never meet an update here, so one write port serves all three.
  assign write_enable = result_valid || access_drain || clear_busy;
  assign write_address = result_valid ? result_address : (access_drain ? access_address : clear_address);
  assign write_data = {64{result_valid}} & result_word;

  // write-behind copies
  always_ff @(posedge clk) begin
    if (reset) begin
      behind1_valid <= 1'b0;
    end else begin
      behind1_valid <= write_enable;
    end
  end

  always_ff @(posedge clk_behind1) begin
    behind1_address <= write_address;
    behind1_word <= write_data;
    behind1_near_full <= result_valid && result_near_full;
  end

  always_ff @(posedge clk_behind2) begin
    behind2_word <= behind1_word;
  end

  // drain read data
  assign drain_word = {64{accumulate_drain}} & stored_word;
  assign drain_word_valid = accumulate_drain;

  assign busy = input_valid
             || drain_input_valid
             || access_valid
             || access_drain
             || accumulate_valid
             || accumulate_drain
             || result_valid
             || clear_busy;

  // port usage rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      update_during_clear: assert (!(update_valid && clear_busy));
      drain_during_clear: assert (!(drain_valid && clear_busy));
      drain_during_update: assert (!(drain_valid && (update_valid || input_valid || access_valid || accumulate_valid)));
      clear_during_work: assert (!(clear_start && (update_valid || drain_valid || (busy && !clear_busy))));
      drain_read_written_word: assert (!(drain_input_valid && write_enable && write_address == drain_input_address));
    end
  end

endmodule
