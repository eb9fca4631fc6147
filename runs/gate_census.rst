Clock gate census for local and port gates
==========================================

Release 1.5 puts data registers behind local clock gates and each bank SRAM clock pin behind a
port gate. The testbench binds a checker to every clock gate cell and, up to release 1.4,
failed on any instance other than the four regional gates. The census now attributes each gate
cell to a region, and the change was made alone, with no RTL change, so that the bench can be
locked again before the gates are built.

Census rules
------------

=====================  ======================================================================
Gate                   Rule
=====================  ======================================================================
regional               named ``u_gate_input``, ``u_gate_banks``, ``u_gate_drain`` or
                       ``u_gate_classifier``, exactly one each; a second instance under one of
                       these names fails, and every rule of the regional gates stays as it was
local or port          attributed by the first instance name below the design, from the
                       table of units and regions beside the regional names; its test enable
                       must be high while scan_en is high and equal to scan_en at every edge
                       of its clock
in no region           any other gate cell, the ungated units included, fails
=====================  ======================================================================

=====================  =================================================================
Region                 Units
=====================  =================================================================
input and tables       ``u_input0``, ``u_input1``, ``u_router``
banks                  ``u_bank0`` to ``u_bank7``
drain and rotation     ``u_drain``, ``u_divider``, ``u_rotator``
classifier             ``u_classifier``, ``u_result_fifo``
=====================  =================================================================

The frame sequencer, latency monitor, reset synchronizers, stream output, ring node, bridge and
configuration registers belong to no region. The bridge and the configuration registers drive
registers of several regions, so a local gate there fails until the table names it.

The test enable needs scan_en to move, and the bench held it at 0 throughout. The bench now
raises scan_en from 0.02 to 0.06 ns, before the first rising edge of any clock (clk_core rises
first at half its period, 0.376 ns at the shortest period any project run uses). With no clock
edge in the pulse no register or gate latch changes state, and each checker samples its gate's
test enable at 0.04 ns. The checker file now carries the bench's time unit and precision,
because without it the project's simulator rounded the checker's 0.04 ns delay to zero.

Cases on scratch copies of the RTL
----------------------------------

``make census-cases`` copies ``rtl/`` for each patch under ``tests/cases/``, applies the patch,
runs the conflicts test with the checkers bound, and judges the log against
``tests/cases/census.tsv``. Run at 27ea72b::

    census case regional_clone: fail as expected: 3.555 ns ERROR 2 clock gate instances found for gate banks
    census case no_region: fail as expected: 3.555 ns ERROR 1 clock gate instances in no region, such as pacc_slice_tb.dut.u_sequencer.u_cg_sync.u_icg.u_gate_watch
    census case test_enable_low: fail as expected: 3.555 ns ERROR 8 local clock gate checks found a test enable that is not scan_en, such as pacc_slice_tb.dut.u_bank7.u_cg_behind1.u_icg.u_gate_watch (SE 0 while scan_en was high)
    census case test_enable_high: fail as expected: 3.555 ns ERROR 32 local clock gate checks found a test enable that is not scan_en, such as pacc_slice_tb.dut.u_bank7.u_cg_behind1.u_icg.u_gate_watch (SE 1 with scan_en at 0)
    census case bank_local: pass as expected: clock gate census: input 1 regional 0 local banks 1 regional 8 local drain 1 regional 0 local classifier 1 regional 0 local, 0 in no region
    CENSUS CASES PASS (5 cases)

=====================  ==================================================================
Case                   Change to the copy
=====================  ==================================================================
regional_clone         a second instance ``u_gate_banks_upper`` of the banks gate clocks
                       banks 4 to 7
no_region              the frame sequencer, an ungated unit, clocks ``early_sync`` through
                       a gate of its own
test_enable_low        each bank engine clocks its first write-behind copy through a gate
                       on the write enable, with its test enable tied low
test_enable_high       the same with the test enable tied high
bank_local             the same with the test enable on scan_en; the conflicts test, with
                       same-pixel updates one to four cycles apart, passes
