# Functional mode of both grades. The grade's file sets clk_core's period and setup uncertainty
# and sources this one; nothing else differs between the grades. The crossing bounds in the
# common file follow the clk_core period.
set crossing_bound $clk_core_period

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup $clk_core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in operation, so every scan flop takes its data input and every clock gate follows
# its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pacc_slice.common.sdc]

# The scan ports carry nothing in operation. They take the budget of the functional ports on the
# clock of their chain, which the short paths at the chain ends meet, and so need no exception.

# photon lanes and clk_core chains
set core_inputs [get_ports {photon*_valid photon*_pixel* photon*_microtime* photon*_eof}]
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
set core_outputs [get_ports {photon*_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 400 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# result stream and clk_fab chain
set fab_inputs [get_ports {axis_tready scan_in[8]}]
set fab_outputs [get_ports {axis_tvalid axis_tlast axis_tdata* scan_out[8]}]
set fab_outside [at_mean_arrival clk_fab]
set_input_delay {*}$fab_outside -max 500 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 500 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# register ring and clk_ring chain
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[9]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[9]}]
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
