# A change in metal on the 1.5:1 layout, judged at the 1.25 GHz grade against the routed
# database it starts from, with the bench at 800 ps. The RTL is unchanged, since the change keeps
# the function. build can be set with -D for a layout built elsewhere.
include = ["signoff/pacc_slice_1250.limits.toml", "signoff/pacc_slice.common.toml"]
design = "designs/pacc_slice_1250.json"

[vars]
build = "build"

[files]
synth = "$build/synth/pacc_slice.v"
def = "$build/eco/flow/7_eco.def"
gds = "$build/eco/flow/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/pacc_slice.func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacc_slice.shift.sdc"]

[[extra_bench]]
top = "pacc_slice_tb"
files = ["sim/ICGx2_ASAP7_75t_R.sv", "sim/fakeram7_256x32.sv", "sim/fakeregfile_128x64.sv", "model/pacc_model_pkg.sv", "tb/gate_watch.sv", "tb/gate_bind.sv", "tests/ports/bank_port_watch.sv", "tests/ports/bank_port_bind.sv", "tb/pacc_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1 +period_ns=0.8", "+test=idle +seed=1 +period_ns=0.8", "+test=conflicts +seed=1 +period_ns=0.8", "+test=saturation +seed=1 +period_ns=0.8", "+test=backpressure +seed=1 +period_ns=0.8", "+test=ring +seed=1 +period_ns=0.8", "+test=markers +seed=1 +period_ns=0.8", "+test=reset_core+reset_window +seed=1 +period_ns=0.8", "+test=reset_fab +seed=1 +period_ns=0.8", "+test=reset_ring +seed=1 +period_ns=0.8", "+test=reset_all +seed=1 +period_ns=0.8", "+test=reset_crossing +seed=1 +period_ns=0.8"]

# The listed layers are held to the start, so only M1 to M4 and the vias between them may
# change, and logic allows the inverter pair alone.
[frozen]
start = "$build/flow/6_final.def"
keep = ["logic", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "spare cells are reconnected and the changed nets routed on M1 to M4 alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
