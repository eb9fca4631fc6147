`timescale 1ns/100fs

package gate_watch_pkg;

  localparam int GATES = 4;
  localparam int GATE_INPUT = 0;
  localparam int GATE_BANKS = 1;
  localparam int GATE_DRAIN = 2;
  localparam int GATE_CLASSIFIER = 3;

  // what each clock gate's checker saw at the latest rising edge of its clock
  int gate_instances [GATES];
  logic gate_enable [GATES];
  logic gate_test_enable [GATES];
  longint gate_samples [GATES];
  int stray_instances;
  string stray_path;

  // local and port gates, counted by the region of the unit that holds them
  int local_instances [GATES];
  string local_path [GATES];
  int test_enable_faults;
  string test_enable_path;

  // The bench raises scan_en once before the first clock edge, so every local gate's test
  // enable can be seen to follow it. Outside the pulse the pin stays at scan_en_level.
  localparam real SCAN_PROBE_FROM_NS = 0.02;
  localparam real SCAN_PROBE_SAMPLE_NS = 0.04;
  localparam real SCAN_PROBE_TO_NS = 0.06;
  logic scan_en_level;

  function automatic string gate_name(int gate);
    case (gate)
      GATE_INPUT: return "input";
      GATE_BANKS: return "banks";
      GATE_DRAIN: return "drain";
      default: return "classifier";
    endcase
  endfunction

  // units and regions
  function automatic int unit_region(string unit);
    case (unit)
      "u_input0", "u_input1", "u_router": return GATE_INPUT;
      "u_bank0", "u_bank1", "u_bank2", "u_bank3",
      "u_bank4", "u_bank5", "u_bank6", "u_bank7": return GATE_BANKS;
      "u_drain", "u_divider", "u_rotator": return GATE_DRAIN;
      "u_classifier", "u_result_fifo": return GATE_CLASSIFIER;
      default: return -1;
    endcase
  endfunction

  function automatic bit name_char(byte code);
    return (code >= "a" && code <= "z") || (code >= "A" && code <= "Z")
           || (code >= "0" && code <= "9") || code == "_";
  endfunction

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the wrapper instance name is kept in the path, flattened or not
  function automatic int gate_of(string path);
    for (int gate = 0; gate < GATES; gate++) begin
      if (contains(path, {"u_gate_", gate_name(gate), "."})
          || contains(path, {"u_gate_", gate_name(gate), "_"})) begin
        return gate;
      end
    end
    return -1;
  endfunction

  // the first name below the design, an escape dropped; a flattened name such as
  // u_bank3_u_cg_write is tried on each unit of the table
  function automatic int region_of(string path);
    int start;
    int stop;
    string first;
    start = -1;
    for (int index = 0; index + 4 <= path.len(); index++) begin
      if (path.substr(index, index + 3) == "dut.") begin
        start = index + 4;
        break;
      end
    end
    if (start < 0 || start >= path.len()) begin
      return -1;
    end
    if (path[start] == "\\") begin
      start++;
    end
    stop = start;
    while (stop < path.len() && name_char(path[stop])) begin
      stop++;
    end
    if (stop == start) begin
      return -1;
    end
    first = path.substr(start, stop - 1);
    if (stop < path.len() && path[stop] == ".") begin
      return unit_region(first);
    end
    for (int index = 1; index < first.len(); index++) begin
      if (first[index] == "_" && unit_region(first.substr(0, index - 1)) >= 0) begin
        return unit_region(first.substr(0, index - 1));
      end
    end
    return -1;
  endfunction

  function automatic void clear_gates();
    for (int gate = 0; gate < GATES; gate++) begin
      gate_instances[gate] = 0;
      gate_enable[gate] = 1'bx;
      gate_test_enable[gate] = 1'bx;
      gate_samples[gate] = 0;
    end
    stray_instances = 0;
    stray_path = "";
    for (int gate = 0; gate < GATES; gate++) begin
      local_instances[gate] = 0;
      local_path[gate] = "";
    end
    test_enable_faults = 0;
    test_enable_path = "";
    scan_en_level = 1'b0;
  endfunction

endpackage

module gate_watch (
  input logic CLK,
  input logic ENA,
  input logic SE
);
  import gate_watch_pkg::*;

  int gate = -1;
  int region = -1;
  logic probe_test_enable;
  string path;

  // the bench clears the package at time 0, so each checker reports just after it
  initial begin
    #(SCAN_PROBE_SAMPLE_NS);
    probe_test_enable = SE;
    #(0.1 - SCAN_PROBE_SAMPLE_NS);
    path = $sformatf("%m");
    gate = gate_of(path);
    if (gate >= 0) begin
      gate_instances[gate]++;
    end else begin
      region = region_of(path);
      if (region < 0) begin
        stray_instances++;
        stray_path = path;
      end else begin
        local_instances[region]++;
        local_path[region] = path;
        if (probe_test_enable !== 1'b1) begin
          test_enable_faults++;
          test_enable_path = $sformatf("%s (SE %b while scan_en was high)", path, probe_test_enable);
        end
      end
    end
  end

  // ENA is sampled before the edge's own updates, which is the value the latch holds
  always @(posedge CLK) begin
    if (gate >= 0) begin
      gate_enable[gate] = ENA;
      gate_test_enable[gate] = SE;
      gate_samples[gate]++;
    end else if (region >= 0 && SE !== scan_en_level) begin
      test_enable_faults++;
      test_enable_path = $sformatf("%s (SE %b with scan_en at %b)", path, SE, scan_en_level);
    end
  end

endmodule
