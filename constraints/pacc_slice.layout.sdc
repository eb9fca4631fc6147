# Layout repairs the functional and the shift paths in one pass, so scan_en is left free here.
# Held at 0, it would switch off the scan-input checks of the scan flops, and the shift paths
# would get no hold repair. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan enable
# scan_en is static within each mode and no mode times its switching, so its delay here only
# sizes its buffer tree to the scan pins of all three clocks.
set_input_delay {*}$core_outside 0 [get_ports scan_en]

# The scan outputs pass the last flop of each chain through an AND with scan_en. That gate puts
# scan_en on a path to every scan output, which no mode has, since scan_en is held in both.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
