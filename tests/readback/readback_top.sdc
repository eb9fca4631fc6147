create_clock -name clk_core -period 888.8 [get_ports clk_core]
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
