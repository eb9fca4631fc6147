`timescale 1ns/100fs

package gate_activity_pkg;

  localparam int MISS_MESSAGES = 3;

  // window of the run, from the plusargs
  string window_name;
  real window_from_ns;
  real window_to_ns;

  // one entry per watched gate, in the order the watchers start
  string gate_name [$];
  longint gate_edges [$];
  longint gate_open [$];
  longint gate_loads [$];
  longint gate_window_misses [$];
  longint gate_misses [$];
  longint gate_run_loads [$];

  function automatic int add_gate(string name);
    gate_name.push_back(name);
    gate_edges.push_back(0);
    gate_open.push_back(0);
    gate_loads.push_back(0);
    gate_window_misses.push_back(0);
    gate_misses.push_back(0);
    gate_run_loads.push_back(0);
    return gate_name.size() - 1;
  endfunction

  function automatic bit in_window(real edge_ns);
    return edge_ns >= window_from_ns && edge_ns < window_to_ns;
  endfunction

  function automatic longint total_misses();
    longint count;
    count = 0;
    foreach (gate_misses[gate]) begin
      count += gate_misses[gate];
    end
    return count;
  endfunction

endpackage

// One watcher per local or port gate. A load is called for at an edge of the gate's input clock
// when `ahead` was high before the edge and `after` is high behind it. `ahead` is read at the
// rising edge, before the edge's own register updates, and `after` at the falling edge that
// follows, so a stage valid is seen as the edge left it.
module gate_activity_watch #(
  parameter string GATE = ""
) (
  input logic clk,
  input logic gated_clk,
  input logic ahead,
  input logic after
);
  import gate_activity_pkg::*;

  int gate;
  string name;
  bit clock_rose;
  bit gate_rose;
  logic ahead_sampled;
  real edge_ns;

  function automatic string unit_path(string path);
    int start;
    int stop;
    start = 0;
    for (int index = 0; index + 4 <= path.len(); index++) begin
      if (path.substr(index, index + 3) == "dut.") begin
        start = index + 4;
        break;
      end
    end
    stop = path.len();
    for (int index = path.len() - 1; index > start; index--) begin
      if (path[index] == ".") begin
        stop = index;
        break;
      end
    end
    return path.substr(start, stop - 1);
  endfunction

  initial begin
    name = {unit_path($sformatf("%m")), ".", GATE};
    gate = add_gate(name);
  end

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      clock_rose = 1'b1;
      ahead_sampled = ahead;
      edge_ns = $realtime;
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      gate_rose = 1'b1;
    end
  end

  always @(negedge clk) begin
    bit load;
    if (clock_rose) begin
      load = ahead_sampled === 1'b1 && after === 1'b1;
      if (in_window(edge_ns)) begin
        gate_edges[gate]++;
        gate_open[gate] += gate_rose;
        gate_loads[gate] += load;
        gate_window_misses[gate] += load && !gate_rose;
      end
      gate_run_loads[gate] += load;
      if (load && !gate_rose) begin
        gate_misses[gate]++;
        if (gate_misses[gate] <= MISS_MESSAGES) begin
          $error("gate activity: %s closed where its register must load, at the edge of %0.3f ns", name, edge_ns);
        end
      end
      clock_rose = 1'b0;
    end
    gate_rose = 1'b0;
  end

endmodule

// Window, report and drain window, bound once into the slice.
module gate_activity (
  input logic clk_core,
  input logic core_reset,
  input logic clk_drain,
  input logic clk_classifier,

  input logic drain_start,
  input logic frame_done,
  input logic drain_issue,
  input logic [7:0] drain_word_valid,
  input logic drain_result_valid,
  input logic drain_result_odd,
  input logic divider_in_valid,
  input logic divider_stage_valid [0:13],
  input logic rotator_in_valid,
  input logic rotator_stage_valid [1:3],
  input logic classifier_in_valid,
  input logic classifier_stage_valid [1:4],
  input logic fifo_write_enable,
  input logic [4:0] fifo_write_index
);
  import gate_activity_pkg::*;

  localparam int FIFO_WORDS = 20;
  localparam int GROUPS = 26 + FIFO_WORDS;

  real bound;
  bit window_given;
  bit whole_run;
  bit reported;
  bit failed;
  longint window_cycles;
  longint misses_at_report;

  // window and bound
  // A whole run has no window of its own. It serves a test that the windows do not exercise,
  // and is reported when the run ends.
  initial begin
    bit named;
    bit bounded;
    bit edges_given;
    named = $value$plusargs("activity_window=%s", window_name);
    bounded = $value$plusargs("activity_bound=%f", bound);
    whole_run = $test$plusargs("activity_whole_run");
    edges_given = $value$plusargs("activity_from_ns=%f", window_from_ns)
               && $value$plusargs("activity_to_ns=%f", window_to_ns);
    if (whole_run) begin
      window_from_ns = 0.0;
      window_to_ns = 1.0e15;
    end
    window_given = named && bounded && (whole_run || edges_given);
    if (!window_given) begin
      window_name = named ? window_name : "none";
      window_from_ns = 0.0;
      window_to_ns = 0.0;
      failed = 1'b1;
      $error("gate activity: the run needs +activity_window, +activity_bound and either +activity_from_ns and +activity_to_ns or +activity_whole_run");
    end else if (window_to_ns <= window_from_ns) begin
      failed = 1'b1;
      $error("gate activity: the %s window from %0.1f to %0.1f ns is empty", window_name, window_from_ns, window_to_ns);
    end
  end

  always @(posedge clk_core) begin
    if (in_window($realtime)) begin
      window_cycles++;
    end else if (window_given && !reported && $realtime >= window_to_ns) begin
      report();
    end
  end

  function automatic int census_local_gates();
    int count;
    count = 0;
    for (int region = 0; region < gate_watch_pkg::GATES; region++) begin
      count += gate_watch_pkg::local_instances[region];
    end
    return count;
  endfunction

  function automatic void sort_gates(ref int order [$]);
    order.delete();
    foreach (gate_name[gate]) begin
      int place;
      place = order.size();
      while (place > 0 && gate_name[order[place - 1]] > gate_name[gate]) begin
        place--;
      end
      order.insert(place, gate);
    end
  endfunction

  // per-gate figures at the end of the window
  function automatic void report();
    int order [$];
    int census;
    int over;
    real open_share;
    real valid_share;
    reported = 1'b1;
    if (whole_run) begin
      $display("gate activity %s window: the whole run, %0d clk_core cycles, bound %0.4f",
               window_name, window_cycles, bound);
    end else begin
      $display("gate activity %s window: %0.1f to %0.1f ns, %0d clk_core cycles, bound %0.4f",
               window_name, window_from_ns, window_to_ns, window_cycles, bound);
    end
    if (window_cycles == 0) begin
      failed = 1'b1;
      $error("gate activity: no clk_core edge in the %s window", window_name);
      return;
    end
    sort_gates(order);
    over = 0;
    foreach (order[position]) begin
      int gate;
      gate = order[position];
      open_share = real'(gate_open[gate]) / real'(window_cycles);
      valid_share = real'(gate_loads[gate]) / real'(window_cycles);
      $display("gate activity %s %s: %0d edges, %0d open, %0d loads, %0d missed, open share %0.4f, valid share %0.4f, excess %0.4f",
               window_name, gate_name[gate], gate_edges[gate], gate_open[gate], gate_loads[gate],
               gate_window_misses[gate], open_share, valid_share, open_share - valid_share);
      if (open_share - valid_share > bound) begin
        over++;
        $error("gate activity: %s open share %0.4f exceeds its valid share %0.4f by more than %0.4f",
               gate_name[gate], open_share, valid_share, bound);
      end
    end
    census = census_local_gates();
    $display("gate activity %s: %0d gates watched, %0d local and port gates in the census",
             window_name, gate_name.size(), census);
    if (census == 0 || census != gate_name.size()) begin
      failed = 1'b1;
      $error("gate activity: %0d gates watched against %0d local and port gates in the census",
             gate_name.size(), census);
    end
    if (over > 0) begin
      failed = 1'b1;
    end
    misses_at_report = total_misses();
  endfunction

  // drain window
  // It opens at the first edge after a drain start at which the drain issues a bank read and
  // closes with the edge after which frame_done is high. Load enables are those of the register
  // table, read ahead of each edge.
  string group_name [GROUPS];
  longint group_loads [GROUPS];
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] enable_edge;
  bit drain_armed;
  bit drain_open;
  bit start_edge;
  bit issue_edge;
  bit reset_edge;
  longint drains;
  longint drain_cycles;
  longint drain_open_edges;
  longint classifier_open_edges;
  bit drain_clock_rose;
  bit classifier_clock_rose;

  initial begin
    group_name[0] = "frame_drain bank_read_address (issue)";
    group_name[1] = "frame_drain divider_count, divider_cosine_sum, divider_sine_sum, divider_flags (bank_word_valid != 0)";
    group_name[2] = "frame_drain low_half (result_valid && !result_index[0])";
    group_name[3] = "phasor_divider stage 0 payload (in_valid)";
    for (int stage = 1; stage <= 12; stage++) begin
      group_name[3 + stage] = $sformatf("phasor_divider stage %0d payload (valid_stage[%0d])", stage, stage - 1);
    end
    group_name[16] = "phasor_divider out_count, out_flags, out_g, out_s (valid_stage[12])";
    group_name[17] = "phasor_rotator stage 1 payload and partial products (in_valid)";
    group_name[18] = "phasor_rotator stage 2 payload and product sums (valid_stage[1])";
    group_name[19] = "phasor_rotator stage 3 payload and rounded sums (valid_stage[2])";
    group_name[20] = "phasor_rotator out_count, out_flags, out_g, out_s (valid_stage[3])";
    group_name[21] = "region_classifier stage 1 payload and distances (in_valid)";
    group_name[22] = "region_classifier stage 2 payload and square partial products (valid_stage[1])";
    group_name[23] = "region_classifier stage 3 payload and squares (valid_stage[2])";
    group_name[24] = "region_classifier stage 4 payload and match (valid_stage[3])";
    group_name[25] = "region_classifier out_pixel (valid_stage[4])";
    for (int word = 0; word < FIFO_WORDS; word++) begin
      group_name[26 + word] = $sformatf("result_fifo memory[%0d] (write_enable && write_index == %0d)", word, word);
    end
  end

  always_comb begin
    group_enable[0] = drain_issue;
    group_enable[1] = drain_word_valid != 8'd0;
    group_enable[2] = drain_result_valid && !drain_result_odd;
    group_enable[3] = divider_in_valid;
    for (int stage = 1; stage <= 12; stage++) begin
      group_enable[3 + stage] = divider_stage_valid[stage - 1];
    end
    group_enable[16] = divider_stage_valid[12];
    group_enable[17] = rotator_in_valid;
    group_enable[18] = rotator_stage_valid[1];
    group_enable[19] = rotator_stage_valid[2];
    group_enable[20] = rotator_stage_valid[3];
    group_enable[21] = classifier_in_valid;
    group_enable[22] = classifier_stage_valid[1];
    group_enable[23] = classifier_stage_valid[2];
    group_enable[24] = classifier_stage_valid[3];
    group_enable[25] = classifier_stage_valid[4];
    for (int word = 0; word < FIFO_WORDS; word++) begin
      group_enable[26 + word] = fifo_write_enable && fifo_write_index == 5'(word);
    end
  end

  always @(posedge clk_core) begin
    start_edge = drain_start === 1'b1;
    issue_edge = drain_issue === 1'b1;
    reset_edge = core_reset === 1'b1;
    enable_edge = group_enable;
  end

  always @(posedge clk_drain) begin
    drain_clock_rose = 1'b1;
  end

  always @(posedge clk_classifier) begin
    classifier_clock_rose = 1'b1;
  end

  always @(negedge clk_core) begin
    if (reset_edge) begin
      drain_armed = 1'b0;
      drain_open = 1'b0;
    end else begin
      if (start_edge) begin
        drain_armed = 1'b1;
      end else if (drain_armed && issue_edge) begin
        drain_armed = 1'b0;
        drain_open = 1'b1;
        drains++;
      end
      if (drain_open) begin
        drain_cycles++;
        drain_open_edges += drain_clock_rose;
        classifier_open_edges += classifier_clock_rose;
        for (int group = 0; group < GROUPS; group++) begin
          group_loads[group] += enable_edge[group] === 1'b1;
        end
        if (frame_done === 1'b1) begin
          drain_open = 1'b0;
        end
      end
    end
    drain_clock_rose = 1'b0;
    classifier_clock_rose = 1'b0;
  end

  function automatic void drain_report();
    $display("drain window %s: %0d drains, %0d clk_core cycles, from the first bank read after each drain start to frame_done",
             window_name, drains, drain_cycles);
    if (drain_cycles == 0) begin
      return;
    end
    $display("drain window regional gates: u_gate_drain open share %0.4f, u_gate_classifier open share %0.4f",
             real'(drain_open_edges) / real'(drain_cycles), real'(classifier_open_edges) / real'(drain_cycles));
    for (int group = 0; group < GROUPS; group++) begin
      $display("drain window share %0.4f %s", real'(group_loads[group]) / real'(drain_cycles), group_name[group]);
    end
  endfunction

  final begin
    longint misses;
    string unloaded;
    int unloaded_count;
    if (whole_run && window_given) begin
      report();
    end
    drain_report();
    unloaded_count = 0;
    unloaded = "";
    foreach (gate_name[gate]) begin
      if (gate_run_loads[gate] == 0) begin
        unloaded_count++;
        unloaded = {unloaded, " ", gate_name[gate]};
      end
    end
    $display("gate activity %s: %0d gates with no load called for over the run%s", window_name, unloaded_count, unloaded);
    misses = total_misses();
    if (window_given && !reported) begin
      failed = 1'b1;
      $error("gate activity: the run ended before the %s window closed", window_name);
    end
    $display("gate activity %s: %0d missed loads over the run, %0d of them after the window",
             window_name, misses, misses - misses_at_report);
    if (failed || misses != 0) begin
      $display("GATE ACTIVITY FAIL %s", window_name);
    end else begin
      $display("GATE ACTIVITY PASS %s", window_name);
    end
  end

endmodule
