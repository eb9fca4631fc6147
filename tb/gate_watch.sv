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

  function automatic string gate_name(int gate);
    case (gate)
      GATE_INPUT: return "input";
      GATE_BANKS: return "banks";
      GATE_DRAIN: return "drain";
      default: return "classifier";
    endcase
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

  function automatic void clear_gates();
    for (int gate = 0; gate < GATES; gate++) begin
      gate_instances[gate] = 0;
      gate_enable[gate] = 1'bx;
      gate_test_enable[gate] = 1'bx;
      gate_samples[gate] = 0;
    end
    stray_instances = 0;
    stray_path = "";
  endfunction

endpackage

module gate_watch (
  input logic CLK,
  input logic ENA,
  input logic SE
);
  import gate_watch_pkg::*;

  int gate = -1;

  // the bench clears the package at time 0, so each checker reports just after it
  initial begin
    string path;
    #0.1;
    path = $sformatf("%m");
    gate = gate_of(path);
    if (gate < 0) begin
      stray_instances++;
      stray_path = path;
    end else begin
      gate_instances[gate]++;
    end
  end

  // ENA is sampled before the edge's own updates, which is the value the latch holds
  always @(posedge CLK) begin
    if (gate >= 0) begin
      gate_enable[gate] = ENA;
      gate_test_enable[gate] = SE;
      gate_samples[gate]++;
    end
  end

endmodule
