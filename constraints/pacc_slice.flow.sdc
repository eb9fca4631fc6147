# The 1.5:1 layout is built against the functional mode of the 1.25 GHz grade, which also meets
# the 1.125 GHz grade, whose only differences are a longer clk_core period and a larger
# uncertainty.
source [file join [file dirname [info script]] pacc_slice.func_1250.sdc]
source [file join [file dirname [info script]] pacc_slice.layout.sdc]
