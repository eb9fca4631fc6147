# Release 1.1: the saturated label made in metal on the routed base. The sources are the patched
# copy that make writes under build/eco/source, and the layout is the change's own stage.
include = "signoff/pacc_slice.limits.toml"
design = "build/eco/source/design.json"

[files]
synth = "build/eco/synth/pacc_slice.v"
def = "build/eco/flow/7_eco.def"
gds = "build/eco/flow/7_eco.gds"

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pacc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacc_slice.shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by placement after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_ring_n"]
reason = "asynchronous reset pins, each sampled by a two-flop reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.commit_request"]
reason = "table, control and read requests and the settings commit, as levels and toggles from clk_ring into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_target", "u_bridge.request_write", "u_bridge.request_lane", "u_bridge.request_bin", "u_bridge.request_data"]
reason = "request words held in clk_ring until the acknowledge returns, taken in clk_core only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.staged_*"]
reason = "staged settings held in clk_ring while a commit is pending, copied in clk_core only after the synchronized commit"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_toggle", "u_bridge.commit_acknowledge"]
reason = "acknowledge toggle and commit acknowledge from clk_core into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data"]
reason = "read data held in clk_core, taken in clk_ring only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.write_pointer_gray", "u_result_fifo.read_pointer_gray"]
reason = "result FIFO Gray pointers, one bit changing a step, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.memory*"]
reason = "result FIFO words, read in clk_fab only at entries that the synchronized write pointer shows written"

# The gate rules need each gate's ICG enable, which the bench alone may not reach, so this build
# of the same bench binds a checker to the ICG cell. It counts for coverage and mutants.
[[extra_bench]]
top = "pacc_slice_tb"
files = ["build/eco/source/sim/ICGx2_ASAP7_75t_R.sv", "build/eco/source/sim/fakeram7_256x32.sv", "build/eco/source/sim/fakeregfile_128x64.sv", "build/eco/source/model/pacc_model_pkg.sv", "build/eco/source/tb/gate_watch.sv", "build/eco/source/tb/gate_bind.sv", "build/eco/source/tb/pacc_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1", "+test=idle +seed=1", "+test=conflicts +seed=1", "+test=saturation +seed=1", "+test=backpressure +seed=1", "+test=ring +seed=1", "+test=markers +seed=1", "+test=reset_core+reset_window +seed=1", "+test=reset_fab +seed=1", "+test=reset_ring +seed=1", "+test=reset_all +seed=1", "+test=reset_crossing +seed=1"]

# The layers listed are held to the base's final layout, so only M1 to M4 and the vias between
# them may change. That proves the trunk on M6 and the reserved tracks on M7 untouched, as are
# every cell and its place.
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the saturated label is reconnected through spare cells and routed on M1 to M4 alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
