if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# boundary
# The hand-off timing model is written with ::timing_model set and leaves the driving cell out,
# because its delay would otherwise be counted into every arc of the model.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# reset pins
# Each reset pin is asynchronous and reaches only the first flop of a reset synchronizer in every
# domain that uses it. The pin has no clock, the wire is bounded to one clk_core period, and it
# has no hold check. The mode's file sets crossing_bound, in ps.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_fab_n rst_ring_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_ring_n}]

# ring to core
# Table and control requests cross as a toggle into a synchronizer with their data held until the
# acknowledge returns, and the staged settings are held while a commit is pending and copied only
# after the synchronized commit. One clk_core period bounds the skew between the toggle and its data.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# core to ring
# Acknowledge toggles, the commit-done toggle and held read data enter clk_ring through
# synchronizers or are qualified by them. The bound keeps the held data ahead of its toggle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# core to fab
# The result FIFO passes its Gray write pointer through a two-flop synchronizer, and the fab side
# reads a word only after the pointer shows it written. Holding the skew between pointer bits and
# words under one clk_core period keeps the Gray code and the word valid when sampled.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# fab to core
# The Gray read pointer returns through a two-flop synchronizer, under the same bound for the
# same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
