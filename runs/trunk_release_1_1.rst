Clock trunk report of release 1.1
=================================

Excerpt of ``make trunk-report`` on the change's layout in run signoff_release_1_1 (commit
fd7f786), as the make target printed it at both corners. The base's report, from the same run,
is the same line for line, since the change left the clock tree as it was.

::

    Clock trunk report, corner ss

    region        flops macros      min     mean      max     skew
    input           558      2    310.6    323.1    326.0     15.4
    banks          3248     16    312.5    324.9    332.1     19.6
    drain          1474      0    310.3    317.1    322.0     11.7
    classifier     3574      0    310.6    315.8    319.4      8.9
    ungated         109      0    331.1    331.9    333.0      2.0

    input        earliest u_input1.u_table.u_macro/clk, latest u_bridge.captured_bin\[7\]$_DFFE_PP_/CLK
    banks        earliest u_bank6.u_ram.u_macro/wclk, latest u_bank1.behind1_valid$_DFF_P_/CLK
    drain        earliest u_divider.work_s\[0\]\[3\]$_DFF_P_/CLK, latest u_divider.valid_stage\[13\]$_DFF_P_/CLK
    classifier   earliest u_classifier.g_region\[5\].high_high_s\[0\]$_DFF_P_/CLK, latest u_classifier.g_region\[3\].distance_s\[2\]$_DFF_P_/CLK
    ungated      earliest u_config.frames_completed\[7\]$_DFFE_PP_/CLK, latest u_input0.capture_pixel\[4\]$_DFFE_PP_/CLK

    gate            clock    delay   en setup    en hold
    input           172.6     34.7      527.6      230.3
    banks           137.9     28.1      493.7      267.8
    drain           138.0     44.2      489.5      273.3
    classifier      120.2     38.2      464.6      298.6

    clock         sinks      min      max     skew
    clk_core       8981    310.3    333.0     22.8
    clk_fab          96    115.0    118.1      3.0
    clk_ring        845    128.5    134.3      5.8

    clk_core flops behind the gates: 8854 of 8963 (98.8%)

    idle standard-cell power 0.745 mW is 6.38% of full load 11.682 mW, limit 15% (power check of the change)

    PASS
    Clock trunk report, corner ff

    region        flops macros      min     mean      max     skew
    input           558      2    179.4    187.0    190.6     11.2
    banks          3248     16    177.5    190.8    196.6     19.1
    drain          1474      0    176.5    180.8    184.3      7.7
    classifier     3574      0    178.5    182.7    186.2      7.7
    ungated         109      0    193.9    194.9    195.8      1.8

    input        earliest u_input1.u_table.u_macro/clk, latest u_input1.read_microtime\[2\]$_DFFE_PP_/CLK
    banks        earliest u_bank7.u_ram.u_macro/wclk, latest u_bank3.accumulate_address\[3\]$_DFF_P_/CLK
    drain        earliest u_drain.low_half\[14\]$_DFFE_PP_/CLK, latest u_rotator.b_g_high\[1\]$_DFF_P_/CLK
    classifier   earliest u_classifier.g_region\[0\].distance_s\[0\]$_DFF_P_/CLK, latest u_classifier.g_region\[3\].distance_s\[2\]$_DFF_P_/CLK
    ungated      earliest u_config.frames_completed\[5\]$_DFFE_PP_/CLK, latest u_input1.capture_microtime\[1\]$_DFFE_PP_/CLK

    gate            clock    delay   en setup    en hold
    input           103.3     16.6      691.0      117.4
    banks            83.7     14.2      672.2      138.2
    drain            83.7     20.0      670.5      140.3
    classifier       73.7     17.9      657.8      153.6

    clock         sinks      min      max     skew
    clk_core       8981    176.5    196.6     20.1
    clk_fab          96     66.5     68.9      2.4
    clk_ring        845     70.8     76.2      5.4

    clk_core flops behind the gates: 8854 of 8963 (98.8%)

    PASS
