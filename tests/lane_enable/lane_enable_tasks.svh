localparam int CLEAR_CYCLES = 128;
localparam real RING_PACKET_END_NS = 15.0 * RING_HALF_NS;
localparam int WATCH_CYCLES = 40000;
localparam int PACKET_WAIT_CYCLES = 4000;
localparam int OFFSET_SWEEP_FROM = -12;
localparam int OFFSET_SWEEP_TO = 10;
localparam int OFFSET_COVERED_FROM = -6;
localparam int OFFSET_COVERED_TO = 4;
localparam int PERIOD_POINTS = 64;

// the clear after a disable starts about 48 cycles after the packet, so this is its middle
localparam int CLEAR_MIDDLE_AFTER_DISABLE = 112;

longint watch_ready_edge [2];
longint watch_marker_edge [2];
longint watch_release_edge;
longint watch_photon_edge;
longint watch_waiting_edge;
bit watch_running;
longint last_pair_edge;
longint clear_reference_edge;
longint enable_end_edge;
real reset_edge_after_rise_ns;
bit offset_reached [int];
int points_failed;

// clk_core edges up to a moment in the past, with the period unchanged since
function automatic longint edge_of(real at_ns);
  real period;
  longint later;
  period = 2.0 * core_half_ns;
  later = 0;
  if (core_edge_ns > at_ns) begin
    later = longint'($floor((core_edge_ns - at_ns) / period - 0.0001)) + 1;
  end
  return core_cycle - later;
endfunction

