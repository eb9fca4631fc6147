create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift is the same mode in both grades, so its crossing bounds stay at the functional clk_core
# period of the 1.125 GHz grade.
set crossing_bound 888.8

source [file join [file dirname [info script]] pacc_slice.common.sdc]

# clk_core ports and chains
set core_inputs [get_ports {photon*_valid photon*_pixel* photon*_microtime* photon*_eof scan_en}]
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
set core_outputs [get_ports {photon*_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# clk_fab ports and chain
set fab_inputs [get_ports {axis_tready scan_in[8]}]
set fab_outputs [get_ports {axis_tvalid axis_tlast axis_tdata* scan_out[8]}]
set fab_outside [at_mean_arrival clk_fab]
set_input_delay {*}$fab_outside -max 4000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 4000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# clk_ring ports and chain
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[9]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[9]}]
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
