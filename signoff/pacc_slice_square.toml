# Square derivative of the 1.125 GHz grade: clk_core at 888.8 ps, on its own layout
include = ["signoff/pacc_slice_square.limits.toml", "signoff/pacc_slice.common.toml"]
design = "designs/pacc_slice.json"

# build names the released square's build folder, that of the square built against 800 ps;
# -D build=build/square judges the square built against 888.8 ps.
[vars]
build = "build/square_1250"

[files]
synth = "$build/synth/pacc_slice.v"
def = "$build/flow/6_final.def"
gds = "$build/flow/6_final.gds"

# The functional mode comes first, as the main mode of the configuration.
[[mode]]
name = "func"
sdc = ["constraints/pacc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacc_slice.shift.sdc"]

# The gate rules need each gate's ICG enable, which the bench alone may not reach, so this build
# of the same bench binds a checker to the ICG cell. It counts for coverage and mutants.
[[extra_bench]]
top = "pacc_slice_tb"
files = ["sim/ICGx2_ASAP7_75t_R.sv", "sim/fakeram7_256x32.sv", "sim/fakeregfile_128x64.sv", "model/pacc_model_pkg.sv", "tb/gate_watch.sv", "tb/gate_bind.sv", "tests/ports/bank_port_watch.sv", "tests/ports/bank_port_bind.sv", "tb/pacc_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1", "+test=idle +seed=1", "+test=conflicts +seed=1", "+test=saturation +seed=1", "+test=backpressure +seed=1", "+test=ring +seed=1", "+test=markers +seed=1", "+test=reset_core+reset_window +seed=1", "+test=reset_fab +seed=1", "+test=reset_ring +seed=1", "+test=reset_all +seed=1", "+test=reset_crossing +seed=1"]
