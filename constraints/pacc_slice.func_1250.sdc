# functional mode, 1.25 GHz grade
# clk_core 800 ps with 3% setup uncertainty. The layout is built against this grade.
set clk_core_period 800
set clk_core_setup_uncertainty 24
source [file join [file dirname [info script]] pacc_slice.operation.sdc]
