Clock trunk report of release 1.3
=================================

Excerpt of ``make trunk-report`` on the layout of run signoff_release_1_3 (commit d654aa4), as
the make target printed it at both corners. The report times the layout with the functional
constraints of the 1.25 GHz grade (800 ps) and quotes the idle figure of both grades.

::

    Clock trunk report, corner ss

    region        flops macros      min     mean      max     skew
    input           558      2    298.5    307.7    310.7     12.2
    banks          3240     16    291.0    310.3    321.6     30.6
    drain          1474      0    315.7    320.0    323.2      7.5
    classifier     3988      0    307.7    316.0    322.9     15.2
    ungated         109      0    312.2    313.8    315.6      3.5

    input        earliest u_input0.u_table.u_macro/clk, latest u_bridge.captured_data\[20\]$_DFFE_PP_/CLK
    banks        earliest u_bank7.u_ram.u_macro/wclk, latest u_bank1.behind1_word\[15\]$_DFF_P_/CLK
    drain        earliest u_rotator.out_s\[2\]$_DFF_P_/CLK, latest u_divider.count_stage\[2\]\[6\]$_DFF_P_/CLK
    classifier   earliest u_result_fifo.memory\[13\]\[47\]$_DFFE_PP_/CLK, latest u_classifier.g_region\[8\].cross_lower_g\[8\]$_DFF_P_/CLK
    ungated      earliest u_config.frames_completed\[7\]$_DFFE_PP_/CLK, latest u_config.frames_lost\[1\]$_DFFE_PP_/CLK

    gate            clock    delay   en setup    en hold
    input           172.1     30.3      454.8      219.6
    banks           119.4     27.5      409.8      270.2
    drain           137.8     39.6      419.4      257.7
    classifier      138.0     30.2      426.1      251.8

    clock         sinks      min      max     skew
    clk_core       9387    291.0    323.2     32.2
    clk_fab         100    121.5    123.4      1.9
    clk_ring        845    128.9    137.2      8.4

    clk_core flops behind the gates: 9260 of 9369 (98.8%)

    idle power, 1.125 GHz: idle standard-cell power 0.765 mW is 6.54% of full load 11.695 mW, limit 15% (build/checks/power/6_final/func/power.log)

    idle power, 1.25 GHz: idle standard-cell power 0.809 mW is 6.25% of full load 12.953 mW, limit 15% (build/checks/power/6_final/func_1250/power.log)

    PASS
    Clock trunk report, corner ff

    region        flops macros      min     mean      max     skew
    input           558      2    172.6    179.0    182.9     10.3
    banks          3240     16    165.4    181.1    190.6     25.2
    drain          1474      0    181.0    184.0    186.6      5.6
    classifier     3988      0    179.4    185.4    192.5     13.1
    ungated         109      0    181.9    184.5    186.0      4.1

    input        earliest u_input0.u_table.u_macro/clk, latest u_bridge.captured_data\[20\]$_DFFE_PP_/CLK
    banks        earliest u_bank7.u_ram.u_macro/wclk, latest u_bank1.behind1_word\[15\]$_DFF_P_/CLK
    drain        earliest u_drain.result_index\[0\]$_DFFE_PP_/CLK, latest u_divider.work_s\[3\]\[15\]$_DFF_P_/CLK
    classifier   earliest u_result_fifo.memory\[13\]\[47\]$_DFFE_PP_/CLK, latest u_classifier.g_region\[8\].cross_lower_g\[8\]$_DFF_P_/CLK
    ungated      earliest u_config.frames_completed\[7\]$_DFFE_PP_/CLK, latest u_config.frames_lost\[1\]$_DFFE_PP_/CLK

    gate            clock    delay   en setup    en hold
    input           102.9     14.9      613.7      110.2
    banks            73.2     13.9      588.2      138.8
    drain            83.6     18.4      594.1      131.4
    classifier       83.9     14.9      597.0      128.5

    clock         sinks      min      max     skew
    clk_core       9387    165.4    192.5     27.1
    clk_fab         100     70.0     71.8      1.8
    clk_ring        845     70.8     78.6      7.8

    clk_core flops behind the gates: 9260 of 9369 (98.8%)

    PASS
