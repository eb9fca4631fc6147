source [file join [file dirname [info script]] pacc_slice.func.sdc]

# Layout repairs the functional and the shift paths in one pass, so scan_en is left free here.
# Held at 0, it would switch off the scan-input checks of the scan flops, and the shift paths
# would get no hold repair. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan enable
set scan_outside [at_mean_arrival clk_core]
set_input_delay {*}$scan_outside -max 400 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