=====================  ==================================================================

The judging script was seen to fail on a table that expects bank_local to fail
(``census case bank_local: expected BENCH FAIL, found 'BENCH PASS'``, ``CENSUS CASES FAIL``) and
on a folder with no logs (``no log at ...``).

Release 1.4 RTL and netlists
----------------------------

The sign-off command's checks on the changed bench, with their own output folders:

=======================  ======================================================================
Configuration            Result
=======================  ======================================================================
pacc_slice               lock 3 of 3, design 14 of 14, bench 17 of 17, coverage 3 of 3 (lines
                         99.6%, branches 98.1%), mutants 28 of 30 and 18 of 20 (survivors 14,
                         24, 101 and 102, as in release 1.4)
pacc_slice_1250          lock 3 of 3, design 14 of 14, bench 17 of 17
pacc_slice_square        lock 3 of 3, design 14 of 14, bench 17 of 17
=======================  ======================================================================

``make census-netlists`` runs every test of the bench with the checkers bound on a netlist and
requires the census line with four regional gates and no other. On the synthesized and final
netlists of both release 1.4 layouts (the release run's build of 5782f2c), 48 of 48 runs passed,
for example::

    /var/cache/pacc_release14/build/square/flow/6_final.v reset_crossing: pass, four regional gates and no other

It was seen to fail on a copy of the base's synthesized netlist with the drain gate's cell
renamed into the frame sequencer::

    build/census_dev/netlist_bad/pacc_slice.v idle: FAIL (3.555 ns ERROR 1 clock gate instances in no region, such as pacc_slice_tb.dut.u_sequencer.u_cg_drain.u_icg.u_gate_watch)

What the census does not check
------------------------------

A gate is attributed by the unit that holds it, not by the clock that reaches it. A local gate
inside a unit of a region but fed from the ungated clk_core (the capture registers of a photon
input, for example) or from clk_fab (the read half of the result FIFO) passes the census. The
regional gates' test enables are not checked, as before.

Diff of the testbench against release 1.4
-----------------------------------------

``git diff 5782f2c -- tb/`` (``tb/gate_bind.sv`` is unchanged)::

    diff --git a/tb/gate_watch.sv b/tb/gate_watch.sv
    index f133245..64cfcef 100644
    --- a/tb/gate_watch.sv
    +++ b/tb/gate_watch.sv
    @@ -1,3 +1,5 @@
    +`timescale 1ns/100fs
    +
     package gate_watch_pkg;
     
       localparam int GATES = 4;
    @@ -14,6 +16,19 @@ package gate_watch_pkg;
       int stray_instances;
       string stray_path;
     
    +  // local and port gates, counted by the region of the unit that holds them
    +  int local_instances [GATES];
    +  string local_path [GATES];
    +  int test_enable_faults;
    +  string test_enable_path;
    +
    +  // The bench raises scan_en once before the first clock edge, so every local gate's test
    +  // enable can be seen to follow it. Outside the pulse the pin stays at scan_en_level.
    +  localparam real SCAN_PROBE_FROM_NS = 0.02;
    +  localparam real SCAN_PROBE_SAMPLE_NS = 0.04;
    +  localparam real SCAN_PROBE_TO_NS = 0.06;
    +  logic scan_en_level;
    +
       function automatic string gate_name(int gate);
         case (gate)
           GATE_INPUT: return "input";
    @@ -23,6 +38,23 @@ package gate_watch_pkg;
         endcase
       endfunction
     
    +  // units and regions
    +  function automatic int unit_region(string unit);
    +    case (unit)
    +      "u_input0", "u_input1", "u_router": return GATE_INPUT;
    +      "u_bank0", "u_bank1", "u_bank2", "u_bank3",
    +      "u_bank4", "u_bank5", "u_bank6", "u_bank7": return GATE_BANKS;
    +      "u_drain", "u_divider", "u_rotator": return GATE_DRAIN;
    +      "u_classifier", "u_result_fifo": return GATE_CLASSIFIER;
    +      default: return -1;
    +    endcase
    +  endfunction
    +
    +  function automatic bit name_char(byte code);
    +    return (code >= "a" && code <= "z") || (code >= "A" && code <= "Z")
    +           || (code >= "0" && code <= "9") || code == "_";
    +  endfunction
    +
       function automatic bit contains(string text, string part);
         for (int index = 0; index + part.len() <= text.len(); index++) begin
           if (text.substr(index, index + part.len() - 1) == part) begin
    @@ -43,6 +75,44 @@ package gate_watch_pkg;
         return -1;
       endfunction
     
    +  // the first name below the design, an escape dropped; a flattened name such as
    +  // u_bank3_u_cg_write is tried on each unit of the table
    +  function automatic int region_of(string path);
    +    int start;
    +    int stop;
    +    string first;
    +    start = -1;
    +    for (int index = 0; index + 4 <= path.len(); index++) begin
    +      if (path.substr(index, index + 3) == "dut.") begin
    +        start = index + 4;
    +        break;
    +      end
    +    end
    +    if (start < 0 || start >= path.len()) begin
    +      return -1;
    +    end
    +    if (path[start] == "\\") begin
    +      start++;
    +    end
    +    stop = start;
    +    while (stop < path.len() && name_char(path[stop])) begin
    +      stop++;
    +    end
    +    if (stop == start) begin
    +      return -1;
    +    end
    +    first = path.substr(start, stop - 1);
    +    if (stop < path.len() && path[stop] == ".") begin
    +      return unit_region(first);
    +    end
    +    for (int index = 1; index < first.len(); index++) begin
    +      if (first[index] == "_" && unit_region(first.substr(0, index - 1)) >= 0) begin
    +        return unit_region(first.substr(0, index - 1));
    +      end
    +    end
    +    return -1;
    +  endfunction
    +
       function automatic void clear_gates();
         for (int gate = 0; gate < GATES; gate++) begin
           gate_instances[gate] = 0;
    @@ -52,6 +122,13 @@ package gate_watch_pkg;
         end
         stray_instances = 0;
         stray_path = "";
    +    for (int gate = 0; gate < GATES; gate++) begin
    +      local_instances[gate] = 0;
    +      local_path[gate] = "";
    +    end
    +    test_enable_faults = 0;
    +    test_enable_path = "";
    +    scan_en_level = 1'b0;
       endfunction
     
     endpackage
    @@ -64,18 +141,32 @@ module gate_watch (
       import gate_watch_pkg::*;
     
       int gate = -1;
    +  int region = -1;
    +  logic probe_test_enable;
    +  string path;
     
       // the bench clears the package at time 0, so each checker reports just after it
       initial begin
    -    string path;
    -    #0.1;
    +    #(SCAN_PROBE_SAMPLE_NS);
    +    probe_test_enable = SE;
    +    #(0.1 - SCAN_PROBE_SAMPLE_NS);
         path = $sformatf("%m");
         gate = gate_of(path);
    -    if (gate < 0) begin
    -      stray_instances++;
    -      stray_path = path;
    -    end else begin
    +    if (gate >= 0) begin
           gate_instances[gate]++;
    +    end else begin
    +      region = region_of(path);
    +      if (region < 0) begin
    +        stray_instances++;
    +        stray_path = path;
    +      end else begin
    +        local_instances[region]++;
    +        local_path[region] = path;
    +        if (probe_test_enable !== 1'b1) begin
    +          test_enable_faults++;
    +          test_enable_path = $sformatf("%s (SE %b while scan_en was high)", path, probe_test_enable);
    +        end
    +      end
         end
       end
     
    @@ -85,6 +176,9 @@ module gate_watch (
           gate_enable[gate] = ENA;
           gate_test_enable[gate] = SE;
           gate_samples[gate]++;
    +    end else if (region >= 0 && SE !== scan_en_level) begin
    +      test_enable_faults++;
    +      test_enable_path = $sformatf("%s (SE %b with scan_en at %b)", path, SE, scan_en_level);
         end
       end
     
    diff --git a/tb/pacc_slice_tb.sv b/tb/pacc_slice_tb.sv
    index 1e9d734..449fb2e 100644
    --- a/tb/pacc_slice_tb.sv
    +++ b/tb/pacc_slice_tb.sv
    @@ -129,6 +129,7 @@ module pacc_slice_tb;
       logic [7:0]  ring_in_data;
       wire         ring_out_valid;
       wire  [7:0]  ring_out_data;
    +  logic        scan_en;
       wire  [9:0]  scan_out;
     
       pacc_slice dut (
    @@ -156,7 +157,7 @@ module pacc_slice_tb;
         .ring_in_data      (ring_in_data),
         .ring_out_valid    (ring_out_valid),
         .ring_out_data     (ring_out_data),
    -    .scan_en           (1'b0),
    +    .scan_en           (scan_en),
         .scan_in           (10'd0),
         .scan_out          (scan_out)
       );
    @@ -538,6 +539,17 @@ module pacc_slice_tb;
         return left > right ? left : right;
       endfunction
     
    +  // census probe of the local gates' test enables
    +
    +  initial begin
    +    scan_en = 1'b0;
    +    scan_en_level = 1'b0;
    +    #(SCAN_PROBE_FROM_NS);
    +    scan_en = 1'b1;
    +    #(SCAN_PROBE_TO_NS - SCAN_PROBE_FROM_NS);
    +    scan_en = 1'b0;
    +  end
    +
       // clocks
     
       initial begin
    @@ -783,8 +795,35 @@ module pacc_slice_tb;
         end
       endfunction
     
    +  // local and port gates below the regional ones
    +  function automatic void census_report();
    +    string line;
    +    line = "clock gate census:";
    +    for (int gate = 0; gate < GATES; gate++) begin
    +      line = {line, $sformatf(" %s %0d regional %0d local", gate_name(gate), gate_instances[gate],
    +                              local_instances[gate])};
    +    end
    +    $display("%s, %0d in no region", line, stray_instances);
    +    for (int gate = 0; gate < GATES; gate++) begin
    +      if (local_instances[gate] > 0) begin
    +        $display("clock gate census: a local gate of region %s is %s", gate_name(gate),
    +                 local_path[gate]);
    +      end
    +    end
    +    test_enable_report();
    +  endfunction
    +
    +  function automatic void test_enable_report();
    +    if (test_enable_faults > 0) begin
    +      fail($sformatf("%0d local clock gate checks found a test enable that is not scan_en, such as %s",
    +                     test_enable_faults, test_enable_path));
    +      test_enable_faults = 0;
    +    end
    +  endfunction
    +
       function automatic void gates_decide();
         int reporting;
    +    int locals;
         gates_decided = 1'b1;
         reporting = 0;
         for (int gate = 0; gate < GATES; gate++) begin
    @@ -798,10 +837,17 @@ module pacc_slice_tb;
           gate_samples_seen[gate] = gate_samples[gate] - 1;
         end
         if (stray_instances > 0) begin
    -      fail($sformatf("%0d clock gate instances outside the four gates, such as %s", stray_instances,
    +      fail($sformatf("%0d clock gate instances in no region, such as %s", stray_instances,
                          stray_path));
         end
    -    if (reporting == 0 && stray_instances == 0) begin
    +    locals = 0;
    +    for (int gate = 0; gate < GATES; gate++) begin
    +      locals += local_instances[gate];
    +    end
    +    if (reporting > 0 || stray_instances > 0 || locals > 0) begin
    +      census_report();
    +    end
    +    if (reporting == 0 && stray_instances == 0 && locals == 0) begin
           $display("gate rules not checked: no clock gate instance reports, since the netlist has none or no checker is bound to it");
           return;
         end
    @@ -1008,6 +1054,7 @@ module pacc_slice_tb;
       function automatic void gate_report();
         string line;
         longint misses;
    +    test_enable_report();
         if (!gates_watched) begin
           return;
         end