// The lanes are driven at the falling edge, so they are sampled a little after it, before
// the rising edge that makes a transfer. Each edge is the one that launched the ready seen,
// or the one that makes the transfer.
task automatic watch_lanes(longint cycles);
  longint limit;
  longint edge_number;
  bit ready [2];
  limit = core_cycle + cycles;
  for (int lane = 0; lane < 2; lane++) begin
    watch_ready_edge[lane] = -1;
    watch_marker_edge[lane] = -1;
  end
  watch_release_edge = -1;
  watch_photon_edge = -1;
  watch_waiting_edge = -1;
  watch_running = 1'b1;
  while (watch_photon_edge < 0 && core_cycle < limit) begin
    @(negedge clk_core);
    #0.1;
    edge_number = core_cycle;
    for (int lane = 0; lane < 2; lane++) begin
      ready[lane] = lane_ready(lane) === 1'b1;
      if (ready[lane] && watch_ready_edge[lane] < 0) begin
        watch_ready_edge[lane] = edge_number;
      end
    end
    if (watch_marker_edge[0] >= 0 && watch_marker_edge[1] >= 0) begin
      if (ready[0] && ready[1] && watch_release_edge < 0) begin
        watch_release_edge = edge_number;
      end
    end else if (watch_marker_edge[0] >= 0 && ready[0] && watch_waiting_edge < 0) begin
      watch_waiting_edge = edge_number;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (photon_valid[lane] !== 1'b1 || !ready[lane]) begin
        continue;
      end
      if (photon_eof[lane] === 1'b1) begin
        if (watch_marker_edge[lane] < 0) begin
          watch_marker_edge[lane] = edge_number + 1;
        end
      end else if (watch_marker_edge[0] >= 0 && watch_marker_edge[1] >= 0
                   && watch_photon_edge < 0) begin
        watch_photon_edge = edge_number + 1;
      end
    end
  end
  watch_running = 1'b0;
endtask

// Beat LAST_PAIR_BEAT holds the last pixel pair's FIFO slot, so the sweep cannot end
// before that beat is taken.
task automatic watch_last_pair(longint packet);
  last_pair_edge = -1;
  wait (frames_received > packet || beat_index > LAST_PAIR_BEAT);
  last_pair_edge = core_cycle;
endtask

function automatic string signed_text(longint value);
  return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
endfunction

function automatic string edge_text(longint edge_number, longint reference);
  return edge_number < 0 ? "never" : signed_text(edge_number - reference);
endfunction

task automatic run_lane_enable_drain(bit stalled);
  string name;
  longint frame_end_edge;
  longint disable_edge;
  longint enable_edge;
  longint sweep_bound;
  longint packet;
  name = stalled ? "lane_enable_drain_stalled" : "lane_enable_drain";
  bring_up();
  queue_conflict_free(200, 80, 10);
  run_frame();

  // frame drained with the stream flowing or held back in long stretches
  if (stalled) begin
    tready_mode = TREADY_BURST;
    burst_on = 4;
    burst_off = 100;
  end
  packet = frames_received;
  fork
    watch_last_pair(packet);
  join_none
  queue_conflict_free(300, 90, 10);
  end_frame();
  wait_lanes();
  frame_end_edge = last_frame_end_edge;

  // lanes closed in the sweep, with SYNC beats and the next frame waiting at the ports
  set_lane_enable(1'b0);
  disable_edge = edge_of(last_packet_end_ns);
  for (int cycle = 0; cycle < 5; cycle++) begin
    queue_photon(0, int'($urandom_range(1023)), random_microtime());
    queue_photon(1, int'($urandom_range(1023)), random_microtime());
  end
  queue_sync();
  queue_conflict_free(200, 80, 10);
  end_frame();
  core_cycles(100);

  // opened again while the sweep runs
  lanes_held_until = 0;
  fork
    watch_lanes(WATCH_CYCLES);
  join_none
  set_lane_enable(1'b1);
  enable_edge = edge_of(last_packet_end_ns);
  core_cycles(8);
  if (core_cycle >= frame_end_edge + DRAIN_SWEEP && last_pair_edge >= 0) begin
    fail("bench: the sweep may have ended before lane_enable was set again");
  end
  for (int lane = 0; lane < 2; lane++) begin
    if (watch_ready_edge[lane] < 0) begin
      fail($sformatf("photon%0d_ready still 0 %0d cycles after the packet that set lane_enable again, with the drain of the frame still sweeping",
                     lane, core_cycle - enable_edge));
    end
  end
  $display("%s: lane_enable 0 at edge %s and 1 at edge %s from the later marker, ready from %s and %s",
           name, edge_text(disable_edge, frame_end_edge), edge_text(enable_edge, frame_end_edge),
           edge_text(watch_ready_edge[0], frame_end_edge), edge_text(watch_ready_edge[1], frame_end_edge));

  // markers aligned in the sweep, frame accumulated after the sweep and the bank clear
  wait ((watch_marker_edge[0] >= 0 && watch_marker_edge[1] >= 0) || !watch_running);
  ready_check_from = NEVER;
  wait (watch_photon_edge >= 0 || !watch_running);
  ready_check_from = core_cycle + 200;
  if (watch_photon_edge < 0) begin
    fail($sformatf("no photon of the frame after the SYNC markers taken within %0d cycles", WATCH_CYCLES));
  end else if (last_pair_edge < 0) begin
    fail($sformatf("lanes accumulate from edge %s, before beat %0d of the drained frame left, so before its sweep ended",
                   edge_text(watch_photon_edge, frame_end_edge), LAST_PAIR_BEAT));
  end else begin
    sweep_bound = max_edge(frame_end_edge + DRAIN_SWEEP, last_pair_edge) + CLEAR_CYCLES;
    if (watch_photon_edge < sweep_bound) begin
      fail($sformatf("lanes accumulate from edge %s, before the sweep and the bank clear could end (edge %s at the earliest)",
                     edge_text(watch_photon_edge, frame_end_edge), edge_text(sweep_bound, frame_end_edge)));
    end
  end
  $display("%s: SYNC markers taken at %s and %s, beat %0d of the drained frame taken at %s, next frame accumulated from %s",
           name, edge_text(watch_marker_edge[0], frame_end_edge), edge_text(watch_marker_edge[1], frame_end_edge),
           LAST_PAIR_BEAT, edge_text(last_pair_edge, frame_end_edge), edge_text(watch_photon_edge, frame_end_edge));
  tready_mode = TREADY_ALWAYS;
  wait_lanes();
  wait_output();

  // later frames keep their own packets
  queue_conflict_free(200, 80, 10);
  run_frame();
  queue_conflict_free(200, 80, 10);
  run_frame();
  check_status();
endtask

// lane 0's marker waiting at the closed port and lane 1's a few cycles behind a photon, or
// both markers waiting, then a frame of 100 photons a lane
function automatic void queue_late_enable(bit both_markers);
  queue_marker(0, next_tag);
  if (!both_markers) begin
    queue_photon(1, int'($urandom_range(1023)), random_microtime());
    queue_idle(1, 3);
  end
  queue_marker(1, next_tag);
  next_tag++;
  pad_lanes();
  queue_conflict_free(100, 100, 10);
  end_frame();
endfunction

task automatic check_packet_end(real expected_ns);
  if (last_packet_end_ns - expected_ns > 0.01 || expected_ns - last_packet_end_ns > 0.01) begin
    fail($sformatf("bench: the CONTROL write ended at %0.3f ns, not at %0.3f ns, so it was refused at first",
                   last_packet_end_ns, expected_ns));
  end
endtask

// The pin rises lead_ns before the end of the enable packet, which starts at a clk_ring
// falling edge. The calibration enables the lanes as soon as the ring sees the reset end.
task automatic clear_reset_point(bit calibrate, real lead_ns);
  real start_ns;
  real end_ns;
  real rise_ns;
  @(negedge clk_ring);
  start_ns = $realtime + 80.0 * RING_HALF_NS;
  end_ns = start_ns + RING_PACKET_END_NS;
  rise_ns = calibrate ? $realtime + MIN_RESET_NS + 2.0 : end_ns - lead_ns;
  #(rise_ns - MIN_RESET_NS - 1.0 - $realtime);
  set_resets(1'b1, 1'b0, 1'b0, 1'b0);
  wait (core_reset_core);
  drop_lane_queues();
  queue_late_enable(calibrate);
  #(rise_ns - $realtime);
  set_resets(1'b1, 1'b0, 1'b0, 1'b1);
  rise_ns = $realtime;
  wait (!core_reset_core);
  clear_reference_edge = core_cycle;
  reset_edge_after_rise_ns = core_edge_ns - rise_ns;
  fork
    watch_lanes(WATCH_CYCLES);
  join_none
  if (calibrate) begin
    while (core_reset_ring) begin
      @(negedge clk_ring);
    end
  end else begin
    while (core_reset_ring && $realtime < start_ns - 3.0 * RING_HALF_NS) begin
      @(negedge clk_ring);
    end
    if (core_reset_ring || $realtime > start_ns - RING_HALF_NS) begin
      fail("bench: the enable packet cannot start where planned");
    end
    #(start_ns - RING_HALF_NS - $realtime);
  end
  set_lane_enable(1'b1);
  if (!calibrate) begin
    check_packet_end(end_ns);
  end
  enable_end_edge = edge_of(last_packet_end_ns);
  sink_finish_cut();
  learn_commit();
endtask

// The enable packet ends ring_apart clk_ring cycles after the disable packet.
task automatic clear_disable_point(bit calibrate, int ring_apart);
  real start_ns;
  real end_ns;
  @(negedge clk_ring);
  start_ns = $realtime + 2.0 * RING_HALF_NS;
  end_ns = start_ns + RING_PACKET_END_NS;
  set_lane_enable(1'b0);
  check_packet_end(end_ns);
  clear_reference_edge = edge_of(end_ns);
  queue_late_enable(calibrate);
  fork
    watch_lanes(WATCH_CYCLES);
  join_none
  start_ns += 2.0 * RING_HALF_NS * ring_apart;
  end_ns += 2.0 * RING_HALF_NS * ring_apart;
  if ($realtime > start_ns - RING_HALF_NS) begin
    fail("bench: the enable packet cannot start where planned");
  end
  #(start_ns - RING_HALF_NS - $realtime);
  set_lane_enable(1'b1);
  check_packet_end(end_ns);
  enable_end_edge = edge_of(end_ns);
endtask

// A frame that is never sent leaves nothing further to judge in this point, and the next
// point's reset or disable takes it off the books.
task automatic wait_packet(output bit whole);
  longint limit;
  wait (watch_photon_edge >= 0 || !watch_running);
  wait_lanes();
  limit = core_cycle + PACKET_WAIT_CYCLES;
  while ((expected_beats.size() > 0 || beat_index != 0) && core_cycle < limit) begin
    @(negedge clk_core);
  end
  whole = expected_beats.size() == 0 && beat_index == 0;
  if (!whole) begin
    fail($sformatf("no packet for the frame after the late lane_enable within %0d cycles, %0d beats missing",
                   PACKET_WAIT_CYCLES, expected_beats.size()));
    expected_beats.delete();
    stream_frames.delete();
    beat_index = 0;
    head_offered = 1'b0;
    status_completed--;
    frames_ended--;
  end
endtask

// the enable's ready against the edge at which aligned lanes leave the clear
task automatic judge_late_enable(string name, int point, string setting, longint release_edges,
                                 longint tolerance, int errors_before, bit whole);
  longint offset;
  string outcome;
  if (watch_ready_edge[0] < 0) begin
    fail($sformatf("%s point %0d: photon0_ready never rose after lane_enable was set", name, point));
    points_failed++;
    return;
  end
  offset = watch_ready_edge[0] - clear_reference_edge - release_edges;
  offset_reached[int'(offset)] = 1'b1;
  if (watch_marker_edge[0] != watch_ready_edge[0] + 1) begin
    fail($sformatf("%s point %0d: lane 0 took its waiting marker at edge %s, not in its first ready cycle (edge %0d)",
                   name, point, edge_text(watch_marker_edge[0], clear_reference_edge),
                   watch_ready_edge[0] + 1 - clear_reference_edge));
  end
  if (watch_waiting_edge >= 0) begin
    fail($sformatf("%s point %0d: photon0_ready 1 in the cycle after edge %0d, %0d cycles after lane 0 took its marker and before lane 1's marker, so lane 0 is not WAITING",
                   name, point, watch_waiting_edge - clear_reference_edge,
                   watch_waiting_edge - watch_marker_edge[0] + 1));
  end
  if (watch_release_edge >= 0 && watch_release_edge < clear_reference_edge + release_edges - tolerance) begin
    fail($sformatf("%s point %0d: lanes left WAITING at edge %0d, before the clear ended (edge %0d)",
                   name, point, watch_release_edge - clear_reference_edge, release_edges));
  end
  outcome = errors == errors_before ? "pass" : "FAIL";
  if (errors != errors_before) begin
    points_failed++;
  end
  $display("%s point %0d: %s, ready at edge %0d (offset %s), marker 0 at %s, marker 1 at %s, lane 0 ready behind its marker %0b, accumulate from %s, packet %s: %s",
           name, point, setting, watch_ready_edge[0] - clear_reference_edge, signed_text(offset),
           edge_text(watch_marker_edge[0], clear_reference_edge), edge_text(watch_marker_edge[1], clear_reference_edge),
           watch_waiting_edge >= 0, edge_text(watch_photon_edge, clear_reference_edge),
           whole ? "whole" : "missing", outcome);
endtask

function automatic void late_enable_coverage(string name, int points);
  int lowest;
  int highest;
  lowest = OFFSET_SWEEP_TO + 100;
  highest = OFFSET_SWEEP_FROM - 100;
  foreach (offset_reached[offset]) begin
    lowest = offset < lowest ? offset : lowest;
    highest = offset > highest ? offset : highest;
  end
  for (int offset = OFFSET_COVERED_FROM; offset <= OFFSET_COVERED_TO; offset++) begin
    if (!offset_reached.exists(offset)) begin
      fail($sformatf("%s: no point put the enable's ready at offset %s, so the sweep may miss the last cycle of the clear",
                     name, signed_text(offset)));
    end
  end
  $display("%s: %0d points, offsets %s to %s, %s to %s required, %0d points failed",
           name, points, signed_text(lowest), signed_text(highest), signed_text(OFFSET_COVERED_FROM),
           signed_text(OFFSET_COVERED_TO), points_failed);
endfunction

// Offsets count from the edge at which aligned lanes leave WAITING after the clear, which
// the calibration measures, so the last cycle of the clear lies near offset 0.
task automatic run_lane_enable_clear_reset();
  string name;
  real period;
  real lead_ns;
  real rise_to_edge_ns;
  longint apply_edges;
  longint release_edges;
  int errors_before;
  int points;
  bit whole;
  name = "lane_enable_clear_reset";
  bring_up();
  queue_conflict_free(200, 80, 10);
  run_frame();
  period = 2.0 * core_half_ns;
  offset_reached.delete();
  points_failed = 0;

  // calibration
  clear_reset_point(1'b1, 0.0);
  wait_packet(whole);
  apply_edges = watch_ready_edge[0] - enable_end_edge;
  release_edges = watch_release_edge - clear_reference_edge;
  rise_to_edge_ns = reset_edge_after_rise_ns;
  if (watch_ready_edge[0] < 0 || watch_release_edge < watch_ready_edge[0] + 16 || !whole) begin
    fatal($sformatf("%s: calibration failed, ready at %0d, release at %0d, packet %0b", name,
                    watch_ready_edge[0], watch_release_edge, whole));
  end
  $display("%s: clk_core %0.4f ns, edges counted from the first out of reset, ready rises %0d edges after the enable packet ends, aligned lanes leave WAITING at edge %0d",
           name, period, apply_edges, release_edges);

  // sweep of the pin's rise against the enable packet, half a cycle a point
  points = 0;
  for (real target = OFFSET_SWEEP_FROM; target <= OFFSET_SWEEP_TO; target += 0.5) begin
    lead_ns = (target + release_edges - apply_edges) * period + rise_to_edge_ns;
    errors_before = errors;
    clear_reset_point(1'b0, lead_ns);
    wait_packet(whole);
    judge_late_enable(name, points, $sformatf("rst_core_n rose %0.2f ns before the enable packet ended", lead_ns),
                      release_edges, 0, errors_before, whole);
    points++;
  end
  late_enable_coverage(name, points);
  check_status();
endtask

// clk_core moves between points with no reset pin moved after it, since settle() counts
// clock edges from time zero. The half period is held to the 100 fs time step, so the
// bench's edge arithmetic matches the clock.
task automatic set_core_period(real period_ns);
  @(negedge clk_core);
  core_half_ns = $floor(period_ns / 2.0 / 0.0001 + 0.5) * 0.0001;
  core_cycles(16);
endtask

// The enable packet keeps a whole number of clk_ring cycles behind the disable packet, so
// the clk_core period moves the enable across the end of the clear.
task automatic run_lane_enable_clear_disable();
  string name;
  real base_period;
  real period;
  real spread;
  longint apply_edges;
  longint release_edges;
  int ring_apart;
  int errors_before;
  bit whole;
  name = "lane_enable_clear_disable";
  bring_up();
  queue_conflict_free(200, 80, 10);
  run_frame();
  base_period = 2.0 * core_half_ns;
  offset_reached.delete();
  points_failed = 0;

  // calibration, enabled in the middle of the clear
  clear_disable_point(1'b1, int'($ceil(CLEAR_MIDDLE_AFTER_DISABLE * base_period / (2.0 * RING_HALF_NS))));
  wait_packet(whole);
  apply_edges = watch_ready_edge[0] - enable_end_edge;
  release_edges = watch_release_edge - clear_reference_edge;
  if (watch_ready_edge[0] < 0 || watch_release_edge < watch_ready_edge[0] + 16 || !whole) begin
    fatal($sformatf("%s: calibration failed, ready at %0d, release at %0d, packet %0b", name,
                    watch_ready_edge[0], watch_release_edge, whole));
  end
  ring_apart = int'(real'(release_edges - apply_edges) * base_period / (2.0 * RING_HALF_NS));
  spread = real'(OFFSET_SWEEP_TO - OFFSET_SWEEP_FROM) / 2.0 / real'(release_edges - apply_edges);
  $display("%s: clk_core %0.4f ns, edges counted from the end of the disable packet, ready rises %0d edges after the enable packet ends, aligned lanes leave WAITING at edge %0d, packets %0d clk_ring cycles apart",
           name, base_period, apply_edges, release_edges, ring_apart);

  // sweep of the clk_core period
  for (int point = 0; point < PERIOD_POINTS; point++) begin
    period = base_period * (1.0 - spread + 2.0 * spread * point / (PERIOD_POINTS - 1));
    set_core_period(period);
    errors_before = errors;
    clear_disable_point(1'b0, ring_apart);
    wait_packet(whole);
    judge_late_enable(name, point, $sformatf("clk_core %0.4f ns", 2.0 * core_half_ns), release_edges, 1,
                      errors_before, whole);
  end
  late_enable_coverage(name, PERIOD_POINTS);
  check_status();
endtask
