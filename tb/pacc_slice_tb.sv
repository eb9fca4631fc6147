`timescale 1ns/100fs

module pacc_slice_tb;
  import pacc_model_pkg::*;
  import gate_watch_pkg::*;

  localparam int RING_LATENCY = 2;
  localparam int DRAIN_SWEEP = 1024;
  localparam int HISTORY = 64;
  localparam int ERROR_LIMIT = 40;
  localparam int TABLE_BINS = 16;
  localparam real MIN_RESET_NS = 60.0;
  localparam real FAB_START_NS = 0.3;
  localparam real FAB_HALF_NS = 0.625;
  localparam real RING_START_NS = 1.7;
  localparam real RING_HALF_NS = 5.0;
  localparam real WATCHDOG_NS = 600_000.0;
  localparam int FAB_PHASE_CYCLES = 3125;
  localparam longint NEVER = 64'sd1 << 60;

  localparam int RULES = 5;
  localparam int RULE_RESET = 0;
  localparam int RULE_PHOTONS = 1;
  localparam int RULE_DRAIN = 2;
  localparam int RULE_IDLE = 3;
  localparam int RULE_FIFO = 4;
  localparam int GATE_CHECKS_FROM = 4;
  localparam int DRAIN_RULE_BEATS = 480;
  localparam int IDLE_HANDSHAKE_EDGES = 16;
  localparam int IDLE_STREAM_CYCLES = 160;
  localparam int IDLE_RING_CYCLES = 200;
  localparam int IDLE_RESET_CYCLES = 1200;
  localparam int GATE_MESSAGES = 3;

  localparam int WINDOW_FALL_EDGE = 12;
  localparam real WINDOW_FALL_PHASE_NS = 0.5;

  // result path
  localparam int RESULT_WORDS = 20;
  localparam int ISSUE_TO_WRITE = 28;
  localparam real RATE_SLACK_NS = 0.001;

  // Beat b held at the output leaves the FIFO full with words b+1 to b+RESULT_WORDS, so this
  // beat keeps the last word (pixels 1022 and 1023) waiting on credit until the release.
  localparam int LAST_PAIR_BEAT = BEATS - RESULT_WORDS - 2;

  // A held beat stops the drain within RESULT_WORDS pairs, and its last pixel reaches the FIFO
  // ISSUE_TO_WRITE cycles later, well inside this many clk_fab cycles at either clk_core period.
  localparam int STALL_SETTLE_CYCLES = 64;

  // From a read of the full FIFO to the beat of the word that refills it takes about 27 clk_fab
  // cycles, and a reset pin takes two more to be seen.
  localparam int CROSSING_OFFSETS = 32;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h03;
  localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h04;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h05;

  localparam logic [1:0] COMMAND_ENUMERATE = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_NOP = 2'd3;

  typedef enum int {
    LANE_CLOSED,
    LANE_SYNC,
    LANE_ACCUMULATE,
    LANE_WAIT_SYNC,
    LANE_WAIT_FRAME
  } lane_state_t;

  typedef enum int {
    TREADY_ALWAYS,
    TREADY_RANDOM,
    TREADY_HOLD,
    TREADY_BURST
  } tready_mode_t;

  typedef struct {
    bit         idle;
    int         cycles;
    bit         eof;
    logic [9:0] pixel;
    logic [7:0] microtime;
    int         mark;
  } lane_item_t;

  typedef struct {
    real end_ns;
    bit  alone;
  } frame_record_t;

  typedef struct {
    int         length;
    logic [7:0] bytes [8];
    longint     first_edge;
  } ring_packet_t;

  typedef enum int {
    RING_PACKET,
    RING_WRITE,
    RING_READ,
    RING_ENUMERATE,
    RING_RAW
  } ring_operation_t;

  // ports

  logic        clk_core;
  logic        clk_fab;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_fab_n;
  logic        rst_ring_n;
  logic        photon_valid [2];
  logic [9:0]  photon_pixel [2];
  logic [7:0]  photon_microtime [2];
  logic        photon_eof [2];
  wire         photon0_ready;
  wire         photon1_ready;
  wire         axis_tvalid;
  wire  [63:0] axis_tdata;
  wire         axis_tlast;
  logic        axis_tready;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        scan_en;
  wire  [9:0]  scan_out;

  pacc_slice dut (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_fab_n         (rst_fab_n),
    .rst_ring_n        (rst_ring_n),
    .photon0_valid     (photon_valid[0]),
    .photon0_pixel     (photon_pixel[0]),
    .photon0_microtime (photon_microtime[0]),
    .photon0_eof       (photon_eof[0]),
    .photon0_ready     (photon0_ready),
    .photon1_valid     (photon_valid[1]),
    .photon1_pixel     (photon_pixel[1]),
    .photon1_microtime (photon_microtime[1]),
    .photon1_eof       (photon_eof[1]),
    .photon1_ready     (photon1_ready),
    .axis_tvalid       (axis_tvalid),
    .axis_tdata        (axis_tdata),
    .axis_tlast        (axis_tlast),
    .axis_tready       (axis_tready),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (10'd0),
    .scan_out          (scan_out)
  );

  // bench state

  pacc_model model;
  string test_name;
  int seed;
  int errors;
  bit checks_armed;
  bit inputs_random;
  int regions;
  int table_bins;
  real core_half_ns = 0.4444;

  longint core_cycle;
  longint fab_cycle;
  longint ring_cycle;

  // reset as each domain sees it after its latest edge (two-flop synchronizers)
  logic [1:0] core_sync_core;
  logic [1:0] fab_sync_core;
  logic [1:0] fab_sync_fab;
  logic [1:0] core_sync_fab;
  logic [1:0] ring_sync_ring;
  logic [1:0] core_sync_ring;
  bit core_reset_core;
  bit fab_reset_core;
  bit fab_reset_core_before;
  bit fab_reset_fab;
  bit fab_reset_fab_before;
  bit core_reset_fab;
  bit ring_reset_ring;
  bit core_reset_ring;

  // lanes
  lane_item_t lane_queue [2][$];
  lane_item_t lane_item [2];
  bit lane_offering [2];
  int lane_idle_left [2];
  lane_state_t lane_state [2];
  logic [1:0] lane_tag [2];
  longint lane_last_transfer [2];
  bit lane_enable;
  bit enable_pending;
  bit disable_pending;
  longint lanes_held_until;
  longint ready_check_from;
  bit expect_ready_after_fab;
  bit expect_ready_high;
  int next_tag;
  longint frames_ended;
  longint last_frame_end_edge;
  real last_frame_end_ns;
  longint photons_taken;
  int label_pixels [$];
  bit frame_may_drop;
  bit avoid_bin_zero;
  real avoid_from_ns;
  bit commit_undecided;
  bit frame_deferred;
  bit deferred_mismatch;
  logic [3:0] label_values [$];

  // throughput window
  bit window_open;
  longint window_start_edge;
  longint window_end_edge;
  longint window_photons;
  real window_start_ns;
  real window_end_ns;

  // drain figure, from the later closing marker to both lanes ready again
  longint drain_from_edge;
  longint drain_cycles_longest;
  int drains_measured;

  // status counters the slice should report
  int status_completed;
  int status_lost;
  int status_mismatches;

  // result stream
  logic [63:0] expected_beats [$];
  logic [63:0] frame_beats [$];
  int beat_index;
  bit head_offered;
  bit core_cut;
  bit cut_ended;
  int cut_late_beats;
  bit cut_seen;
  longint frames_received;
  longint beats_received;
  int beat_errors;
  tready_mode_t tready_mode;
  int tready_percent;
  int burst_on;
  int burst_off;
  int burst_count;
  int stall_at_beat;
  bit stalled_at_target;
  bit prev_tvalid;
  bit prev_tready;
  bit prev_tlast;
  logic [63:0] prev_tdata;
  bit stall_settled;

  // drain rate, from the beat times of packets streamed with axis_tready high
  frame_record_t stream_frames [$];
  real beat_ns [BEATS];
  real tready_low_ns;
  int rate_packets;
  real rate_spread_widest;

  // ring
  bit ring_hist_valid [HISTORY];
  bit ring_hist_live [HISTORY];
  bit ring_hist_reset [HISTORY];
  bit ring_hist_core_reset [HISTORY];
  bit ring_live;
  logic [7:0] ring_rx_bytes [8];
  int ring_rx_length;
  longint ring_rx_first;
  ring_packet_t ring_returned [$];
  bit node_enumerated;
  logic [3:0] my_slice;
  bit table_lane;
  logic [7:0] table_bin;
  bit commit_pending;
  bit commit_armed;
  real commit_end_ns;
  bit hook_armed;
  ring_operation_t ring_operation;
  logic [1:0] ring_command;
  bit ring_broadcast;
  logic [7:0] ring_address;
  logic [31:0] ring_data;
  bit ring_immediate;
  bit ring_check;
  logic [7:0] ring_bytes [8];
  int ring_length;
  bit ring_returned_whole;
  bit ring_accepted;
  logic [31:0] ring_value;
  int ring_requests;
  int ring_served;
  real hook_delay_ns;
  bit hook_core;
  bit hook_fab;
  bit hook_ring;
  longint packets_sent;

  // gate rules, kept across the tests of one run
  bit gates_decided;
  bit gates_watched;
  longint rule_edges [RULES][GATES];
  longint rule_misses [RULES][GATES];
  int rule_messages [RULES][GATES];
  longint gate_samples_seen [GATES];
  real core_edge_ns;
  real core_reset_seen_ns;
  longint core_pin_fall_edge;
  longint core_pin_rise_edge;
  real reset_pin_moved_ns;
  longint last_handshake_edge;
  real last_beat_ns;
  real last_packet_end_ns;
  int ring_run;
  longint input_need [8];
  longint banks_need [8];
  bit drain_window_open;
  real drain_window_from_ns;
  real drain_window_to_ns;
  longint drain_window_edges [GATES];
  longint drain_window_misses [GATES];
  real drain_window_miss_ns [GATES];
  bit fifo_window_open;
  longint fifo_window_reopen_edge;
  longint fifo_window_from_edge;
  real fifo_window_since_ns;
  real fifo_window_to_ns;
  longint fifo_window_frame;

  // reset window cases
  bit window_pulse_done;
  int window_bins [$];

  function automatic void init_gate_rules();
    clear_gates();
    gates_decided = 1'b0;
    gates_watched = 1'b0;
    for (int gate = 0; gate < GATES; gate++) begin
      for (int rule = 0; rule < RULES; rule++) begin
        rule_edges[rule][gate] = 0;
        rule_misses[rule][gate] = 0;
        rule_messages[rule][gate] = 0;
      end
      gate_samples_seen[gate] = 0;
      drain_window_edges[gate] = 0;
      drain_window_misses[gate] = 0;
      drain_window_miss_ns[gate] = 0.0;
    end
    core_edge_ns = 0.0;
    core_reset_seen_ns = 0.0;
    core_pin_fall_edge = 0;
    core_pin_rise_edge = -1;
    reset_pin_moved_ns = 0.0;
    last_handshake_edge = -NEVER;
    last_beat_ns = -100000.0;
    last_packet_end_ns = -100000.0;
    ring_run = 0;
    for (int index = 0; index < 8; index++) begin
      input_need[index] = -1;
      banks_need[index] = -1;
    end
    drain_window_open = 1'b0;
    drain_window_from_ns = 0.0;
    drain_window_to_ns = -1.0;
    fifo_window_open = 1'b0;
    fifo_window_reopen_edge = 0;
    fifo_window_from_edge = 0;
    fifo_window_since_ns = 0.0;
    fifo_window_to_ns = -1.0;
    fifo_window_frame = 0;
    window_pulse_done = 1'b0;
    window_bins.delete();
  endfunction

  function automatic void init_state();
    errors = 0;
    checks_armed = 1'b0;
    inputs_random = 1'b0;
    regions = 8;
    table_bins = TABLE_BINS;
    core_cycle = 0;
    fab_cycle = 0;
    ring_cycle = 0;
    core_sync_core = 2'b00;
    fab_sync_core = 2'b00;
    fab_sync_fab = 2'b00;
    core_sync_fab = 2'b00;
    ring_sync_ring = 2'b00;
    core_sync_ring = 2'b00;
    core_reset_core = 1'b1;
    fab_reset_core = 1'b1;
    fab_reset_core_before = 1'b1;
    fab_reset_fab = 1'b1;
    fab_reset_fab_before = 1'b1;
    core_reset_fab = 1'b1;
    ring_reset_ring = 1'b1;
    core_reset_ring = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane].delete();
      lane_offering[lane] = 1'b0;
      lane_idle_left[lane] = 0;
      lane_state[lane] = LANE_CLOSED;
      lane_tag[lane] = 2'd0;
      lane_last_transfer[lane] = 0;
      photon_valid[lane] = 1'b0;
      photon_pixel[lane] = 10'd0;
      photon_microtime[lane] = 8'd0;
      photon_eof[lane] = 1'b0;
    end
    lane_enable = 1'b0;
    enable_pending = 1'b0;
    disable_pending = 1'b0;
    lanes_held_until = 0;
    ready_check_from = NEVER;
    expect_ready_after_fab = 1'b0;
    expect_ready_high = 1'b0;
    next_tag = 0;
    frames_ended = 0;
    last_frame_end_edge = -100000;
    last_frame_end_ns = -100000.0;
    photons_taken = 0;
    label_pixels.delete();
    label_values.delete();
    frame_may_drop = 1'b0;
    avoid_bin_zero = 1'b0;
    avoid_from_ns = 0.0;
    commit_undecided = 1'b0;
    frame_deferred = 1'b0;
    deferred_mismatch = 1'b0;
    window_open = 1'b0;
    window_start_edge = 0;
    window_end_edge = 0;
    window_photons = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    drain_from_edge = -1;
    drain_cycles_longest = 0;
    drains_measured = 0;
    status_completed = 0;
    status_lost = 0;
    status_mismatches = 0;
    expected_beats.delete();
    frame_beats.delete();
    beat_index = 0;
    head_offered = 1'b0;
    core_cut = 1'b0;
    cut_ended = 1'b0;
    cut_late_beats = 0;
    cut_seen = 1'b0;
    frames_received = 0;
    beats_received = 0;
    beat_errors = 0;
    tready_mode = TREADY_ALWAYS;
    tready_percent = 100;
    burst_on = 1;
    burst_off = 0;
    burst_count = 0;
    stall_at_beat = -1;
    stalled_at_target = 1'b0;
    prev_tvalid = 1'b0;
    prev_tready = 1'b0;
    prev_tlast = 1'b0;
    prev_tdata = '0;
    stall_settled = 1'b0;
    stream_frames.delete();
    tready_low_ns = $realtime;
    rate_packets = 0;
    rate_spread_widest = 0.0;
    axis_tready = 1'b0;
    for (int index = 0; index < HISTORY; index++) begin
      ring_hist_valid[index] = 1'b0;
      ring_hist_live[index] = 1'b0;
      ring_hist_reset[index] = 1'b1;
      ring_hist_core_reset[index] = 1'b1;
    end
    ring_live = 1'b0;
    ring_rx_length = 0;
    ring_rx_first = 0;
    ring_returned.delete();
    node_enumerated = 1'b0;
    my_slice = 4'd0;
    table_lane = 1'b0;
    table_bin = 8'd0;
    commit_pending = 1'b0;
    commit_armed = 1'b0;
    commit_end_ns = -100000.0;
    hook_armed = 1'b0;
    hook_delay_ns = 0.0;
    hook_core = 1'b0;
    hook_fab = 1'b0;
    hook_ring = 1'b0;
    packets_sent = 0;
    ring_requests = 0;
    ring_served = 0;
    ring_operation = RING_PACKET;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0.3f ns ERROR %s", $realtime, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("%0.3f ns too many errors, run stopped", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // a wait that times out leaves nothing further to judge, so the run ends there
  function automatic void fatal(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic lane_ready(int lane);
    return lane == 0 ? photon0_ready : photon1_ready;
  endfunction

  function automatic longint max_edge(longint left, longint right);
    return left > right ? left : right;
  endfunction

  // census probe of the local gates' test enables

  initial begin
    scan_en = 1'b0;
    scan_en_level = 1'b0;
    #(SCAN_PROBE_FROM_NS);
    scan_en = 1'b1;
    #(SCAN_PROBE_TO_NS - SCAN_PROBE_FROM_NS);
    scan_en = 1'b0;
  end

  // clocks

  initial begin
    real period_ns;
    period_ns = 0.8888;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    clk_core = 1'b0;
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_START_NS);
    forever #(FAB_HALF_NS) clk_fab = ~clk_fab;
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_START_NS);
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  // Reset pins move only where no clock has a rising edge within 0.5 ps, so the
  // bench's view of each synchronizer matches the slice's own.
  function automatic bit near_posedge(real offset, real half);
    real phase;
    real period;
    real remainder;
    phase = $realtime - offset - half;
    period = 2.0 * half;
    if (phase < -0.01) begin
      return 1'b0;
    end
    remainder = phase - period * $floor(phase / period);
    return remainder < 0.005 || period - remainder < 0.005;
  endfunction

  task automatic settle();
    while (near_posedge(0.0, core_half_ns) || near_posedge(FAB_START_NS, FAB_HALF_NS)
           || near_posedge(RING_START_NS, RING_HALF_NS)) begin
      #0.01;
    end
  endtask

  task automatic set_resets(bit core, bit fab, bit ring, bit level);
    settle();
    if (core) begin
      rst_core_n = level;
    end
    if (fab) begin
      rst_fab_n = level;
    end
    if (ring) begin
      rst_ring_n = level;
    end
  endtask

  task automatic pulse_resets(bit core, bit fab, bit ring, real length_ns);
    set_resets(core, fab, ring, 1'b0);
    #(length_ns);
    set_resets(core, fab, ring, 1'b1);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(negedge clk_fab);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // domain views of the resets

  always @(posedge clk_core) begin
    core_cycle++;
    core_sync_core = {core_sync_core[0], rst_core_n};
    fab_sync_core = {fab_sync_core[0], rst_fab_n};
    if (!core_reset_core && !core_sync_core[1]) begin
      core_reset_seen_ns = $realtime;
    end
    core_reset_core = !core_sync_core[1];
    core_edge_ns = $realtime;
    fab_reset_core_before = fab_reset_core;
    fab_reset_core = !fab_sync_core[1];
  end

  always @(posedge clk_fab) begin
    fab_cycle++;
    fab_sync_fab = {fab_sync_fab[0], rst_fab_n};
    core_sync_fab = {core_sync_fab[0], rst_core_n};
    fab_reset_fab_before = fab_reset_fab;
    fab_reset_fab = !fab_sync_fab[1];
    core_reset_fab = !core_sync_fab[1];
  end

  always @(posedge clk_ring) begin
    int slot;
    bit was_reset;
    ring_cycle++;
    slot = int'(ring_cycle % HISTORY);
    was_reset = ring_reset_ring;
    ring_hist_valid[slot] = ring_in_valid === 1'b1;
    ring_hist_live[slot] = !was_reset && ring_live;
    if (was_reset) begin
      ring_live = 1'b0;
    end else if (ring_in_valid !== 1'b1) begin
      ring_live = 1'b1;
    end
    ring_sync_ring = {ring_sync_ring[0], rst_ring_n};
    core_sync_ring = {core_sync_ring[0], rst_core_n};
    ring_reset_ring = !ring_sync_ring[1];
    core_reset_ring = !core_sync_ring[1];
    ring_hist_reset[slot] = ring_reset_ring;
    ring_hist_core_reset[slot] = core_reset_ring;
  end

  // reset events

  always @(negedge rst_core_n) begin
    if (checks_armed) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_state[lane] = LANE_CLOSED;
      end
      lane_enable = 1'b0;
      enable_pending = 1'b0;
      disable_pending = 1'b0;
      lanes_held_until = 0;
      ready_check_from = NEVER;
      status_completed = 0;
      status_lost = 0;
      status_mismatches = 0;
      if (model != null) begin
        model.reset_core();
      end
      core_cut = 1'b1;
      cut_ended = 1'b0;
      cut_late_beats = 0;
      cut_seen = 1'b0;
    end
  end

  always @(posedge rst_core_n) begin
    if (checks_armed) begin
      ready_check_from = max_edge(ready_check_from == NEVER ? 0 : ready_check_from,
                                  core_cycle + 200);
    end
  end

  always @(negedge rst_fab_n) begin
    if (checks_armed) begin
      ready_check_from = NEVER;
    end
  end

  always @(posedge rst_fab_n) begin
    if (checks_armed) begin
      ready_check_from = max_edge(ready_check_from == NEVER ? 0 : ready_check_from,
                                  core_cycle + 1400);
    end
  end

  always @(negedge rst_ring_n) begin
    if (checks_armed) begin
      node_enumerated = 1'b0;
      table_lane = 1'b0;
      table_bin = 8'd0;
      commit_pending = 1'b0;
      commit_armed = 1'b0;
      if (model != null) begin
        model.reset_ring();
      end
    end
  end

  // gate rules, judged at the falling edge after each clk_core edge

  always @(posedge rst_core_n or negedge rst_core_n or posedge rst_fab_n or negedge rst_fab_n
           or posedge rst_ring_n or negedge rst_ring_n) begin
    reset_pin_moved_ns = $realtime;
  end

  always @(negedge rst_core_n) begin
    core_pin_fall_edge = core_cycle;
    core_pin_rise_edge = -1;
    drain_window_open = 1'b0;
    fifo_window_open = 1'b0;
  end

  always @(posedge rst_core_n) begin
    core_pin_rise_edge = core_cycle;
  end

  // the end of a packet is the edge after ring_in_valid is first sampled low behind 6 bytes
  always @(posedge clk_ring) begin
    if (ring_in_valid === 1'b1) begin
      ring_run++;
    end else begin
      if (ring_run == 6) begin
        last_packet_end_ns = $realtime + 2.0 * RING_HALF_NS;
      end
      ring_run = 0;
    end
  end

  function automatic string rule_name(int rule);
    case (rule)
      RULE_RESET: return "reset";
      RULE_PHOTONS: return "photons";
      RULE_DRAIN: return "drain";
      RULE_IDLE: return "idle";
      default: return "fifo";
    endcase
  endfunction

  function automatic bit rule_applies(int rule, int gate);
    if (rule == RULE_PHOTONS) begin
      return gate == GATE_INPUT || gate == GATE_BANKS;
    end
    if (rule == RULE_DRAIN) begin
      return gate == GATE_DRAIN || gate == GATE_CLASSIFIER;
    end
    if (rule == RULE_FIFO) begin
      return gate == GATE_CLASSIFIER;
    end
    return 1'b1;
  endfunction

  function automatic string gate_pins(int gate);
    return $sformatf("ENA %b SE %b", gate_enable[gate], gate_test_enable[gate]);
  endfunction

  function automatic void gate_miss(int rule, int gate, string what, longint edges = 1);
    rule_misses[rule][gate] += edges;
    rule_messages[rule][gate]++;
    if (rule_messages[rule][gate] <= GATE_MESSAGES) begin
      fail($sformatf("gate %s breaks the %s rule: %s", gate_name(gate), rule_name(rule), what));
    end
  endfunction

  // local and port gates below the regional ones
  function automatic void census_report();
    string line;
    line = "clock gate census:";
    for (int gate = 0; gate < GATES; gate++) begin
      line = {line, $sformatf(" %s %0d regional %0d local", gate_name(gate), gate_instances[gate],
                              local_instances[gate])};
    end
    $display("%s, %0d in no region", line, stray_instances);
    for (int gate = 0; gate < GATES; gate++) begin
      if (local_instances[gate] > 0) begin
        $display("clock gate census: a local gate of region %s is %s", gate_name(gate),
                 local_path[gate]);
      end
    end
    test_enable_report();
  endfunction

  function automatic void test_enable_report();
    if (test_enable_faults > 0) begin
      fail($sformatf("%0d local clock gate checks found a test enable that is not scan_en, such as %s",
                     test_enable_faults, test_enable_path));
      test_enable_faults = 0;
    end
  endfunction

  function automatic void gates_decide();
    int reporting;
    int locals;
    gates_decided = 1'b1;
    reporting = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_instances[gate] > 0) begin
        reporting++;
      end
      if (gate_instances[gate] > 1) begin
        fail($sformatf("%0d clock gate instances found for gate %s", gate_instances[gate],
                       gate_name(gate)));
      end
      gate_samples_seen[gate] = gate_samples[gate] - 1;
    end
    if (stray_instances > 0) begin
      fail($sformatf("%0d clock gate instances in no region, such as %s", stray_instances,
                     stray_path));
    end
    locals = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      locals += local_instances[gate];
    end
    if (reporting > 0 || stray_instances > 0 || locals > 0) begin
      census_report();
    end
    if (reporting == 0 && stray_instances == 0 && locals == 0) begin
      $display("gate rules not checked: no clock gate instance reports, since the netlist has none or no checker is bound to it");
      return;
    end
    if (reporting < GATES) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_instances[gate] == 0) begin
          fail($sformatf("no clock gate instance reports for gate %s", gate_name(gate)));
        end
      end
      return;
    end
    gates_watched = 1'b1;
  endfunction

  function automatic bit core_reset_rule(longint edge_number);
    return edge_number >= core_pin_fall_edge + 4
           && (core_pin_rise_edge < 0 || edge_number <= core_pin_rise_edge + 3);
  endfunction

  function automatic bit slice_idle(longint edge_number);
    real period;
    period = 2.0 * core_half_ns;
    if (edge_number - last_handshake_edge < IDLE_HANDSHAKE_EDGES) begin
      return 1'b0;
    end
    if (expected_beats.size() != 0 || beat_index != 0 || frame_deferred) begin
      return 1'b0;
    end
    if (core_edge_ns - last_beat_ns < IDLE_STREAM_CYCLES * period - 0.001) begin
      return 1'b0;
    end
    if (core_edge_ns - last_packet_end_ns < IDLE_RING_CYCLES * period - 0.001) begin
      return 1'b0;
    end
    if (rst_core_n !== 1'b1 || rst_fab_n !== 1'b1 || rst_ring_n !== 1'b1) begin
      return 1'b0;
    end
    return core_edge_ns - reset_pin_moved_ns >= IDLE_RESET_CYCLES * period - 0.001;
  endfunction

  function automatic void gate_rules();
    longint edge_number;
    bit open [GATES];
    bit closed [GATES];
    bit idle;
    edge_number = core_cycle;
    if (edge_number < GATE_CHECKS_FROM) begin
      return;
    end
    if (!gates_decided) begin
      gates_decide();
    end
    if (!gates_watched) begin
      return;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_samples[gate] != gate_samples_seen[gate] + 1) begin
        fail($sformatf("gate %s: %0d ICG clock edges for one clk_core edge", gate_name(gate),
                       gate_samples[gate] - gate_samples_seen[gate]));
      end
      gate_samples_seen[gate] = gate_samples[gate];
      open[gate] = gate_enable[gate] === 1'b1 || gate_test_enable[gate] === 1'b1;
      closed[gate] = gate_enable[gate] === 1'b0 && gate_test_enable[gate] === 1'b0;
    end

    // reset
    if (core_reset_rule(edge_number)) begin
      for (int gate = 0; gate < GATES; gate++) begin
        rule_edges[RULE_RESET][gate]++;
        if (!open[gate]) begin
          gate_miss(RULE_RESET, gate, $sformatf(
                    "edge %0d at %0.3f ns, %0d edges after rst_core_n fell, does not pass (%s)",
                    edge_number, core_edge_ns, edge_number - core_pin_fall_edge, gate_pins(gate)));
        end
      end
    end

    // photons
    if (input_need[int'(edge_number % 8)] == edge_number) begin
      rule_edges[RULE_PHOTONS][GATE_INPUT]++;
      if (!open[GATE_INPUT]) begin
        gate_miss(RULE_PHOTONS, GATE_INPUT, $sformatf(
                  "edge %0d at %0.3f ns, after a photon handshake at edge %0d, does not pass (%s)",
                  edge_number, core_edge_ns, edge_number - 1, gate_pins(GATE_INPUT)));
      end
    end
    if (banks_need[int'(edge_number % 8)] == edge_number) begin
      rule_edges[RULE_PHOTONS][GATE_BANKS]++;
      if (!open[GATE_BANKS]) begin
        gate_miss(RULE_PHOTONS, GATE_BANKS, $sformatf(
                  "edge %0d at %0.3f ns, after an accumulated photon's handshake at edge %0d, does not pass (%s)",
                  edge_number, core_edge_ns, edge_number - 2, gate_pins(GATE_BANKS)));
      end
    end

    // drain, judged once the frame has left whole
    if (drain_window_open && core_edge_ns >= drain_window_from_ns
        && (drain_window_to_ns < 0.0 || core_edge_ns <= drain_window_to_ns)) begin
      for (int gate = GATE_DRAIN; gate <= GATE_CLASSIFIER; gate++) begin
        drain_window_edges[gate]++;
        if (!open[gate]) begin
          if (drain_window_misses[gate] == 0) begin
            drain_window_miss_ns[gate] = core_edge_ns;
          end
          drain_window_misses[gate]++;
        end
      end
    end

    // fifo, from the last word's write to the handshake of the beat ahead of it
    if (fifo_window_open) begin
      if (reset_pin_moved_ns >= fifo_window_since_ns
          || (fifo_window_to_ns >= 0.0 && core_edge_ns > fifo_window_to_ns)) begin
        fifo_window_open = 1'b0;
      end else if (edge_number >= fifo_window_from_edge) begin
        rule_edges[RULE_FIFO][GATE_CLASSIFIER]++;
        if (!open[GATE_CLASSIFIER]) begin
          gate_miss(RULE_FIFO, GATE_CLASSIFIER, $sformatf(
                    "edge %0d at %0.3f ns, %0d edges after the lanes reopened at the end of the sweep of frame %0d, with its last word in the result FIFO behind beat %0d, does not pass (%s)",
                    edge_number, core_edge_ns, edge_number - fifo_window_reopen_edge,
                    fifo_window_frame, BEATS - 2, gate_pins(GATE_CLASSIFIER)));
        end
      end
    end

    // idle
    idle = slice_idle(edge_number);
    if (idle) begin
      for (int gate = 0; gate < GATES; gate++) begin
        rule_edges[RULE_IDLE][gate]++;
        if (!closed[gate]) begin
          gate_miss(RULE_IDLE, gate, $sformatf(
                    "edge %0d at %0.3f ns passes with the slice idle (%s, last handshake edge %0d, ring packet end %0.1f ns, stream beat %0.1f ns)",
                    edge_number, core_edge_ns, gate_pins(gate), last_handshake_edge,
                    last_packet_end_ns, last_beat_ns));
        end
      end
    end
  endfunction

  function automatic void note_handshakes();
    longint cycle_edge;
    cycle_edge = core_cycle + 1;
    for (int lane = 0; lane < 2; lane++) begin
      if (photon_valid[lane] === 1'b1 && lane_ready(lane) === 1'b1) begin
        last_handshake_edge = cycle_edge;
        input_need[int'((cycle_edge + 1) % 8)] = cycle_edge + 1;
      end
    end
  endfunction

  function automatic void drain_window_beat(int index);
    if (index == 0) begin
      drain_window_open = 1'b1;
      drain_window_from_ns = $realtime + FAB_HALF_NS;
      drain_window_to_ns = -1.0;
      for (int gate = 0; gate < GATES; gate++) begin
        drain_window_edges[gate] = 0;
        drain_window_misses[gate] = 0;
      end
    end
    if (index == DRAIN_RULE_BEATS - 1 && drain_window_open) begin
      drain_window_to_ns = $realtime + FAB_HALF_NS;
    end
    if (index == BEATS - 2 && fifo_window_open) begin
      fifo_window_to_ns = $realtime + FAB_HALF_NS;
    end
  endfunction

  // Pixel 1023 was issued by the reopen edge, so its word is written 28 edges later and the
  // classifier enable sees it from the edge after that. Only a frame that the stream holds
  // alone, with no reset pin moved since its closing marker, gets a window.
  function automatic void fifo_window_reopen(longint reopen_edge);
    if (core_cut || frame_deferred || frame_may_drop || expected_beats.size() + beat_index != BEATS
        || beat_index > BEATS - 2 || reset_pin_moved_ns >= last_frame_end_ns
        || rst_core_n !== 1'b1 || rst_fab_n !== 1'b1 || rst_ring_n !== 1'b1) begin
      return;
    end
    fifo_window_open = 1'b1;
    fifo_window_reopen_edge = reopen_edge;
    fifo_window_from_edge = reopen_edge + ISSUE_TO_WRITE + 2;
    fifo_window_since_ns = last_frame_end_ns;
    fifo_window_to_ns = -1.0;
    fifo_window_frame = frames_received;
  endfunction

  function automatic void drain_window_whole();
    if (!drain_window_open) begin
      return;
    end
    drain_window_open = 1'b0;
    for (int gate = GATE_DRAIN; gate <= GATE_CLASSIFIER; gate++) begin
      rule_edges[RULE_DRAIN][gate] += drain_window_edges[gate];
      if (drain_window_misses[gate] > 0) begin
        gate_miss(RULE_DRAIN, gate, $sformatf(
                  "%0d of the %0d edges from beat 0 (%0.3f ns) to beat %0d (%0.3f ns) of frame %0d do not pass, the first at %0.3f ns",
                  drain_window_misses[gate], drain_window_edges[gate], drain_window_from_ns,
                  DRAIN_RULE_BEATS - 1, drain_window_to_ns, frames_received,
                  drain_window_miss_ns[gate]), drain_window_misses[gate]);
      end
    end
  endfunction

  function automatic void gate_report();
    string line;
    longint misses;
    test_enable_report();
    if (!gates_watched) begin
      return;
    end
    misses = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      line = $sformatf("gate %s, clk_core edges checked:", gate_name(gate));
      for (int rule = 0; rule < RULES; rule++) begin
        if (rule_applies(rule, gate)) begin
          line = {line, $sformatf(" %s %0d", rule_name(rule), rule_edges[rule][gate])};
        end else begin
          line = {line, $sformatf(" %s -", rule_name(rule))};
        end
        if (rule_misses[rule][gate] > 0) begin
          line = {line, $sformatf(" (%0d broken)", rule_misses[rule][gate])};
          misses += rule_misses[rule][gate];
        end
      end
      $display("%s", line);
    end
    if (misses > 0) begin
      fail($sformatf("%0d clk_core edges broke the gate rules", misses));
    end
  endfunction

  // each run's rules must have been put to work
  function automatic void gate_minimums(longint reset_edges, longint photon_edges,
                                        longint drain_edges, longint idle_edges,
                                        longint fifo_edges);
    longint minimum;
    if (!gates_watched) begin
      return;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      for (int rule = 0; rule < RULES; rule++) begin
        minimum = rule == RULE_RESET ? reset_edges : rule == RULE_PHOTONS ? photon_edges
                : rule == RULE_DRAIN ? drain_edges : rule == RULE_IDLE ? idle_edges : fifo_edges;
        if (rule_applies(rule, gate) && rule_edges[rule][gate] < minimum) begin
          fail($sformatf("gate %s: the %s rule checked %0d edges, fewer than %0d", gate_name(gate),
                         rule_name(rule), rule_edges[rule][gate], minimum));
        end
      end
    end
  endfunction

  // photon lanes, driven and sampled at the falling edge of clk_core

  always @(negedge clk_core) begin
    gate_rules();
    lane_checks();
    for (int lane = 0; lane < 2; lane++) begin
      lane_drive(lane);
    end
    note_handshakes();
    drain_measure();
  end

  // A ready seen here was launched at the last edge, so the first edge that can take a beat
  // is the next one.
  function automatic void drain_measure();
    longint cycles;
    if (drain_from_edge < 0 || core_cycle < drain_from_edge || lane_ready(0) !== 1'b1
        || lane_ready(1) !== 1'b1) begin
      return;
    end
    cycles = core_cycle + 1 - drain_from_edge;
    if (cycles > drain_cycles_longest) begin
      drain_cycles_longest = cycles;
    end
    drains_measured++;
    drain_from_edge = -1;
    fifo_window_reopen(core_cycle);
  endfunction

  function automatic void lane_checks();
    logic ready;
    if (!checks_armed) begin
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      ready = lane_ready(lane);
      if ($isunknown(ready)) begin
        fail($sformatf("photon%0d_ready is unknown", lane));
        continue;
      end
      if (core_reset_core && ready) begin
        fail($sformatf("photon%0d_ready high while the core is in reset", lane));
      end
      if (fab_reset_core && ready) begin
        fail($sformatf("photon%0d_ready high while the core sees the result stream reset", lane));
      end
      if (lane_state[lane] == LANE_CLOSED && !enable_pending && ready
          && !(rst_core_n === 1'b0 && !core_reset_core)) begin
        fail($sformatf("photon%0d_ready high while the lane is closed", lane));
      end
      if (window_open && !ready) begin
        fail($sformatf("photon%0d_ready low inside the throughput window", lane));
      end
      if (expect_ready_high && !ready) begin
        fail($sformatf("photon%0d_ready low where nothing should hold the lane", lane));
      end
      if (expect_ready_after_fab && fab_reset_core_before && !fab_reset_core && !ready
          && (lane_state[lane] == LANE_ACCUMULATE || lane_state[lane] == LANE_SYNC)) begin
        fail($sformatf("photon%0d_ready low in the first cycle after the result stream reset", lane));
      end
      if ((lane_state[lane] == LANE_ACCUMULATE || lane_state[lane] == LANE_SYNC) && !ready
          && !enable_pending && !disable_pending && core_cycle >= ready_check_from
          && core_cycle >= lanes_held_until + 64 && core_cycle - lane_last_transfer[lane] >= 16
          && expected_beats.size() == 0 && beat_index == 0 && !core_reset_core && !fab_reset_core
          && rst_core_n === 1'b1 && rst_fab_n === 1'b1) begin
        fail($sformatf("photon%0d_ready low in state %s with nothing ahead of the lane", lane,
                       lane_state[lane].name()));
      end
    end
  endfunction

  function automatic void lane_drive(int lane);
    lane_item_t item;
    if (inputs_random) begin
      lane_offering[lane] = 1'b0;
      lane_idle_left[lane] = 0;
      photon_valid[lane] = 1'($urandom);
      photon_eof[lane] = 1'($urandom);
      photon_pixel[lane] = 10'($urandom);
      photon_microtime[lane] = 8'($urandom);
      return;
    end
    if (!lane_offering[lane]) begin
      if (lane_idle_left[lane] > 0) begin
        lane_idle_left[lane]--;
      end else if (lane_queue[lane].size() > 0) begin
        item = lane_queue[lane].pop_front();
        if (item.idle) begin
          lane_idle_left[lane] = item.cycles - 1;
        end else begin
          // either table word is allowed near a table write, so bin 0 stays out of that window
          if (avoid_bin_zero && !item.eof && item.microtime == 8'd0 && $realtime >= avoid_from_ns) begin
            item.microtime = 8'd1;
          end
          lane_item[lane] = item;
          lane_offering[lane] = 1'b1;
        end
      end
    end
    photon_valid[lane] = lane_offering[lane];
    if (lane_offering[lane]) begin
      photon_eof[lane] = lane_item[lane].eof;
      photon_pixel[lane] = lane_item[lane].eof ? {8'($urandom), lane_item[lane].pixel[1:0]}
                                               : lane_item[lane].pixel;
      photon_microtime[lane] = lane_item[lane].eof ? 8'($urandom) : lane_item[lane].microtime;
    end else begin
      photon_eof[lane] = 1'($urandom);
      photon_pixel[lane] = 10'($urandom);
      photon_microtime[lane] = 8'($urandom);
    end
    if (lane_offering[lane] && lane_ready(lane) === 1'b1) begin
      lane_transfer(lane, lane_item[lane], core_cycle + 1);
      lane_offering[lane] = 1'b0;
    end
  endfunction

  // which accepted photons belong to which frame

  function automatic void lane_transfer(int lane, lane_item_t item, longint cycle_edge);
    if (!checks_armed || rst_core_n !== 1'b1 || core_reset_core) begin
      return;
    end
    lane_last_transfer[lane] = cycle_edge;
    if (!item.eof) begin
      photons_taken++;
      if (window_open) begin
        window_photons++;
      end
    end
    if (lane == 0 && item.mark == 1) begin
      window_open = 1'b1;
      window_photons = 1;
      window_start_edge = cycle_edge;
      window_start_ns = $realtime + core_half_ns;
    end
    if (lane == 0 && item.mark == 2 && window_open) begin
      window_open = 1'b0;
      window_photons--;
      window_end_edge = cycle_edge;
      window_end_ns = $realtime + core_half_ns;
    end
    if (cycle_edge < lanes_held_until) begin
      fail($sformatf("lane %0d took a beat %0d cycles after the frame ended, before the drain swept",
                     lane, cycle_edge - last_frame_end_edge));
    end
    if (lane_state[lane] == LANE_CLOSED) begin
      if (!enable_pending) begin
        fail($sformatf("lane %0d took a beat while closed", lane));
        return;
      end
      lane_state[lane] = LANE_SYNC;
    end
    if (lane_state[lane] == LANE_WAIT_SYNC || lane_state[lane] == LANE_WAIT_FRAME) begin
      fail($sformatf("lane %0d took a beat while waiting at its marker", lane));
      return;
    end
    if (lane_state[lane] == LANE_SYNC) begin
      if (item.eof) begin
        lane_tag[lane] = item.pixel[1:0];
        lane_state[lane] = LANE_WAIT_SYNC;
        lanes_align(cycle_edge);
      end
      return;
    end
    if (item.eof) begin
      lane_tag[lane] = item.pixel[1:0];
      lane_state[lane] = LANE_WAIT_FRAME;
      frame_end(cycle_edge);
    end else begin
      banks_need[int'((cycle_edge + 2) % 8)] = cycle_edge + 2;
      if (model != null) begin
        model.add_photon(lane, int'(item.pixel), int'(item.microtime));
      end
    end
  endfunction

  function automatic int lane_behind();
    return lane_tag[0] == 2'(lane_tag[1] + 2'd1) ? 1 : 0;
  endfunction

  function automatic void lanes_align(longint cycle_edge);
    int behind;
    if (lane_state[0] != LANE_WAIT_SYNC || lane_state[1] != LANE_WAIT_SYNC) begin
      return;
    end
    if (lane_tag[0] == lane_tag[1]) begin
      lane_state[0] = LANE_ACCUMULATE;
      lane_state[1] = LANE_ACCUMULATE;
      ready_check_from = max_edge(ready_check_from == NEVER ? 0 : ready_check_from, cycle_edge + 200);
    end else begin
      behind = lane_behind();
      lane_state[behind] = LANE_SYNC;
    end
  endfunction

  function automatic void frame_end(longint cycle_edge);
    bit mismatch;
    int behind;
    if (lane_state[0] != LANE_WAIT_FRAME || lane_state[1] != LANE_WAIT_FRAME) begin
      return;
    end
    mismatch = lane_tag[0] != lane_tag[1];
    if (commit_undecided) begin
      frame_deferred = 1'b1;
      deferred_mismatch = mismatch;
    end else begin
      if (commit_armed) begin
        if ($realtime - commit_end_ns < 40.0) begin
          fail("bench: a frame ended too soon after a commit to tell which drain takes it");
        end
        model.commit();
        commit_armed = 1'b0;
      end
      expect_frame(mismatch);
    end
    status_completed++;
    if (mismatch) begin
      status_mismatches++;
    end
    frames_ended++;
    frame_may_drop = disable_pending;
    last_frame_end_edge = cycle_edge;
    last_frame_end_ns = $realtime;
    lanes_held_until = cycle_edge + DRAIN_SWEEP;
    drain_from_edge = mismatch ? -1 : cycle_edge;
    if (mismatch) begin
      behind = lane_behind();
      lane_state[behind] = LANE_SYNC;
      lane_state[1 - behind] = LANE_WAIT_SYNC;
    end else begin
      lane_state[0] = LANE_ACCUMULATE;
      lane_state[1] = LANE_ACCUMULATE;
    end
  endfunction

  function automatic void expect_frame(bit mismatch);
    frame_record_t record;
    record.end_ns = frame_deferred ? last_frame_end_ns : $realtime;
    record.alone = expected_beats.size() == 0 && beat_index == 0;
    stream_frames.push_back(record);
    frame_beats.delete();
    model.finish_frame(mismatch, frame_beats);
    // labels worked out by hand from the classifier rules, so the model is checked too
    foreach (label_pixels[index]) begin
      if (frame_beats[label_pixels[index] / 2][32 * (label_pixels[index] % 2) + 24 +: 4]
          !== label_values[index]) begin
        fail($sformatf("model labels pixel %0d %h, the rules give %h", label_pixels[index],
                       frame_beats[label_pixels[index] / 2][32 * (label_pixels[index] % 2) + 24 +: 4],
                       label_values[index]));
      end
    end
    label_pixels.delete();
    label_values.delete();
    foreach (frame_beats[index]) begin
      expected_beats.push_back(frame_beats[index]);
    end
  endfunction

  // result stream sink, driven and sampled at the falling edge of clk_fab

  always @(negedge clk_fab) begin
    bit ready;
    ready = choose_tready();
    if (!checks_armed) begin
      axis_tready = inputs_random ? 1'($urandom) : 1'b0;
      prev_tvalid = 1'b0;
      if (axis_tready !== 1'b1) begin
        tready_low_ns = $realtime + FAB_HALF_NS;
      end
    end else begin
      axis_checks();
      if (core_cut && core_reset_fab) begin
        cut_seen = 1'b1;
      end
      axis_tready = ready;
      if (!ready) begin
        tready_low_ns = $realtime + FAB_HALF_NS;
      end
      if (axis_tvalid === 1'b1 && !core_cut && expected_beats.size() > 0 && beat_index == 0) begin
        head_offered = 1'b1;
      end
      if (axis_tvalid === 1'b1 && ready) begin
        sink_beat(axis_tdata, axis_tlast);
      end
      prev_tvalid = axis_tvalid === 1'b1;
      prev_tready = ready;
      prev_tdata = axis_tdata;
      prev_tlast = axis_tlast;
    end
  end

  function automatic bit choose_tready();
    if (inputs_random) begin
      return 1'($urandom);
    end
    if (stall_at_beat >= 0) begin
      if (stalled_at_target) begin
        return 1'b0;
      end
      if (axis_tvalid === 1'b1 && beat_index == stall_at_beat && !core_cut
          && expected_beats.size() > 0) begin
        stalled_at_target = 1'b1;
        return 1'b0;
      end
    end
    case (tready_mode)
      TREADY_ALWAYS: return 1'b1;
      TREADY_RANDOM: return $urandom_range(99) < tready_percent;
      TREADY_HOLD: return 1'b0;
      default: begin
        burst_count++;
        if (burst_count >= burst_on + burst_off) begin
          burst_count = 0;
        end
        return burst_count < burst_on;
      end
    endcase
  endfunction

  function automatic void axis_checks();
    if ($isunknown(axis_tvalid)) begin
      fail("axis_tvalid is unknown");
      return;
    end
    if (fab_reset_fab && !fab_reset_fab_before) begin
      sink_fab_reset();
    end
    if (fab_reset_fab && axis_tvalid) begin
      fail("axis_tvalid high while the result stream is in reset");
    end
    if (axis_tvalid && $isunknown({axis_tdata, axis_tlast})) begin
      fail("axis_tdata or axis_tlast unknown on a valid beat");
    end
    if (prev_tvalid && !prev_tready && !fab_reset_fab) begin
      if (!axis_tvalid) begin
        fail("axis_tvalid fell before its beat was taken");
      end else if (axis_tdata !== prev_tdata || axis_tlast !== prev_tlast) begin
        fail($sformatf("beat changed while waiting for tready: %h -> %h", prev_tdata, axis_tdata));
      end
    end
  endfunction

  function automatic void drop_head();
    int left;
    left = BEATS - beat_index;
    for (int index = 0; index < left && expected_beats.size() > 0; index++) begin
      void'(expected_beats.pop_front());
    end
    beat_index = 0;
    head_offered = 1'b0;
    fifo_window_open = 1'b0;
    if (stream_frames.size() > 0) begin
      void'(stream_frames.pop_front());
    end
  endfunction

  function automatic void sink_fab_reset();
    drain_window_open = 1'b0;
    fifo_window_open = 1'b0;
    if (core_cut) begin
      expected_beats.delete();
      stream_frames.delete();
      beat_index = 0;
      head_offered = 1'b0;
      cut_ended = 1'b1;
      return;
    end
    if (expected_beats.size() == 0) begin
      return;
    end
    if (expected_beats.size() + beat_index > BEATS) begin
      fail("bench: result stream reset with a second frame waiting");
    end
    if (beat_index == 0 && !head_offered) begin
      fail("bench: result stream reset next to a drain start");
    end
    if (beat_index >= BEATS - 1) begin
      // every pixel was pushed, so the frame counts as completed, not lost
    end else if (stall_settled && stalled_at_target) begin
      // the FIFO holds the RESULT_WORDS words behind the held beat, and no more
      if (beat_index + RESULT_WORDS < BEATS - 1) begin
        status_completed--;
        status_lost++;
      end
    end else if (beat_index <= 400) begin
      status_completed--;
      status_lost++;
    end else begin
      fail("bench: result stream reset too near the end of a drain");
    end
    drop_head();
  endfunction

  function automatic void sink_beat(logic [63:0] data, logic last);
    logic [63:0] expected;
    beats_received++;
    last_beat_ns = $realtime + FAB_HALF_NS;
    if (beat_index < BEATS) begin
      beat_ns[beat_index] = $realtime + FAB_HALF_NS;
    end
    if (core_cut) begin
      if (data === model.lost_beat() && last === 1'b1) begin
        if (beat_index == 0 || cut_ended) begin
          fail("lost beat with no open packet");
        end
        drop_head();
        cut_ended = 1'b1;
        return;
      end
      if (cut_ended) begin
        fail($sformatf("beat %h after the packet was cut by the core reset", data));
        return;
      end
      if (cut_seen) begin
        cut_late_beats++;
        if (cut_late_beats > 1) begin
          fail("result FIFO contents sent after the result stream saw the core reset");
        end
      end
    end
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected beat %h (tlast %0b)", data, last));
      return;
    end
    expected = expected_beats.pop_front();
    if (data !== expected) begin
      beat_errors++;
      if (beat_errors <= 8) begin
        for (int word = 0; word < 2; word++) begin
          if (data[32 * word +: 32] !== expected[32 * word +: 32]) begin
            fail($sformatf("frame %0d pixel %0d: got %h, model %h", frames_received,
                           2 * beat_index + word, data[32 * word +: 32], expected[32 * word +: 32]));
          end
        end
      end else begin
        errors++;
      end
    end
    if (last !== (beat_index == BEATS - 1)) begin
      fail($sformatf("tlast %0b on beat %0d", last, beat_index));
    end
    if (core_cut) begin
      drain_window_open = 1'b0;
      fifo_window_open = 1'b0;
    end else begin
      drain_window_beat(beat_index);
    end
    beat_index++;
    if (beat_index == BEATS) begin
      rate_check();
      drain_window_whole();
      beat_index = 0;
      head_offered = 1'b0;
      frames_received++;
    end
  endfunction

  // A sweep at one pixel a cycle writes word k 2k clk_core periods after word 0, and each word
  // leaves at the first clk_fab edge after its write plus a fixed delay. Beat k less 2k periods
  // therefore spans less than one clk_fab period over the packet, and every cycle the drain
  // loses delays the later beats by one clk_core period. Only packets whose frame ended with
  // the stream empty and axis_tready high from then on, with no reset since, are judged,
  // because words of an earlier frame still queued would delay the first beats.
  function automatic void rate_check();
    frame_record_t record;
    real period;
    real lateness;
    real earliest;
    real latest;
    int early_beat;
    int late_beat;
    if (stream_frames.size() == 0) begin
      return;
    end
    record = stream_frames.pop_front();
    if (core_cut || !record.alone || tready_low_ns >= record.end_ns
        || reset_pin_moved_ns >= record.end_ns) begin
      return;
    end
    period = 2.0 * core_half_ns;
    earliest = beat_ns[0];
    latest = beat_ns[0];
    early_beat = 0;
    late_beat = 0;
    for (int beat = 1; beat < BEATS; beat++) begin
      lateness = beat_ns[beat] - 2.0 * period * beat;
      if (lateness < earliest) begin
        earliest = lateness;
        early_beat = beat;
      end
      if (lateness > latest) begin
        latest = lateness;
        late_beat = beat;
      end
    end
    rate_packets++;
    if (latest - earliest > rate_spread_widest) begin
      rate_spread_widest = latest - earliest;
    end
    if (latest - earliest >= 2.0 * FAB_HALF_NS + RATE_SLACK_NS) begin
      fail($sformatf("packet %0d, streamed with axis_tready high, missed the sweep at one pixel a cycle: beat time less 2k clk_core periods spreads over %0.3f ns (beat %0d earliest, beat %0d latest), one clk_fab period is %0.3f ns",
                     frames_received, latest - earliest, early_beat, late_beat, 2.0 * FAB_HALF_NS));
    end
  endfunction

  // a packet cut by a core reset is closed by now, and earlier frames are gone
  function automatic void sink_finish_cut();
    if (!core_cut) begin
      return;
    end
    if (beat_index != 0) begin
      fail($sformatf("packet left open at beat %0d after a core reset", beat_index));
    end
    expected_beats.delete();
    stream_frames.delete();
    beat_index = 0;
    head_offered = 1'b0;
    core_cut = 1'b0;
    cut_ended = 1'b0;
  endfunction

  // ring forwarding check and receiver, at the falling edge of clk_ring

  always @(negedge clk_ring) begin
    if (inputs_random) begin
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
    end
    ring_checks();
    ring_receive();
  end

  function automatic void ring_checks();
    longint input_edge;
    int slot;
    bit expected_valid;
    if (!checks_armed || ring_cycle < 8) begin
      return;
    end
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
      return;
    end
    input_edge = ring_cycle - RING_LATENCY;
    slot = int'(input_edge % HISTORY);
    expected_valid = ring_hist_valid[slot];
    for (longint cycle_edge = input_edge - 1; cycle_edge <= ring_cycle; cycle_edge++) begin
      if (ring_hist_reset[int'(cycle_edge % HISTORY)]) begin
        expected_valid = 1'b0;
      end
    end
    if (ring_reset_ring && ring_out_valid) begin
      fail($sformatf("ring_out_valid high in cycle %0d of the ring reset",
                     ring_hist_reset[int'((ring_cycle - 1) % HISTORY)] ? 2 : 1));
    end else if (!expected_valid && ring_out_valid) begin
      fail("ring_out_valid high with no byte to forward");
    end else if (expected_valid && ring_hist_live[slot]) begin
      if (!ring_out_valid) begin
        fail("ring byte not forwarded");
      end else if ($isunknown(ring_out_data)) begin
        fail("ring_out_data unknown on a valid byte");
      end
    end
  endfunction

  function automatic void ring_receive();
    ring_packet_t packet;
    if (!checks_armed) begin
      ring_rx_length = 0;
      return;
    end
    if (ring_out_valid === 1'b1) begin
      if (ring_rx_length == 0) begin
        ring_rx_first = ring_cycle;
      end
      if (ring_rx_length < 8) begin
        ring_rx_bytes[ring_rx_length] = ring_out_data;
      end
      ring_rx_length++;
    end else begin
      if (ring_rx_length > 0) begin
        packet.length = ring_rx_length;
        packet.bytes = ring_rx_bytes;
        packet.first_edge = ring_rx_first;
        ring_returned.push_back(packet);
      end
      ring_rx_length = 0;
    end
  endfunction

  // ring master

  task automatic fire_reset_hook(real delay_ns, bit core, bit fab, bit ring);
    #(delay_ns);
    pulse_resets(core, fab, ring, MIN_RESET_NS);
  endtask

  task automatic ring_send(logic [7:0] bytes [8], int length, output longint first_edge,
                           input bit immediate = 1'b0);
    if (!immediate) begin
      @(negedge clk_ring);
    end
    while (inputs_random) begin
      @(negedge clk_ring);
    end
    first_edge = ring_cycle + 1;
    packets_sent++;
    if (hook_armed) begin
      hook_armed = 1'b0;
      fork
        fire_reset_hook(hook_delay_ns, hook_core, hook_fab, hook_ring);
      join_none
    end
    for (int index = 0; index < length; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_collect(longint first_edge, int length, output ring_packet_t packet,
                              output bit found);
    ring_packet_t candidate;
    found = 1'b0;
    while (ring_cycle < first_edge + length + RING_LATENCY + 1) begin
      @(negedge clk_ring);
    end
    while (ring_returned.size() > 0) begin
      candidate = ring_returned.pop_front();
      if (candidate.first_edge == first_edge + RING_LATENCY && candidate.length == length) begin
        packet = candidate;
        found = 1'b1;
      end
    end
  endtask

  function automatic bit writable(logic [7:0] address);
    if (address == ADDRESS_CONTROL || address == ADDRESS_COMMIT || address == ADDRESS_TABLE_ADDR
        || address == ADDRESS_TABLE_DATA || address == ADDRESS_IRF_A || address == ADDRESS_IRF_B
        || address == ADDRESS_DIM_THRESHOLD) begin
      return 1'b1;
    end
    return address >= ADDRESS_REGION_BASE && int'(address) < int'(ADDRESS_REGION_BASE) + 2 * regions;
  endfunction

  function automatic bit readable(logic [7:0] address);
    return address == ADDRESS_ID || address == ADDRESS_STATUS || writable(address);
  endfunction

  function automatic bit core_side(logic [7:0] address);
    return address == ADDRESS_CONTROL || address == ADDRESS_STATUS || address == ADDRESS_TABLE_DATA;
  endfunction

  function automatic bit staged(logic [7:0] address);
    return writable(address) && address >= ADDRESS_IRF_A && address != ADDRESS_TABLE_DATA;
  endfunction

  // checks a whole returned packet against what the node may change
  function automatic void ring_check_return(logic [7:0] sent [8], logic [7:0] back [8],
                                           bit enumerated);
    logic [1:0] command;
    bit broadcast;
    bit accept_in;
    bit accept_out;
    bit ours;
    command = sent[0][7:6];
    broadcast = sent[0][5];
    accept_in = sent[0][4];
    accept_out = back[0][4];
    ours = enumerated && sent[0][3:0] == my_slice;
    if ((back[0] & 8'hEF) != (sent[0] & 8'hEF) || back[1] != sent[1]) begin
      fail($sformatf("ring header or address changed: %h %h -> %h %h", sent[0], sent[1], back[0],
                     back[1]));
    end
    case (command)
      COMMAND_ENUMERATE: begin
        if (accept_out != accept_in || back[2] != 8'(sent[2] + 8'd1)
            || {back[5], back[4], back[3]} != {sent[5], sent[4], sent[3]}) begin
          fail($sformatf("enumeration returned %h %h %h %h", back[2], back[3], back[4], back[5]));
        end
      end
      COMMAND_WRITE: begin
        if ({back[5], back[4], back[3], back[2]} != {sent[5], sent[4], sent[3], sent[2]}) begin
          fail("write data changed on the ring");
        end
        if (broadcast && accept_out && !accept_in) begin
          fail("broadcast write came back with accept set by the node");
        end
        if (!broadcast && accept_out && (!ours || !writable(sent[1]))) begin
          fail($sformatf("write to slice %0d address %h taken by a node that should refuse it",
                         sent[0][3:0], sent[1]));
        end
        if (broadcast && accept_out && (!enumerated || !writable(sent[1]))) begin
          fail($sformatf("broadcast write to address %h taken by a node that should refuse it",
                         sent[1]));
        end
      end
      COMMAND_READ: begin
        if (broadcast || !ours || !readable(sent[1]) || !accept_out) begin
          if (accept_out != accept_in
              || {back[5], back[4], back[3], back[2]} != {sent[5], sent[4], sent[3], sent[2]}) begin
            fail($sformatf("read of address %h should pass unchanged: %h %h %h %h %h", sent[1],
                           back[0], back[2], back[3], back[4], back[5]));
          end
        end
      end
      default: begin
        for (int index = 0; index < 6; index++) begin
          if (back[index] != sent[index]) begin
            fail("no-operation packet changed on the ring");
            break;
          end
        end
      end
    endcase
  endfunction

  function automatic bit core_reset_at_header(longint first_edge);
    for (longint cycle_edge = first_edge - 1; cycle_edge <= first_edge + RING_LATENCY; cycle_edge++) begin
      if (!ring_hist_core_reset[int'(cycle_edge % HISTORY)]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // bookkeeping of a write the node took
  function automatic void register_written(logic [7:0] address, logic [31:0] data, bit lane,
                                           logic [7:0] bin);
    if (address == ADDRESS_COMMIT && data[0]) begin
      if (!commit_pending) begin
        if (core_cycle - last_frame_end_edge < 300 && !commit_undecided) begin
          fail("bench: commit written too close to a drain start");
        end
        commit_armed = 1'b1;
      end
      commit_pending = 1'b1;
      commit_end_ns = $realtime;
    end else if (address == ADDRESS_TABLE_ADDR) begin
      table_lane = data[8];
      table_bin = data[7:0];
    end else if (address == ADDRESS_TABLE_DATA) begin
      model.write_table(int'(lane), int'(bin), data);
      table_bin = bin + 8'd1;
    end else if (staged(address)) begin
      model.write_staged(address, data);
    end
  endfunction

  function automatic logic [31:0] expected_read(logic [7:0] address, output bit known);
    known = 1'b1;
    if (address == ADDRESS_ID) begin
      return {23'd0, node_enumerated, 4'(regions), my_slice};
    end
    if (address == ADDRESS_CONTROL) begin
      return {31'd0, lane_enable};
    end
    if (address == ADDRESS_TABLE_ADDR) begin
      return {23'd0, table_lane, table_bin};
    end
    if (address == ADDRESS_TABLE_DATA) begin
      return model.read_table(int'(table_lane), int'(table_bin));
    end
    if (staged(address)) begin
      return model.read_staged(address);
    end
    known = 1'b0;
    return '0;
  endfunction

  // Every ring access is served by one process, so its code is built once rather than
  // at each call site.

  task automatic serve_packet(logic [1:0] command, bit broadcast, logic [7:0] address,
                              logic [31:0] data, bit immediate);
    logic [7:0] sent [8];
    ring_packet_t packet;
    longint first_edge;
    bit found;
    bit enumerated;
    bit lane;
    logic [7:0] bin;
    // a reset while the packet passes must not change what it is judged against
    enumerated = node_enumerated;
    lane = table_lane;
    bin = table_bin;
    sent[0] = {command, broadcast, broadcast && command == COMMAND_WRITE, my_slice};
    sent[1] = address;
    sent[2] = data[7:0];
    sent[3] = data[15:8];
    sent[4] = data[23:16];
    sent[5] = data[31:24];
    sent[6] = 8'd0;
    sent[7] = 8'd0;
    ring_send(sent, 6, first_edge, immediate);
    ring_collect(first_edge, 6, packet, found);
    ring_returned_whole = found && ring_hist_live[int'(first_edge % HISTORY)];
    ring_accepted = 1'b0;
    ring_value = data;
    if (!ring_returned_whole) begin
      return;
    end
    ring_check_return(sent, packet.bytes, enumerated);
    ring_accepted = packet.bytes[0][4];
    ring_value = {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]};
    if (command == COMMAND_WRITE && ring_accepted && core_reset_at_header(first_edge)) begin
      fail($sformatf("write to %h taken while the ring saw the core in reset", address));
    end
    if (command == COMMAND_ENUMERATE) begin
      node_enumerated = 1'b1;
      my_slice = data[3:0];
    end
    if (command == COMMAND_WRITE && ring_accepted) begin
      register_written(address, data, lane, bin);
    end
  endtask

  task automatic serve_write();
    for (int attempt = 0; attempt < 300; attempt++) begin
      serve_packet(COMMAND_WRITE, 1'b0, ring_address, ring_data, 1'b0);
      if (ring_accepted) begin
        return;
      end
      if (ring_address == ADDRESS_TABLE_DATA) begin
        // a refused table access may have moved the bin in a node further on, so the
        // address is written again before the resend
        for (int retry = 0; retry < 300; retry++) begin
          serve_packet(COMMAND_WRITE, 1'b0, ADDRESS_TABLE_ADDR, {23'd0, table_lane, table_bin},
                       1'b0);
          if (ring_accepted) begin
            break;
          end
        end
      end
    end
    fatal($sformatf("write to %h never taken", ring_address));
  endtask

  task automatic serve_read();
    bit known;
    logic [31:0] expected;
    for (int attempt = 0; attempt < 300; attempt++) begin
      serve_packet(COMMAND_READ, 1'b0, ring_address, 32'($urandom), 1'b0);
      if (ring_returned_whole && ring_accepted) begin
        if (core_side(ring_address) && attempt == 0) begin
          fail($sformatf("core-side read of %h answered without a fetch", ring_address));
        end
        if (ring_check) begin
          expected = expected_read(ring_address, known);
          if (known && ring_value !== expected) begin
            fail($sformatf("read of %h gave %h, expected %h", ring_address, ring_value, expected));
          end
        end
        if (ring_address == ADDRESS_TABLE_DATA) begin
          table_bin++;
        end
        return;
      end
      if (ring_returned_whole && !core_side(ring_address) && ring_check) begin
        fail($sformatf("ring-side read of %h not answered at once", ring_address));
      end
    end
    fatal($sformatf("read of %h never answered", ring_address));
  endtask

  task automatic serve_enumerate();
    for (int attempt = 0; attempt < 20; attempt++) begin
      serve_packet(COMMAND_ENUMERATE, 1'b0, 8'h00, ring_data, 1'b0);
      if (ring_returned_whole) begin
        return;
      end
    end
    fatal("enumeration never came back");
  endtask

  task automatic serve_raw();
    ring_packet_t packet;
    longint first_edge;
    bit found;
    ring_send(ring_bytes, ring_length, first_edge, 1'b0);
    ring_collect(first_edge, ring_length, packet, found);
    ring_returned_whole = found;
  endtask

  // a gate-level run may start the bench's variables at random, so the server waits for them
  event bench_started;

  initial begin
    @(bench_started);
    forever begin
      wait (ring_requests == ring_served + 1);
      case (ring_operation)
        RING_PACKET: serve_packet(ring_command, ring_broadcast, ring_address, ring_data,
                                  ring_immediate);
        RING_WRITE: serve_write();
        RING_READ: serve_read();
        RING_ENUMERATE: serve_enumerate();
        default: serve_raw();
      endcase
      ring_served++;
    end
  end

  task automatic ring_request(ring_operation_t operation);
    ring_operation = operation;
    ring_requests++;
    wait (ring_served == ring_requests);
  endtask

  task automatic ring_packet(logic [1:0] command, bit broadcast, logic [7:0] address,
                             logic [31:0] data, output bit returned, output bit accepted,
                             output logic [31:0] data_back, input bit immediate = 1'b0);
    ring_command = command;
    ring_broadcast = broadcast;
    ring_address = address;
    ring_data = data;
    ring_immediate = immediate;
    ring_request(RING_PACKET);
    returned = ring_returned_whole;
    accepted = ring_accepted;
    data_back = ring_value;
  endtask

  task automatic write_once(logic [7:0] address, logic [31:0] data, output bit accepted,
                            input bit broadcast = 1'b0, input bit immediate = 1'b0);
    bit returned;
    logic [31:0] data_back;
    ring_packet(COMMAND_WRITE, broadcast, address, data, returned, accepted, data_back, immediate);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    ring_address = address;
    ring_data = data;
    ring_request(RING_WRITE);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value,
                               input bit check = 1'b1);
    ring_address = address;
    ring_check = check;
    ring_request(RING_READ);
    value = ring_value;
  endtask

  task automatic enumerate(logic [3:0] number);
    ring_data = {28'd0, number};
    ring_request(RING_ENUMERATE);
  endtask

  task automatic send_raw(logic [7:0] bytes [8], int length);
    ring_bytes = bytes;
    ring_length = length;
    ring_request(RING_RAW);
  endtask

  task automatic check_status();
    logic [31:0] value;
    logic [31:0] expected;
    read_register(ADDRESS_STATUS, value);
    expected = {8'(status_mismatches), 8'(status_lost), 16'(status_completed)};
    if (value !== expected) begin
      fail($sformatf("STATUS %h, expected %h (completed, lost, mismatches)", value, expected));
    end
  endtask

  task automatic check_commit(bit pending);
    logic [31:0] value;
    read_register(ADDRESS_COMMIT, value);
    if (value !== {31'd0, pending}) begin
      fail($sformatf("COMMIT reads %h, expected pending %0b", value, pending));
    end
  endtask

  // settings

  task automatic commit_settings();
    logic [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(ADDRESS_COMMIT, value);
      if (value[0] == 1'b0) begin
        break;
      end
      ring_cycles(10);
    end
    commit_pending = 1'b0;
    write_register(ADDRESS_COMMIT, 32'd1);
    ring_cycles(6);
  endtask

  // After a core reset the ring keeps a pending commit, and a commit met by the reset
  // is taken again, so the bench learns from the node whether one is pending.
  task automatic learn_commit();
    logic [31:0] value;
    read_register(ADDRESS_COMMIT, value);
    commit_pending = value[0];
    commit_armed = value[0];
    commit_end_ns = $realtime;
  endtask

  function automatic int random_signed(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic write_settings();
    real magnitude;
    real phase;
    int a;
    int b;
    int radius;
    magnitude = 0.75 + real'($urandom_range(500)) / 1000.0;
    phase = (real'($urandom_range(1400)) - 700.0) / 1000.0;
    a = int'(4096.0 * magnitude * $cos(phase));
    b = int'(4096.0 * magnitude * $sin(phase));
    write_register(ADDRESS_IRF_A, {16'd0, 16'(a)});
    write_register(ADDRESS_IRF_B, {16'd0, 16'(b)});
    write_register(ADDRESS_DIM_THRESHOLD, 32'($urandom_range(3)));
    for (int region = 0; region < regions; region++) begin
      radius = random_signed(150, 1100);
      write_register(8'(ADDRESS_REGION_BASE + 2 * region),
                     {8'd0, 12'(random_signed(-1300, 1300)), 12'(random_signed(-1300, 1300))});
      write_register(8'(ADDRESS_REGION_BASE + 2 * region + 1),
                     {1'($urandom_range(99) < 80), 6'd0, 25'(radius * radius)});
    end
  endtask

  // tables

  function automatic logic [31:0] random_table_word();
    return {8'd0, 12'($urandom), 12'($urandom)};
  endfunction

  task automatic load_table(bit lane, int first_bin, int count);
    write_register(ADDRESS_TABLE_ADDR, {23'd0, lane, 8'(first_bin)});
    for (int bin = 0; bin < count; bin++) begin
      write_register(ADDRESS_TABLE_DATA, random_table_word());
    end
  endtask

  task automatic write_table_word(bit lane, int bin, logic [31:0] word);
    write_register(ADDRESS_TABLE_ADDR, {23'd0, lane, 8'(bin)});
    write_register(ADDRESS_TABLE_DATA, word);
  endtask

  // lane enable

  task automatic set_lane_enable(bit value);
    if (value) begin
      enable_pending = !lane_enable;
    end else begin
      disable_pending = lane_enable;
    end
    write_register(ADDRESS_CONTROL, {31'd0, value});
    if (value && !lane_enable) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_state[lane] == LANE_CLOSED) begin
          lane_state[lane] = LANE_SYNC;
        end
      end
      ready_check_from = max_edge(ready_check_from == NEVER ? 0 : ready_check_from,
                                  core_cycle + 200);
    end
    if (!value && lane_enable) begin
      lane_state[0] = LANE_CLOSED;
      lane_state[1] = LANE_CLOSED;
      model.discard_frame();
    end
    lane_enable = value;
    enable_pending = 1'b0;
    disable_pending = 1'b0;
  endtask

  // A frame that ends while lane_enable is being cleared is sent whole if its drain started
  // first and dropped otherwise, so the bench learns which from the stream.
  task automatic settle_disabled_frame();
    #3000.0;
    if (frame_may_drop && beat_index == 0 && !head_offered && expected_beats.size() == BEATS) begin
      expected_beats.delete();
      stream_frames.delete();
      status_completed--;
      frames_ended--;
    end
    frame_may_drop = 1'b0;
  endtask

  // stimulus queues

  function automatic void queue_photon(int lane, int pixel, int microtime, int mark = 0);
    lane_item_t item;
    item.idle = 1'b0;
    item.cycles = 1;
    item.eof = 1'b0;
    item.pixel = 10'(pixel);
    item.microtime = 8'(microtime);
    item.mark = mark;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic void queue_idle(int lane, int cycles);
    lane_item_t item;
    if (cycles <= 0) begin
      return;
    end
    item.idle = 1'b1;
    item.cycles = cycles;
    item.eof = 1'b0;
    item.pixel = '0;
    item.microtime = '0;
    item.mark = 0;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic void queue_marker(int lane, int tag);
    lane_item_t item;
    item.idle = 1'b0;
    item.cycles = 1;
    item.eof = 1'b1;
    item.pixel = 10'(tag & 3);
    item.microtime = '0;
    item.mark = 0;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic int queued_cycles(int lane);
    int cycles;
    cycles = 0;
    for (int index = 0; index < lane_queue[lane].size(); index++) begin
      cycles += lane_queue[lane][index].idle ? lane_queue[lane][index].cycles : 1;
    end
    return cycles;
  endfunction

  function automatic void pad_lanes();
    int length0;
    int length1;
    length0 = queued_cycles(0);
    length1 = queued_cycles(1);
    if (length0 < length1) begin
      queue_idle(0, length1 - length0);
    end else begin
      queue_idle(1, length0 - length1);
    end
  endfunction

  function automatic int random_microtime();
    return int'($urandom_range(table_bins - 1));
  endfunction

  function automatic int pixel_in_bank(int bank);
    return (int'($urandom_range(127)) << 3) | bank;
  endfunction

  function automatic int pixel_not_in_bank(int bank);
    int pixel;
    do begin
      pixel = int'($urandom_range(1023));
    end while ((pixel & 7) == bank);
    return pixel;
  endfunction

  // pairs in two banks or in one pixel, so neither lane holds the other
  function automatic void queue_conflict_free(int cycles, int density, int merge_percent,
                                              int mark_start = -1, int mark_end = -1);
    int pixel0;
    int pixel1;
    int mark;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      mark = cycle == mark_start ? 1 : cycle == mark_end ? 2 : 0;
      if (mark != 0 || $urandom_range(99) < density) begin
        pixel0 = int'($urandom_range(1023));
        if ($urandom_range(99) < merge_percent) begin
          pixel1 = pixel0;
        end else begin
          pixel1 = pixel_not_in_bank(pixel0 & 7);
        end
        queue_photon(0, pixel0, random_microtime(), mark);
        queue_photon(1, pixel1, random_microtime());
      end else begin
        queue_idle(0, 1);
        queue_idle(1, 1);
      end
    end
  endfunction

  function automatic void queue_random(int cycles, int density);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if ($urandom_range(99) < density) begin
          queue_photon(lane, int'($urandom_range(1023)), random_microtime());
        end else begin
          queue_idle(lane, 1);
        end
      end
    end
  endfunction

  function automatic void queue_sync();
    pad_lanes();
    queue_marker(0, next_tag);
    queue_marker(1, next_tag);
    next_tag++;
  endfunction

  function automatic void end_frame(int skew = 0, int early_lane = 0);
    pad_lanes();
    queue_marker(early_lane, next_tag);
    queue_idle(1 - early_lane, skew);
    queue_marker(1 - early_lane, next_tag);
    next_tag++;
  endfunction

  function automatic bit lanes_empty();
    return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !lane_offering[0]
           && !lane_offering[1] && lane_idle_left[0] == 0 && lane_idle_left[1] == 0;
  endfunction

  // only while both lanes are closed, so the beat taken off the port cannot transfer
  function automatic void drop_lane_queues();
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane].delete();
      lane_idle_left[lane] = 0;
      lane_offering[lane] = 1'b0;
    end
  endfunction

  task automatic wait_lanes(real timeout_ns = 100000.0);
    real limit;
    limit = $realtime + timeout_ns;
    while (!lanes_empty()) begin
      if ($realtime > limit) begin
        fatal($sformatf("lanes still hold beats after %0.0f ns (lane states %s %s)", timeout_ns,
                        lane_state[0].name(), lane_state[1].name()));
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_output(real timeout_ns = 100000.0);
    real limit;
    limit = $realtime + timeout_ns;
    while (expected_beats.size() > 0 || beat_index != 0) begin
      if ($realtime > limit) begin
        fatal($sformatf("%0d result beats still missing after %0.0f ns", expected_beats.size(),
                        timeout_ns));
      end
      @(negedge clk_fab);
    end
  endtask

  task automatic run_frame(int skew = 0, int early_lane = 0);
    end_frame(skew, early_lane);
    wait_lanes();
    wait_output();
  endtask

  task automatic wait_stall(real timeout_ns = 100000.0);
    real limit;
    limit = $realtime + timeout_ns;
    while (!stalled_at_target) begin
      if ($realtime > limit) begin
        fatal($sformatf("stream never reached beat %0d", stall_at_beat));
      end
      @(negedge clk_fab);
    end
  endtask

  task automatic release_stall();
    stall_at_beat = -1;
    stalled_at_target = 1'b0;
    stall_settled = 1'b0;
  endtask

  // bring-up

  task automatic power_on(real length_ns, bit random_inputs);
    inputs_random = random_inputs;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;
    #40.0;
    checks_armed = 1'b1;
    #(length_ns - 40.0);
    inputs_random = 1'b0;
    ring_in_valid = 1'b0;
    set_resets(1'b1, 1'b1, 1'b1, 1'b1);
    ring_cycles(3);
  endtask

  task automatic bring_up(bit random_inputs = 1'b0, real reset_ns = 100.0, bit sync = 1'b1);
    logic [31:0] value;
    power_on(reset_ns, random_inputs);
    enumerate(4'($urandom_range(14)));
    read_register(ADDRESS_ID, value, 1'b0);
    regions = int'(value[7:4]);
    if (regions < 4 || regions > 12 || value[8] !== 1'b1 || value[3:0] !== my_slice) begin
      fail($sformatf("ID reads %h after enumeration as slice %0d", value, my_slice));
    end
    model = new(regions);
    load_table(1'b0, 0, table_bins);
    load_table(1'b1, 0, table_bins);
    write_settings();
    commit_settings();
    set_lane_enable(1'b1);
    if (sync) begin
      queue_sync();
    end
  endtask

  // recovery after a core reset, which keeps the tables
  task automatic recover_core(bit sync = 1'b1);
    ring_cycles(4);
    sink_finish_cut();
    drop_lane_queues();
    learn_commit();
    set_lane_enable(1'b1);
    if (sync) begin
      queue_sync();
    end
  endtask

  // runs

  task automatic run_workload();
    int window_cycles;
    bring_up(1'b0, 100.0, 1'b0);

    // The bring-up grows with REGIONS, so the traffic starts on an edge where clk_fab has a
    // fixed phase (every 3,125 clk_core cycles), and the figures of different REGIONS values
    // can be compared exactly.
    core_cycles(200);
    while (core_cycle % FAB_PHASE_CYCLES != 0) begin
      @(negedge clk_core);
    end
    queue_sync();
    queue_conflict_free(800, 100, 10);
    run_frame();
    window_cycles = 2000;
    queue_conflict_free(3000, 100, 10, 500, 500 + window_cycles);
    run_frame();
    queue_conflict_free(2000, 100, 10);
    run_frame();
    queue_conflict_free(1200, 100, 25);
    run_frame();
    if (window_end_edge - window_start_edge <= 0) begin
      fail("throughput window never closed");
    end else begin
      $display("FIGURE photon_updates_per_kcycle %0d",
               window_photons * 1000 / (window_end_edge - window_start_edge));
      $display("FIGURE workload_start_ns %0d", longint'(window_start_ns));
      $display("FIGURE workload_end_ns %0d", longint'(window_end_ns));
    end
    if (drains_measured != frames_ended) begin
      fail($sformatf("lanes reopened after %0d of %0d drains", drains_measured, frames_ended));
    end else begin
      $display("FIGURE drain_cycles %0d", drain_cycles_longest);
    end
    if (rate_packets == 0) begin
      fail("no packet streamed with axis_tready high, so the drain rate went unchecked");
    end
    $display("workload at REGIONS = %0d", regions);
    check_status();
  endtask

  task automatic run_idle();
    bring_up();
    queue_conflict_free(300, 60, 10);
    run_frame();
    ring_cycles(20);
    expect_ready_high = 1'b1;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #4000.0;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    expect_ready_high = 1'b0;
    if (beats_received != BEATS) begin
      fail("result stream not idle");
    end
    queue_conflict_free(300, 60, 10);
    run_frame();
    check_status();
    gate_minimums(100, 300, 1000, 4000, 0);
  endtask

  task automatic run_conflicts();
    int pixel;
    int others [3];
    int other_lane;
    bring_up();

    // same-bank and same-pixel pairs
    for (int cycle = 0; cycle < 600; cycle++) begin
      pixel = int'($urandom_range(1023));
      case ($urandom_range(3))
        0, 1: begin
          queue_photon(0, pixel, random_microtime());
          queue_photon(1, ((pixel + 8 * int'($urandom_range(126, 1))) & 1023), random_microtime());
        end
        2: begin
          queue_photon(0, pixel, random_microtime());
          queue_photon(1, pixel, random_microtime());
        end
        default: begin
          queue_photon(0, pixel, random_microtime());
          queue_photon(1, int'($urandom_range(1023)), random_microtime());
        end
      endcase
    end
    run_frame();

    // the same pixel again 1 to 4 cycles later on every bank, from one lane and across lanes
    for (int bank = 0; bank < 8; bank++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        pixel = pixel_in_bank(bank);
        for (int index = 0; index < 3; index++) begin
          do begin
            others[index] = pixel_in_bank(bank);
          end while (others[index] == pixel);
        end
        other_lane = distance % 2;
        pad_lanes();
        queue_photon(1 - other_lane, pixel, random_microtime());
        for (int index = 0; index < distance - 1; index++) begin
          queue_photon(1 - other_lane, others[index], random_microtime());
        end
        queue_photon(1 - other_lane, pixel, random_microtime());
        for (int index = 0; index <= distance; index++) begin
          queue_photon(other_lane, pixel_not_in_bank(bank), random_microtime());
        end
        pad_lanes();
        queue_photon(0, pixel, random_microtime());
        queue_photon(1, pixel_not_in_bank(bank), random_microtime());
        for (int index = 0; index < distance - 1; index++) begin
          queue_photon(0, others[index], random_microtime());
          queue_photon(1, pixel_not_in_bank(bank), random_microtime());
        end
        queue_idle(0, 1);
        queue_photon(1, pixel, random_microtime());
        pad_lanes();
        queue_photon(0, pixel, random_microtime());
        queue_photon(1, pixel, random_microtime());
        queue_idle(0, distance - 1);
        queue_idle(1, distance - 1);
        queue_photon(0, pixel, random_microtime());
        queue_photon(1, pixel_not_in_bank(bank), random_microtime());
        queue_idle(0, 3);
        queue_idle(1, 3);
      end
      for (int index = 0; index < 6; index++) begin
        queue_photon(bank % 2, pixel, random_microtime());
      end
    end
    run_frame();

    // a single photon after idle gaps, on each lane and on both
    for (int lane = 0; lane < 3; lane++) begin
      for (int gap_index = 0; gap_index < 5; gap_index++) begin
        int gap;
        gap = gap_index < 4 ? gap_index + 1 : 20;
        pad_lanes();
        queue_idle(0, gap);
        queue_idle(1, gap);
        if (lane != 1) begin
          queue_photon(0, int'($urandom_range(1023)), random_microtime());
        end else begin
          queue_idle(0, 1);
        end
        if (lane != 0) begin
          queue_photon(1, int'($urandom_range(1023)), random_microtime());
        end else begin
          queue_idle(1, 1);
        end
      end
    end
    run_frame();

    // full rate with conflicts left in
    queue_random(1500, 100);
    run_frame();
    check_status();
  endtask

  task automatic run_saturation();
    int pixel_merged;
    int pixel_single;
    int pixel_dim;
    int bin;
    bring_up();
    pixel_merged = pixel_in_bank(0);
    pixel_single = pixel_in_bank(1);
    bin = table_bins - 1;
    write_table_word(1'b0, bin, {8'd0, 12'sd2047, -12'sd2048});
    write_table_word(1'b1, bin, {8'd0, 12'sd2047, -12'sd2048});
    ring_cycles(4);

    // 1000 photons apart, then 2000 merged pairs across 4094
    for (int cycle = 0; cycle < 1000; cycle++) begin
      queue_photon(0, pixel_merged, bin);
      queue_photon(1, pixel_single, random_microtime());
    end
    for (int cycle = 0; cycle < 2000; cycle++) begin
      queue_photon(0, pixel_merged, bin);
      queue_photon(1, pixel_merged, bin);
    end

    // one lane alone past 4095, where the order of its updates is fixed
    for (int cycle = 0; cycle < 3100; cycle++) begin
      queue_photon(1, pixel_single, random_microtime());
      if (cycle % 4 == 0) begin
        queue_photon(0, (int'($urandom_range(127)) << 3) | (2 + int'($urandom_range(5))),
                     random_microtime());
      end else begin
        queue_idle(0, 1);
      end
    end
    label_pixels = '{pixel_merged, pixel_single};
    label_values = '{LABEL_SATURATED, LABEL_SATURATED};
    run_frame();

    // empty frame, then a sparse one
    run_frame();
    queue_conflict_free(200, 20, 10);
    run_frame();

    // region edges, where d2 = R matches, d2 = R + 1 does not and a zero radius matches its centre
    write_table_word(1'b0, 1, {8'd0, -12'sd700, 12'sd1000});
    write_table_word(1'b0, 2, {8'd0, 12'sd1800, -12'sd1500});
    write_register(ADDRESS_IRF_A, 32'h0000_1000);
    write_register(ADDRESS_IRF_B, 32'h0000_0000);
    write_register(ADDRESS_DIM_THRESHOLD, 32'd1);
    for (int region = 0; region < regions; region++) begin
      write_register(8'(ADDRESS_REGION_BASE + 2 * region), 32'd0);
      write_register(8'(ADDRESS_REGION_BASE + 2 * region + 1), 32'd0);
    end
    write_register(8'(ADDRESS_REGION_BASE + 0), {8'd0, -12'sd696, 12'sd1003});
    write_register(8'(ADDRESS_REGION_BASE + 1), {1'b1, 6'd0, 25'd24});
    write_register(8'(ADDRESS_REGION_BASE + 2), {8'd0, -12'sd696, 12'sd1003});
    write_register(8'(ADDRESS_REGION_BASE + 3), {1'b1, 6'd0, 25'd25});
    write_register(8'(ADDRESS_REGION_BASE + 4), {8'd0, 12'sd1800, -12'sd1500});
    write_register(8'(ADDRESS_REGION_BASE + 5), {1'b1, 6'd0, 25'd0});
    write_register(8'(ADDRESS_REGION_BASE + 6), {8'd0, 12'sd0, 12'sd0});
    write_register(8'(ADDRESS_REGION_BASE + 7), {1'b1, 6'd0, 25'h1ff_ffff});
    commit_settings();
    label_pixels = '{100, 201, 202};
    label_values = '{4'h1, 4'h2, 4'he};
    queue_photon(0, 100, 1);
    queue_photon(0, 201, 2);
    queue_photon(1, 302, 2);
    queue_photon(1, 302, 2);
    run_frame();

    // constants at their limits clamp g' and s' both ways
    write_register(ADDRESS_IRF_A, 32'h0000_7fff);
    write_register(ADDRESS_IRF_B, 32'h0000_8000);
    write_register(ADDRESS_DIM_THRESHOLD, 32'd4095);
    commit_settings();
    queue_conflict_free(300, 40, 10);
    run_frame();
    write_register(ADDRESS_IRF_A, 32'h0000_8000);
    write_register(ADDRESS_IRF_B, 32'h0000_7fff);
    write_register(ADDRESS_DIM_THRESHOLD, 32'd0);
    write_register(8'(ADDRESS_REGION_BASE + 6), {8'd0, -12'sd2048, -12'sd2048});
    commit_settings();
    queue_conflict_free(300, 40, 10);
    run_frame();

    // region edges far from the centre, one pixel in each quadrant
    // Pixels 400 and 401 lie on region 1's circle and 402 and 403 at d2 = R + 1, with every
    // distance between 411 and 1,077, so large squares must be exact too. Region 3 still covers
    // the whole plane.
    write_table_word(1'b0, 3, {8'd0, 12'sd580, 12'sd907});
    write_table_word(1'b0, 4, {8'd0, -12'sd937, -12'sd610});
    write_table_word(1'b0, 5, {8'd0, -12'sd291, 12'sd927});
    write_table_word(1'b0, 6, {8'd0, 12'sd735, -12'sd1125});
    write_register(ADDRESS_IRF_A, 32'h0000_1000);
    write_register(ADDRESS_IRF_B, 32'h0000_0000);
    write_register(ADDRESS_DIM_THRESHOLD, 32'd1);
    write_register(8'(ADDRESS_REGION_BASE + 2), {8'd0, 12'sd120, -12'sd150});
    write_register(8'(ADDRESS_REGION_BASE + 3), {1'b1, 6'd0, 25'd1328849});
    commit_settings();
    label_pixels = '{400, 401, 402, 403};
    label_values = '{4'h1, 4'h1, 4'h3, 4'h3};
    for (int corner = 0; corner < 4; corner++) begin
      queue_photon(0, 400 + corner, 3 + corner);
    end
    run_frame();

    // Merged pairs alone stop the count at 4094, which DIM_THRESHOLD = 4095 makes dim, and
    // the saturated label must still win over the dim one.
    write_register(ADDRESS_DIM_THRESHOLD, 32'd4095);
    commit_settings();
    pixel_dim = pixel_in_bank(3);
    for (int cycle = 0; cycle < 2050; cycle++) begin
      queue_photon(0, pixel_dim, bin);
      queue_photon(1, pixel_dim, bin);
    end
    label_pixels = '{pixel_dim};
    label_values = '{LABEL_SATURATED};
    $display("saturated at 4094 and dim: frame %0d pixel %0d", frames_received, pixel_dim);
    run_frame();
    check_status();
  endtask

  task automatic run_backpressure();
    bring_up();
    tready_mode = TREADY_RANDOM;
    tready_percent = 50;
    queue_conflict_free(600, 80, 10);
    run_frame();

    tready_percent = 8;
    queue_random(500, 60);
    run_frame();

    // long stall in mid-packet with the next frame waiting at the lanes
    tready_mode = TREADY_ALWAYS;
    stall_at_beat = 100;
    queue_conflict_free(500, 70, 10);
    end_frame();
    queue_conflict_free(400, 90, 10);
    end_frame(3, 1);
    wait_stall();
    fab_cycles(4000);
    release_stall();
    wait_lanes();
    wait_output();

    // Stall at the beat that fills the FIFO with pixels up to 1021, so the last pair is
    // issued alone after the result pipeline has emptied.
    stall_at_beat = LAST_PAIR_BEAT;
    queue_conflict_free(300, 70, 10);
    end_frame();
    wait_stall();
    fab_cycles(STALL_SETTLE_CYCLES);
    release_stall();
    wait_lanes();
    wait_output();
    last_pair_check(LAST_PAIR_BEAT);

    tready_mode = TREADY_BURST;
    burst_on = 3;
    burst_off = 37;
    queue_random(500, 70);
    run_frame();

    tready_mode = TREADY_RANDOM;
    tready_percent = 90;
    queue_conflict_free(300, 100, 10);
    end_frame();
    queue_conflict_free(300, 100, 10);
    run_frame();
    tready_mode = TREADY_ALWAYS;
    check_status();
    gate_minimums(0, 0, 0, 0, 1);
  endtask

  // The words behind the held beat leave at consecutive clk_fab edges after the release. The
  // last word is issued only once the release returns credit, so it follows the release by at
  // least the issue-to-write latency and two clk_fab periods.
  function automatic void last_pair_check(int held_beat);
    real fab_period;
    real latency;
    real last_after;
    fab_period = 2.0 * FAB_HALF_NS;
    latency = ISSUE_TO_WRITE * 2.0 * core_half_ns + 2.0 * fab_period;
    for (int beat = held_beat + 1; beat < BEATS - 1; beat++) begin
      if (beat_ns[beat] - beat_ns[beat - 1] > fab_period + RATE_SLACK_NS) begin
        fail($sformatf("beat %0d came %0.3f ns after beat %0d, so the FIFO did not hold words %0d to %0d behind the held beat %0d",
                       beat, beat_ns[beat] - beat_ns[beat - 1], beat - 1, held_beat + 1,
                       BEATS - 2, held_beat));
        return;
      end
    end
    last_after = beat_ns[BEATS - 1] - beat_ns[held_beat];
    if (last_after < latency - RATE_SLACK_NS) begin
      fail($sformatf("last beat %0.3f ns after the release of beat %0d, less than the %0.3f ns from issue to beat, so the last pair was issued before the release",
                     last_after, held_beat, latency));
    end else begin
      $display("last pair issued alone: beats %0d to %0d at consecutive clk_fab edges, beat %0d %0.3f ns after the release (at least %0.3f ns)",
               held_beat, BEATS - 2, BEATS - 1, last_after, latency);
    end
  endfunction

  task automatic run_ring();
    real packet_end_ns;
    logic [31:0] value;
    logic [31:0] word;
    bit accepted;
    bit returned;
    logic [7:0] bytes [8];
    logic [7:0] unassigned [8];
    power_on(100.0, 1'b0);
    model = new(regions);

    // before enumeration no address is answered
    write_once(ADDRESS_IRF_A, 32'h0000_0800, accepted);
    if (accepted) begin
      fail("write taken before enumeration");
    end
    ring_packet(COMMAND_READ, 1'b0, ADDRESS_ID, 32'h5a5a_5a5a, returned, accepted, value);
    if (!returned || accepted || value !== 32'h5a5a_5a5a) begin
      fail("ID answered before enumeration");
    end
    write_once(ADDRESS_IRF_A, 32'h0000_0800, accepted, 1'b1);
    if (accepted) begin
      fail("broadcast write kept accept at a node not enumerated");
    end

    // enumeration and renumbering
    enumerate(4'd5);
    read_register(ADDRESS_ID, value, 1'b0);
    regions = int'(value[7:4]);
    model = new(regions);
    if (value !== {23'd0, 1'b1, 4'(regions), 4'd5} || regions < 4 || regions > 12) begin
      fail($sformatf("ID reads %h after enumeration as slice 5", value));
    end
    enumerate(4'd9);
    read_register(ADDRESS_ID, value);
    my_slice = 4'd5;
    write_once(ADDRESS_IRF_B, 32'h0000_0123, accepted);
    if (accepted) begin
      fail("write to the old slice number taken");
    end
    my_slice = 4'd9;

    // packets the node passes unchanged
    ring_packet(COMMAND_NOP, 1'b0, 8'h01, 32'hdead_beef, returned, accepted, value);
    ring_packet(COMMAND_READ, 1'b1, ADDRESS_ID, 32'h1234_5678, returned, accepted, value);
    if (accepted) begin
      fail("broadcast read answered");
    end
    unassigned = '{8'h06, 8'h07, 8'h0b, 8'h0f, 8'(ADDRESS_REGION_BASE + 2 * regions),
                   8'(ADDRESS_REGION_BASE + 2 * regions + 1), 8'h7f, 8'hff};
    foreach (unassigned[index]) begin
      write_once(unassigned[index], 32'hffff_ffff, accepted);
      ring_packet(COMMAND_READ, 1'b0, unassigned[index], 32'h0bad_cafe, returned, accepted,
                  value);
    end
    write_once(ADDRESS_ID, 32'h0000_0001, accepted);
    write_once(ADDRESS_STATUS, 32'h0000_0001, accepted);

    // staged settings with unwritten bits, then reset values of the rest
    write_register(ADDRESS_IRF_A, 32'hffff_f123);
    write_register(ADDRESS_IRF_B, 32'h8765_4321);
    write_register(ADDRESS_DIM_THRESHOLD, 32'hffff_ffff);
    write_register(8'(ADDRESS_REGION_BASE), 32'hffff_ffff);
    write_register(8'(ADDRESS_REGION_BASE + 1), 32'hffff_ffff);
    read_register(ADDRESS_IRF_A, value);
    if (value !== 32'h0000_f123) begin
      fail($sformatf("IRF_A reads %h", value));
    end
    read_register(ADDRESS_DIM_THRESHOLD, value);
    if (value !== 32'h0000_0fff) begin
      fail($sformatf("DIM_THRESHOLD reads %h", value));
    end
    read_register(8'(ADDRESS_REGION_BASE), value);
    read_register(8'(ADDRESS_REGION_BASE + 1), value);
    if (value !== 32'h81ff_ffff) begin
      fail($sformatf("REGION_RADIUS 0 reads %h", value));
    end
    for (int address = ADDRESS_IRF_A; address < ADDRESS_REGION_BASE + 2 * regions; address++) begin
      if (staged(8'(address))) begin
        read_register(8'(address), value);
      end
    end

    // runs of 5 and 7 bytes have no effect
    bytes = '{8'h49, ADDRESS_IRF_B, 8'h11, 8'h22, 8'h00, 8'h00, 8'h00, 8'h00};
    bytes[0] = {COMMAND_WRITE, 1'b0, 1'b0, my_slice};
    send_raw(bytes, 5);
    send_raw(bytes, 7);
    read_register(ADDRESS_IRF_B, value);

    // table address wraps at bin 255
    write_register(ADDRESS_TABLE_ADDR, 32'h0000_00fa);
    for (int index = 0; index < 8; index++) begin
      write_register(ADDRESS_TABLE_DATA, 32'($urandom));
    end
    read_register(ADDRESS_TABLE_ADDR, value);
    if (value !== 32'h0000_0002) begin
      fail($sformatf("TABLE_ADDR reads %h after wrapping", value));
    end

    // full tables with no photon traffic, read back in part
    table_bins = 256;
    load_table(1'b0, 0, 256);
    load_table(1'b1, 0, 256);
    for (int lane = 0; lane < 2; lane++) begin
      write_register(ADDRESS_TABLE_ADDR, {23'd0, 1'(lane), 8'd248});
      for (int index = 0; index < 12; index++) begin
        read_register(ADDRESS_TABLE_DATA, value);
      end
      write_register(ADDRESS_TABLE_ADDR, {23'd0, 1'(lane), 8'($urandom)});
      for (int index = 0; index < 20; index++) begin
        read_register(ADDRESS_TABLE_DATA, value);
      end
    end

    // a fetch met by a read of another core-side address, then by a write
    write_register(ADDRESS_TABLE_ADDR, 32'h0000_0010);
    ring_packet(COMMAND_READ, 1'b0, ADDRESS_TABLE_DATA, 32'd0, returned, accepted, value);
    ring_cycles(6);
    read_register(ADDRESS_STATUS, value, 1'b0);
    if (value !== 32'd0) begin
      fail($sformatf("STATUS reads %h before any frame", value));
    end
    read_register(ADDRESS_TABLE_DATA, value);
    read_register(ADDRESS_CONTROL, value);

    // a fetch followed by a TABLE_ADDR change fetches again from the new bin
    write_register(ADDRESS_TABLE_ADDR, 32'h0000_0014);
    ring_packet(COMMAND_READ, 1'b0, ADDRESS_TABLE_DATA, 32'd0, returned, accepted, value);
    ring_cycles(6);
    write_register(ADDRESS_TABLE_ADDR, 32'h0000_011e);
    read_register(ADDRESS_TABLE_DATA, value);

    // a broadcast table write
    write_register(ADDRESS_TABLE_ADDR, 32'h0000_0028);
    write_once(ADDRESS_TABLE_DATA, random_table_word(), accepted, 1'b1);
    if (!accepted) begin
      fail("broadcast table write refused with the bridge free");
    end
    write_register(ADDRESS_TABLE_ADDR, 32'h0000_0028);
    read_register(ADDRESS_TABLE_DATA, value);

    // settings, commit and a frame against the model
    write_settings();
    commit_settings();
    check_commit(1'b1);
    set_lane_enable(1'b1);
    read_register(ADDRESS_CONTROL, value);
    queue_sync();
    queue_conflict_free(400, 70, 10);
    run_frame();
    ring_cycles(20);
    check_commit(1'b0);

    // a set whose writes straddle a drain start
    write_register(ADDRESS_IRF_A, {16'd0, 16'(random_signed(2500, 5000))});
    write_register(8'(ADDRESS_REGION_BASE + 2), {8'd0, 12'(random_signed(-900, 900)),
                                                 12'(random_signed(-900, 900))});
    queue_conflict_free(300, 70, 10);
    run_frame();
    write_register(ADDRESS_IRF_B, {16'd0, 16'(random_signed(-1500, 1500))});
    write_register(8'(ADDRESS_REGION_BASE + 3), {1'b1, 6'd0, 25'(700 * 700)});
    write_register(ADDRESS_DIM_THRESHOLD, 32'd2);
    commit_settings();
    queue_conflict_free(300, 70, 10);
    run_frame();

    // an empty frame right behind a full one, with a commit pending between their drains, so
    // that the second drain starts while the first frame's last pixels are still on their way
    write_settings();
    queue_conflict_free(300, 70, 10);
    for (int pixel = 960; pixel < 1024; pixel++) begin
      queue_photon(pixel % 2, pixel, random_microtime());
    end
    end_frame();
    wait_lanes();
    core_cycles(320);
    commit_settings();
    end_frame();
    wait_lanes();
    wait_output();
    ring_cycles(20);
    check_commit(1'b0);

    // staged writes refused while a commit is pending, COMMIT taken again
    write_register(ADDRESS_IRF_A, 32'h0000_1000);
    commit_settings();
    check_commit(1'b1);
    write_once(ADDRESS_IRF_B, 32'h0000_0200, accepted);
    if (accepted) begin
      fail("staged write taken while a commit is pending");
    end
    write_once(ADDRESS_DIM_THRESHOLD, 32'h0000_0003, accepted, 1'b1);
    if (accepted) begin
      fail("broadcast staged write kept accept while a commit is pending");
    end
    read_register(ADDRESS_IRF_B, value);
    write_once(ADDRESS_COMMIT, 32'd1, accepted);
    if (!accepted) begin
      fail("COMMIT refused while a commit is pending");
    end
    queue_conflict_free(300, 70, 10);
    run_frame();
    ring_cycles(20);
    check_commit(1'b0);
    write_once(ADDRESS_IRF_B, 32'h0000_0200, accepted, 1'b1);
    if (!accepted) begin
      fail("broadcast staged write refused with no commit pending");
    end
    write_register(ADDRESS_COMMIT, 32'd0);
    check_commit(1'b0);

    // table words rewritten under traffic that uses them until 13 ns before the write packet
    // ends and again once the write is acknowledged
    for (int cycle = 0; cycle < 900; cycle++) begin
      for (int lane = 0; lane < 2; lane++) begin
        queue_photon(lane, int'($urandom_range(1023)),
                     $urandom_range(1) ? 0 : int'($urandom_range(255, 1)));
      end
    end
    core_cycles(100);
    for (int lane = 0; lane < 2; lane++) begin
      write_register(ADDRESS_TABLE_ADDR, {23'd0, 1'(lane), 8'd0});
      fork
        write_register(ADDRESS_TABLE_DATA, random_table_word());
      join_none
      @(posedge ring_in_valid);
      avoid_from_ns = $realtime + 65.0 - 13.0;
      avoid_bin_zero = 1'b1;
      wait (ring_served == ring_requests);
      avoid_bin_zero = 1'b0;
    end
    run_frame();
    write_register(ADDRESS_TABLE_ADDR, 32'h0000_0100);
    read_register(ADDRESS_TABLE_DATA, value);

    // a commit packet ending within 20 ns of a drain start may go to either frame, so the
    // stream is held until COMMIT tells which drain took it
    for (int offset = 0; offset < 13; offset++) begin
      write_register(ADDRESS_IRF_A, {16'd0, 16'(random_signed(2000, 6000))});
      write_register(ADDRESS_IRF_B, {16'd0, 16'(random_signed(-3000, 3000))});
      queue_conflict_free(100, 60, 10);
      wait_lanes();
      tready_mode = TREADY_HOLD;
      commit_undecided = 1'b1;
      commit_pending = 1'b0;
      fork
        write_register(ADDRESS_COMMIT, 32'd1);
      join_none
      @(posedge ring_in_valid);
      packet_end_ns = $realtime + 65.0;
      #(35.0 + 5.0 * offset);
      end_frame();
      wait (frame_deferred && ring_served == ring_requests);
      #200.0;
      commit_undecided = 1'b0;
      read_register(ADDRESS_COMMIT, value);
      if (value[0] && last_frame_end_ns - packet_end_ns >= 20.0) begin
        fail($sformatf("a drain starting %0.1f ns after the commit packet did not take it",
                       last_frame_end_ns - packet_end_ns));
      end
      if (!value[0]) begin
        model.commit();
        commit_armed = 1'b0;
        commit_pending = 1'b0;
      end
      expect_frame(deferred_mismatch);
      frame_deferred = 1'b0;
      tready_mode = TREADY_ALWAYS;
      wait_output();
      queue_conflict_free(100, 60, 10);
      run_frame();
      ring_cycles(20);
      check_commit(1'b0);
      commit_pending = 1'b0;
    end
    check_status();
  endtask

  task automatic run_markers();
    int early;
    int skews [4];
    bring_up(1'b0, 100.0, 1'b0);

    // alignment after enable with lane 1 a frame behind
    for (int cycle = 0; cycle < 30; cycle++) begin
      queue_photon(0, int'($urandom_range(1023)), random_microtime());
      queue_photon(1, int'($urandom_range(1023)), random_microtime());
    end
    queue_marker(0, 1);
    queue_marker(1, 0);
    for (int cycle = 0; cycle < 30; cycle++) begin
      queue_photon(1, int'($urandom_range(1023)), random_microtime());
    end
    queue_marker(1, 1);
    next_tag = 2;
    queue_conflict_free(200, 80, 10);
    run_frame();

    // skewed markers with the next frame waiting behind the early one
    skews = '{0, 1, 3, 40};
    for (int index = 0; index < 7; index++) begin
      early = index % 2;
      queue_conflict_free(150, 90, 10);
      end_frame(skews[(index + 1) / 2], early);
      for (int cycle = 0; cycle < 60; cycle++) begin
        queue_photon(early, int'($urandom_range(1023)), random_microtime());
      end
      wait_lanes();
    end
    queue_conflict_free(100, 90, 10);
    run_frame();

    // one lane with no photons in its frame
    for (int cycle = 0; cycle < 100; cycle++) begin
      queue_photon(0, int'($urandom_range(1023)), random_microtime());
    end
    run_frame();

    // tag mismatch with lane 1 behind, then with lane 0 behind
    queue_conflict_free(150, 80, 10);
    pad_lanes();
    queue_marker(0, next_tag);
    queue_marker(1, next_tag - 1);
    for (int cycle = 0; cycle < 40; cycle++) begin
      queue_photon(1, int'($urandom_range(1023)), random_microtime());
    end
    queue_marker(1, next_tag);
    next_tag++;
    queue_conflict_free(150, 80, 10);
    run_frame();

    queue_conflict_free(150, 80, 10);
    pad_lanes();
    queue_marker(0, next_tag);
    queue_marker(1, next_tag + 2);
    for (int cycle = 0; cycle < 40; cycle++) begin
      queue_photon(0, int'($urandom_range(1023)), random_microtime());
    end
    queue_marker(0, next_tag + 2);
    next_tag += 3;
    queue_conflict_free(150, 80, 10);
    run_frame();

    // lane_enable written with the value it holds changes nothing
    queue_conflict_free(200, 80, 10);
    set_lane_enable(1'b1);
    queue_conflict_free(200, 80, 10);
    run_frame();

    // lane disable with a drain under way
    stall_at_beat = 100;
    queue_conflict_free(200, 80, 10);
    end_frame();
    wait_lanes();
    wait_stall();
    set_lane_enable(1'b0);
    release_stall();
    wait_output();
    core_cycles(200);

    // lane disable in SYNC, with one lane waiting after SYNC, and with one lane at its marker
    set_lane_enable(1'b1);
    core_cycles(50);
    set_lane_enable(1'b0);
    core_cycles(200);
    set_lane_enable(1'b1);
    queue_marker(0, next_tag);
    wait_lanes();
    set_lane_enable(1'b0);
    core_cycles(200);
    set_lane_enable(1'b1);
    queue_sync();
    queue_conflict_free(100, 80, 10);
    pad_lanes();
    queue_marker(1, next_tag);
    wait_lanes();
    set_lane_enable(1'b0);
    core_cycles(200);
    set_lane_enable(1'b1);
    queue_sync();

    // lane disable meeting a frame end on either side of its drain start
    for (int offset = 0; offset < 16; offset++) begin
      queue_conflict_free(100, 80, 10);
      wait_lanes();
      fork
        set_lane_enable(1'b0);
      join_none
      @(posedge ring_in_valid);
      @(negedge ring_in_valid);
      #(6.0 + 0.9 * offset);
      end_frame();
      wait (!disable_pending && !lane_enable);
      drop_lane_queues();
      settle_disabled_frame();
      set_lane_enable(1'b1);
      queue_sync();
    end

    // lane disable in mid-frame discards the partial frame
    queue_conflict_free(300, 80, 10);
    core_cycles(150);
    set_lane_enable(1'b0);
    drop_lane_queues();
    core_cycles(300);
    set_lane_enable(1'b1);
    queue_sync();
    queue_conflict_free(200, 80, 10);
    run_frame();
    check_status();
  endtask

  // the stream stalled with beat k offered and the FIFO full behind it, so a reset meets a
  // known drain state
  task automatic frame_stalled_at(int beat);
    stall_at_beat = beat;
    queue_conflict_free(300, 60, 10);
    end_frame();
    wait_lanes();
    wait_stall();
    fab_cycles(STALL_SETTLE_CYCLES);
    stall_settled = 1'b1;
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    bit accepted;
    bit returned;
    int beats [6];
    bring_up();
    queue_conflict_free(200, 80, 10);
    run_frame();

    // mid-traffic, with beats still offered when the reset ends
    queue_conflict_free(1500, 100, 10);
    core_cycles(400);
    pulse_resets(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
    while (core_reset_ring) begin
      @(negedge clk_ring);
    end
    write_once(ADDRESS_DIM_THRESHOLD, 32'd1, accepted, 1'b0, 1'b1);
    if (!accepted) begin
      fail("staged write refused in the first ring cycle after the core reset");
    end
    core_cycles(200);
    read_register(ADDRESS_CONTROL, value);
    check_status();
    recover_core();
    queue_conflict_free(300, 80, 10);
    run_frame();

    // a long reset refuses writes and core-side reads
    write_register(ADDRESS_TABLE_ADDR, 32'h0000_0105);
    set_resets(1'b1, 1'b0, 1'b0, 1'b0);
    ring_cycles(4);
    write_once(ADDRESS_IRF_A, 32'h0000_0777, accepted);
    write_once(ADDRESS_TABLE_DATA, 32'h0012_3456, accepted);
    write_once(ADDRESS_CONTROL, 32'd1, accepted);
    ring_packet(COMMAND_READ, 1'b0, ADDRESS_STATUS, 32'h0, returned, accepted, value);
    if (accepted) begin
      fail("core-side read answered during a core reset");
    end
    read_register(ADDRESS_IRF_A, value);
    read_register(ADDRESS_TABLE_ADDR, value);
    enumerate(my_slice);
    set_resets(1'b1, 1'b0, 1'b0, 1'b1);
    ring_cycles(4);
    read_register(ADDRESS_TABLE_DATA, value);
    recover_core();
    queue_conflict_free(300, 80, 10);
    run_frame();

    // mid-drain, with the stream stalled at beats 0, 1, 140 and 511, and at the two beats where
    // the full FIFO ends one word before the last and at the last
    beats = '{0, 1, 140, LAST_PAIR_BEAT, LAST_PAIR_BEAT + 1, 511};
    foreach (beats[index]) begin
      frame_stalled_at(beats[index]);
      pulse_resets(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
      fab_cycles(10);
      release_stall();
      fab_cycles(40);
      check_status();
      recover_core();
      queue_conflict_free(300, 80, 10);
      run_frame();
    end

    // lanes enabled as soon as the ring sees the end of a core reset, so they align during
    // the bank clear with the frame's photons waiting behind the markers
    queue_conflict_free(400, 80, 10);
    core_cycles(150);
    pulse_resets(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
    sink_finish_cut();
    drop_lane_queues();
    queue_sync();
    queue_conflict_free(300, 100, 10);
    while (core_reset_ring) begin
      @(negedge clk_ring);
    end
    set_lane_enable(1'b1);
    learn_commit();
    run_frame();

    // a frame completes and a reset comes before its drain can start
    queue_conflict_free(200, 80, 10);
    end_frame();
    wait_lanes();
    core_cycles(2);
    pulse_resets(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
    ring_cycles(20);
    recover_core();
    queue_conflict_free(300, 80, 10);
    run_frame();
    check_status();
  endtask

  task automatic run_reset_fab();
    int beats [6];
    bring_up();
    queue_conflict_free(200, 80, 10);
    run_frame();

    // mid-traffic, where the lanes pause and the frame goes on
    queue_conflict_free(1200, 100, 10);
    core_cycles(400);
    expect_ready_after_fab = 1'b1;
    fork
      pulse_resets(1'b0, 1'b1, 1'b0, MIN_RESET_NS);
    join_none
    check_status();
    expect_ready_after_fab = 1'b0;
    run_frame();

    // Mid-drain at beats 0, 1, 140 and 511, and with the stream flowing. With the FIFO full
    // and the last pair waiting on credit the frame is lost, and one beat later it was pushed
    // whole and only its tail is dropped.
    beats = '{0, 1, 140, LAST_PAIR_BEAT, LAST_PAIR_BEAT + 1, 511};
    foreach (beats[index]) begin
      frame_stalled_at(beats[index]);
      pulse_resets(1'b0, 1'b1, 1'b0, MIN_RESET_NS);
      release_stall();
      core_cycles(1500);
      check_status();
      queue_conflict_free(300, 80, 10);
      run_frame();
    end
    stall_at_beat = 150;
    queue_conflict_free(300, 60, 10);
    end_frame();
    wait_lanes();
    wait_stall();
    release_stall();
    fab_cycles(120);
    pulse_resets(1'b0, 1'b1, 1'b0, MIN_RESET_NS);
    core_cycles(1500);
    queue_conflict_free(300, 80, 10);
    run_frame();
    check_status();
  endtask

  task automatic run_reset_ring();
    logic [31:0] value;
    bit accepted;
    bit returned;
    int beats [4];
    bring_up();
    queue_conflict_free(200, 80, 10);
    run_frame();

    // mid-traffic and mid-packet
    queue_conflict_free(2500, 100, 10);
    core_cycles(300);
    expect_ready_high = 1'b1;
    hook_armed = 1'b1;
    hook_delay_ns = 25.0;
    hook_core = 1'b0;
    hook_fab = 1'b0;
    hook_ring = 1'b1;
    ring_packet(COMMAND_WRITE, 1'b0, ADDRESS_IRF_A, 32'h0000_0400, returned, accepted, value);
    if (returned) begin
      fail("packet cut by a ring reset came back whole");
    end
    ring_cycles(20);
    pulse_resets(1'b0, 1'b0, 1'b1, MIN_RESET_NS);
    while (ring_reset_ring) begin
      @(negedge clk_ring);
    end
    // a packet whose first byte meets the first edge out of reset is ignored
    enumerate_ignored();
    ring_cycles(2);
    write_once(ADDRESS_IRF_B, 32'h0000_0100, accepted);
    if (accepted) begin
      fail("write taken after a ring reset before enumeration");
    end
    write_once(ADDRESS_IRF_B, 32'h0000_0100, accepted, 1'b1);
    if (accepted) begin
      fail("broadcast write kept accept after a ring reset before enumeration");
    end
    enumerate(4'($urandom_range(14)));
    read_register(ADDRESS_ID, value);
    read_register(ADDRESS_TABLE_ADDR, value);
    check_commit(1'b0);
    for (int address = ADDRESS_IRF_A; address < ADDRESS_REGION_BASE + 2 * regions; address++) begin
      if (staged(8'(address))) begin
        read_register(8'(address), value);
      end
    end
    wait_lanes();
    expect_ready_high = 1'b0;
    run_frame();

    // mid-drain at beats 0, 1, 140 and 511
    beats = '{0, 1, 140, 511};
    foreach (beats[index]) begin
      frame_stalled_at(beats[index]);
      pulse_resets(1'b0, 1'b0, 1'b1, MIN_RESET_NS);
      release_stall();
      wait_output();
      ring_cycles(2);
      enumerate(4'($urandom_range(14)));
      queue_conflict_free(300, 80, 10);
      run_frame();
    end

    // a pending commit is cleared by the reset, so the next frame keeps the active set
    write_settings();
    commit_settings();
    pulse_resets(1'b0, 1'b0, 1'b1, MIN_RESET_NS);
    ring_cycles(2);
    enumerate(4'($urandom_range(14)));
    check_commit(1'b0);
    queue_conflict_free(300, 80, 10);
    run_frame();
    write_settings();
    commit_settings();
    queue_conflict_free(300, 80, 10);
    run_frame();
    check_status();
  endtask

  task automatic enumerate_ignored();
    bit returned;
    bit accepted;
    logic [31:0] data_back;
    ring_packet(COMMAND_ENUMERATE, 1'b0, 8'h00, 32'd3, returned, accepted, data_back, 1'b1);
    if (returned) begin
      fail("packet starting at the first cycle_edge after the ring reset was taken");
    end
    node_enumerated = 1'b0;
  endtask

  task automatic run_reset_all();
    int beats [2];
    bring_up(1'b1, MIN_RESET_NS);
    queue_conflict_free(300, 80, 10);
    run_frame();

    // mid-drain with traffic waiting, all three at once with random inputs
    stall_at_beat = 140;
    queue_conflict_free(300, 60, 10);
    end_frame();
    queue_conflict_free(300, 90, 10);
    wait_stall();
    inputs_random = 1'b1;
    pulse_resets(1'b1, 1'b1, 1'b1, MIN_RESET_NS);
    inputs_random = 1'b0;
    ring_in_valid = 1'b0;
    release_stall();
    ring_cycles(3);
    recover_all();
    queue_conflict_free(300, 80, 10);
    run_frame();

    // core and result stream together with the FIFO full, in mid-packet and with the last
    // pair waiting on credit
    beats = '{140, LAST_PAIR_BEAT};
    foreach (beats[index]) begin
      frame_stalled_at(beats[index]);
      pulse_resets(1'b1, 1'b1, 1'b0, MIN_RESET_NS);
      release_stall();
      fab_cycles(40);
      check_status();
      recover_core();
      queue_conflict_free(300, 80, 10);
      run_frame();
    end

    // mid-traffic
    queue_conflict_free(1500, 100, 10);
    core_cycles(500);
    inputs_random = 1'b1;
    pulse_resets(1'b1, 1'b1, 1'b1, MIN_RESET_NS);
    inputs_random = 1'b0;
    ring_in_valid = 1'b0;
    ring_cycles(3);
    recover_all();
    queue_conflict_free(300, 80, 10);
    run_frame();
    check_status();
  endtask

  // recovery after all three resets, which keeps the tables
  task automatic recover_all();
    sink_finish_cut();
    drop_lane_queues();
    enumerate(4'($urandom_range(14)));
    write_settings();
    commit_settings();
    set_lane_enable(1'b1);
    queue_sync();
  endtask

  task automatic run_reset_crossing();
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    bit accepted;
    bit returned;
    int bin;
    real offsets [15];
    bring_up();
    queue_conflict_free(200, 80, 10);
    run_frame();

    // One read frees a slot of the full FIFO, and a core reset, a result stream reset or both
    // meet the read pointer's step into clk_core, the refill's issue and write, and its write
    // pointer's step into clk_fab.
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < CROSSING_OFFSETS; offset++) begin
        stall_at_beat = 20;
        queue_conflict_free(200, 60, 10);
        end_frame();
        wait_lanes();
        wait_stall();
        fab_cycles(STALL_SETTLE_CYCLES);
        stall_at_beat = 21;
        stalled_at_target = 1'b0;
        fab_cycles(offset + 1);
        pulse_resets(which != 1, which != 0, 1'b0, MIN_RESET_NS);
        fab_cycles(8);
        release_stall();
        fab_cycles(60);
        if (which != 1) begin
          recover_core();
        end else begin
          core_cycles(1400);
        end
      end
      queue_conflict_free(300, 80, 10);
      run_frame();
    end

    // a table write or a fetch crossing the bridge, met by a core or a ring reset
    offsets = '{0.0, 0.9, 1.8, 2.7, 3.6, 4.5, 5.4, 7.2, 9.0, 12.0, 16.0, 22.0, 28.0, 35.0, 45.0};
    for (int which = 0; which < 2; which++) begin
      for (int index = 0; index < 15; index++) begin
        bin = int'($urandom_range(table_bins - 1));
        write_register(ADDRESS_TABLE_ADDR, {23'd0, 1'(index % 2), 8'(bin)});
        old_word = model.read_table(index % 2, bin);
        new_word = random_table_word();
        hook_armed = 1'b1;
        hook_delay_ns = 65.0 + offsets[index];
        hook_core = which == 0;
        hook_fab = 1'b0;
        hook_ring = which == 1;
        ring_packet(index < 10 ? COMMAND_WRITE : COMMAND_READ, 1'b0, ADDRESS_TABLE_DATA, new_word,
                    returned, accepted, value);
        ring_cycles(12);
        if (which == 1) begin
          enumerate(4'($urandom_range(14)));
        end
        write_register(ADDRESS_TABLE_ADDR, {23'd0, 1'(index % 2), 8'(bin)});
        read_register(ADDRESS_TABLE_DATA, value, 1'b0);
        if (index < 10 && which == 0 && value !== (accepted ? {8'd0, new_word[23:0]} : old_word)) begin
          fail($sformatf("table word %h after a core reset met its write (accept %0b, old %h, new %h)",
                         value, accepted, old_word, new_word));
        end else if (index < 10 && value !== old_word && value !== {8'd0, new_word[23:0]}) begin
          fail($sformatf("table word %h after a reset met its write (old %h, new %h)", value,
                         old_word, new_word));
        end else if (index >= 10 && value !== old_word) begin
          fail($sformatf("table word %h after a reset met its fetch, expected %h", value, old_word));
        end
        model.write_table(index % 2, bin, value);
        if (which == 0) begin
          recover_core(1'b0);
          core_cycles(20);
        end
      end
      queue_sync();
      queue_conflict_free(400, 80, 10);
      run_frame();
      if (which == 1) begin
        write_settings();
        commit_settings();
        queue_conflict_free(200, 80, 10);
        run_frame();
      end
    end
    check_status();
  endtask

  // ring writes against a core reset

  typedef struct {
    int          kind;
    bit          lane;
    int          bin;
    logic [31:0] old_word;
    logic [31:0] word;
    longint      header_edge;
    real         header_ns;
    bit          accepted;
    int          accept_rule;
  } window_write_t;

  localparam int WRITE_NONE = -1;
  localparam int WRITE_CONTROL = 0;
  localparam int WRITE_TABLE = 1;
  localparam int EITHER = 2;

  function automatic string window_kind(int kind);
    return kind == WRITE_CONTROL ? "CONTROL" : "TABLE_DATA";
  endfunction

  function automatic string either_text(int value);
    return value == EITHER ? "0 or 1" : $sformatf("%0d", value);
  endfunction

  // The node judges a write in the cycle before it launches the header, so the ring's view
  // of the core reset after the edge that follows the header's sampling edge decides.
  function automatic int accept_rule(longint header_edge, bit bridge_may_be_busy);
    if (ring_hist_core_reset[int'((header_edge + 1) % HISTORY)]) begin
      return 0;
    end
    return bridge_may_be_busy ? EITHER : 1;
  endfunction

  // An accepted CONTROL write is applied 14 to 16 clk_core cycles after the clk_ring edge that
  // samples ring_in_valid low behind the packet, so one that the core saw the reset before is
  // held, and one applied earlier is cleared.
  function automatic int enable_after_reset(real header_ns);
    real period;
    real valid_low_ns;
    period = 2.0 * core_half_ns;
    valid_low_ns = header_ns + 12.0 * RING_HALF_NS;
    if (core_reset_seen_ns < valid_low_ns + 13.0 * period) begin
      return 1;
    end
    if (core_reset_seen_ns > valid_low_ns + 17.0 * period) begin
      return 0;
    end
    return EITHER;
  endfunction

  task automatic window_pulse(real delay_ns);
    #(delay_ns);
    pulse_resets(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
    window_pulse_done = 1'b1;
  endtask

  task automatic window_prepare(int kind, int index, ref window_write_t item);
    item.kind = kind;
    item.accepted = 1'b0;
    item.accept_rule = 1;
    if (kind != WRITE_TABLE) begin
      return;
    end
    item.lane = 1'(index % 2);
    item.bin = (index / 2) % TABLE_BINS;
    item.old_word = model.read_table(int'(item.lane), item.bin);
    do begin
      item.word = random_table_word();
    end while (item.word[23:0] == item.old_word[23:0]);
    write_register(ADDRESS_TABLE_ADDR, {23'd0, item.lane, 8'(item.bin)});
    window_bins.push_back(2 * item.bin + int'(item.lane));
  endtask

  task automatic window_send(ref window_write_t item, input bit bridge_may_be_busy);
    item.header_edge = ring_cycle + 1;
    item.header_ns = $realtime + RING_HALF_NS;
    if (item.kind == WRITE_CONTROL) begin
      write_once(ADDRESS_CONTROL, 32'd1, item.accepted, 1'b0, 1'b1);
    end else begin
      write_once(ADDRESS_TABLE_DATA, item.word, item.accepted, 1'b0, 1'b1);
    end
    item.accept_rule = accept_rule(item.header_edge, bridge_may_be_busy);
    if (item.accept_rule != EITHER && item.accepted != item.accept_rule[0]) begin
      fail($sformatf("%s write with its header at ring edge %0d: accept %0b, the manual gives %0d",
                     window_kind(item.kind), item.header_edge, item.accepted, item.accept_rule));
    end
  endtask

  // resend a refused write, which must then be applied once
  task automatic window_resend(ref window_write_t item);
    if (item.kind == WRITE_CONTROL) begin
      set_lane_enable(1'b1);
    end else begin
      write_register(ADDRESS_TABLE_ADDR, {23'd0, item.lane, 8'(item.bin)});
      write_register(ADDRESS_TABLE_DATA, item.word);
    end
  endtask

  task automatic window_table_outcome(window_write_t item, output string text);
    logic [31:0] value;
    logic [31:0] expected;
    read_register(ADDRESS_TABLE_ADDR, value);
    write_register(ADDRESS_TABLE_ADDR, {23'd0, item.lane, 8'(item.bin)});
    read_register(ADDRESS_TABLE_DATA, value, 1'b0);
    expected = item.accepted ? {8'd0, item.word[23:0]} : item.old_word;
    if (value !== expected) begin
      fail($sformatf("lane %0d bin %0d reads %h after the reset, expected the %s word %h", item.lane,
                     item.bin, value, item.accepted ? "new" : "old", expected));
    end
    if (value === {8'd0, item.word[23:0]}) begin
      text = $sformatf("lane %0d bin %0d holds the new word", item.lane, item.bin);
    end else if (value === item.old_word) begin
      text = $sformatf("lane %0d bin %0d holds the old word", item.lane, item.bin);
    end else begin
      text = $sformatf("lane %0d bin %0d holds %h", item.lane, item.bin, value);
    end
  endtask

  // leading: a write whose header passes `offset` clk_ring cycles after the edge at which the
  // ring begins to see the core reset; trailing: a write in the first clk_ring cycle after the
  // ring sees the reset end
  task automatic window_case(int leading_kind, int offset, int trailing_kind, int index);
    window_write_t leading;
    window_write_t trailing;
    real fall_ns;
    logic [31:0] value;
    int expected_enable;
    bit enabled;
    string text;
    string outcome;

    // lanes closed by a core reset, since a lane disable would start a bank clear
    if (lane_enable) begin
      pulse_resets(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
      ring_cycles(4);
      sink_finish_cut();
      drop_lane_queues();
      learn_commit();
    end
    leading.kind = WRITE_NONE;
    trailing.kind = WRITE_NONE;
    if (leading_kind != WRITE_NONE) begin
      window_prepare(leading_kind, index, leading);
    end
    if (trailing_kind != WRITE_NONE) begin
      window_prepare(trailing_kind, index + 1, trailing);
    end
    enable_pending = leading_kind == WRITE_CONTROL || trailing_kind == WRITE_CONTROL;

    // the pin falls just after a clk_ring edge, so the ring sees it almost 20 ns later
    @(negedge clk_ring);
    fall_ns = $realtime + RING_HALF_NS + 2.0 * RING_HALF_NS * (WINDOW_FALL_EDGE - 1)
              + WINDOW_FALL_PHASE_NS;
    window_pulse_done = 1'b0;
    fork
      window_pulse(fall_ns - $realtime);
      begin
        wait (rst_core_n === 1'b0);
        #0.01;
        enable_pending = leading_kind == WRITE_CONTROL || trailing_kind == WRITE_CONTROL;
      end
    join_none
    if (leading_kind != WRITE_NONE) begin
      ring_cycles(WINDOW_FALL_EDGE + 1 + offset);
      window_send(leading, 1'b0);
    end
    wait (window_pulse_done);
    while (core_reset_ring) begin
      @(negedge clk_ring);
    end
    if (trailing_kind != WRITE_NONE) begin
      window_send(trailing, leading.kind != WRITE_NONE && leading.accepted);
    end

    ring_cycles(4);
    sink_finish_cut();
    drop_lane_queues();
    learn_commit();

    // lane_enable: set by an accepted write unless the core applied it before the reset
    expected_enable = 0;
    if (leading.kind == WRITE_CONTROL && leading.accepted) begin
      expected_enable = enable_after_reset(leading.header_ns);
    end
    if (trailing.kind == WRITE_CONTROL && trailing.accepted) begin
      expected_enable = 1;
    end
    read_register(ADDRESS_CONTROL, value, 1'b0);
    enabled = value[0];
    if (value !== {31'd0, enabled} || (expected_enable != EITHER && enabled != expected_enable[0])) begin
      fail($sformatf("CONTROL reads %h after the reset, expected lane_enable %s", value,
                     either_text(expected_enable)));
    end
    outcome = $sformatf("lane_enable %0b (expected %s)", enabled, either_text(expected_enable));
    if (leading.kind == WRITE_TABLE) begin
      window_table_outcome(leading, text);
      outcome = {outcome, ", ", text};
    end
    if (trailing.kind == WRITE_TABLE) begin
      window_table_outcome(trailing, text);
      outcome = {outcome, ", ", text};
    end

    if (leading.kind != WRITE_NONE && trailing.kind == WRITE_NONE) begin
      $display("reset_window %s, header at ring offset %0d (%0.1f ns from the rst_core_n fall): accept %0b (manual %s), %s",
               window_kind(leading.kind), offset, leading.header_ns - fall_ns, leading.accepted,
               either_text(leading.accept_rule), outcome);
    end else if (leading.kind != WRITE_NONE) begin
      $display("reset_window %s, header at ring offset %0d (%0.1f ns from the rst_core_n fall): accept %0b (manual %s), then %s in the first ring cycle after the reset: accept %0b (manual %s), %s",
               window_kind(leading.kind), offset, leading.header_ns - fall_ns, leading.accepted,
               either_text(leading.accept_rule), window_kind(trailing.kind), trailing.accepted,
               either_text(trailing.accept_rule), outcome);
    end else begin
      $display("reset_window %s, header in the first ring cycle after the reset: accept %0b (manual %s), %s",
               window_kind(trailing.kind), trailing.accepted, either_text(trailing.accept_rule), outcome);
    end

    // lanes open after lane_enable and a frame against the model, or closed with beats waiting
    enable_pending = 1'b0;
    lane_enable = enabled;
    if (enabled) begin
      lane_state[0] = LANE_SYNC;
      lane_state[1] = LANE_SYNC;
      ready_check_from = max_edge(ready_check_from == NEVER ? 0 : ready_check_from, core_cycle + 200);
      queue_sync();
      queue_conflict_free(60, 60, 10);
      run_frame();
    end else begin
      queue_marker(0, next_tag);
      queue_marker(1, next_tag);
      core_cycles(64);
      drop_lane_queues();
    end

    // a write refused behind the held request is sent again and applied once
    if (trailing.kind != WRITE_NONE && !trailing.accepted) begin
      window_resend(trailing);
      trailing.accepted = 1'b1;
      if (trailing.kind == WRITE_TABLE) begin
        window_table_outcome(trailing, text);
      end else begin
        read_register(ADDRESS_CONTROL, value);
      end
    end
  endtask

  task automatic run_reset_window();
    int index;
    bring_up(1'b0, 100.0, 1'b0);

    // header swept across the pin fall and the 20 ns before the ring sees the reset
    index = 0;
    for (int kind = WRITE_CONTROL; kind <= WRITE_TABLE; kind++) begin
      for (int offset = -10; offset <= 3; offset++) begin
        window_case(kind, offset, WRITE_NONE, index);
        index++;
      end
    end

    // the first ring cycle after the reset, alone and behind a request held through it
    window_case(WRITE_NONE, 0, WRITE_CONTROL, index);
    window_case(WRITE_NONE, 0, WRITE_TABLE, index + 2);
    window_case(WRITE_CONTROL, -5, WRITE_TABLE, index + 4);
    window_case(WRITE_TABLE, -5, WRITE_CONTROL, index + 6);

    // every rewritten word used by a frame
    if (!lane_enable) begin
      set_lane_enable(1'b1);
    end
    queue_sync();
    foreach (window_bins[position]) begin
      queue_photon(window_bins[position] % 2, int'($urandom_range(1023)), window_bins[position] / 2);
      queue_photon(window_bins[position] % 2, int'($urandom_range(1023)), window_bins[position] / 2);
    end
    queue_conflict_free(100, 60, 10);
    run_frame();
    check_status();
  endtask

  // watchdog

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Each test runs in its own process, so the simulator builds it as its own coroutine
  // instead of one that holds every test, which the C++ compiler is slow to take.
  task automatic run_test();
    case (test_name)
      "workload": fork run_workload(); join
      "idle": fork run_idle(); join
      "conflicts": fork run_conflicts(); join
      "saturation": fork run_saturation(); join
      "backpressure": fork run_backpressure(); join
      "ring": fork run_ring(); join
      "markers": fork run_markers(); join
      "reset_core": fork run_reset_core(); join
      "reset_fab": fork run_reset_fab(); join
      "reset_ring": fork run_reset_ring(); join
      "reset_all": fork run_reset_all(); join
      "reset_crossing": fork run_reset_crossing(); join
      "reset_window": fork run_reset_window(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // The next test of a run starts from all three resets, with the bench's counters and
  // gate rule records kept.
  task automatic restart_bench();
    int kept_errors;
    longint kept_core;
    longint kept_fab;
    longint kept_ring;
    set_resets(1'b1, 1'b1, 1'b1, 1'b0);
    ring_in_valid = 1'b0;
    ring_cycles(3);
    kept_errors = errors;
    kept_core = core_cycle;
    kept_fab = fab_cycle;
    kept_ring = ring_cycle;
    init_state();
    errors = kept_errors;
    core_cycle = kept_core;
    fab_cycle = kept_fab;
    ring_cycle = kept_ring;
  endtask

  // several tests run one after the other when +test names them joined by '+'
  function automatic void split_tests(string list, ref string names [$]);
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == "+") begin
        if (index > start) begin
          names.push_back(list.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
  endfunction

  initial begin
    string test_list;
    string names [$];
    init_gate_rules();
    init_state();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.001;
    -> bench_started;
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    split_tests(test_list, names);
    $display("clk_core period %0.4f ns", 2.0 * core_half_ns);
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    foreach (names[index]) begin
      test_name = names[index];
      if (index > 0) begin
        restart_bench();
      end
      $display("test %s seed %0d", test_name, seed);
      run_test();
      wait_lanes();
      wait_output();
      core_cycles(100);
      if (expected_beats.size() != 0 || beat_index != 0) begin
        fail("result stream left a packet open");
      end
      $display("%s: %0d frames ended, %0d packets received, %0d photons taken, %0d ring packets",
               test_name, frames_ended, frames_received, photons_taken, packets_sent);
      $display("%s: drain rate checked on %0d packets, widest spread %0.4f ns, limit %0.4f ns",
               test_name, rate_packets, rate_spread_widest, 2.0 * FAB_HALF_NS + RATE_SLACK_NS);
    end
    gate_report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
