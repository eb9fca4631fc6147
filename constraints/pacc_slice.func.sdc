# functional mode, 1.125 GHz grade
# clk_core 888.8 ps with 3% setup uncertainty.
set clk_core_period 888.8
set clk_core_setup_uncertainty 26.7
source [file join [file dirname [info script]] pacc_slice.operation.sdc]
