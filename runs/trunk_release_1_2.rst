Clock trunk report of release 1.2
=================================

Excerpt of ``make trunk-report`` on the layout of run signoff_release_1_2 (commit b976d98), as
the make target printed it at both corners.

::

    Clock trunk report, corner ss

    region        flops macros      min     mean      max     skew
    input           558      2    295.2    304.3    305.7     10.5
    banks          3248     16    292.4    304.3    315.2     22.8
    drain          1474      0    298.1    304.0    310.3     12.2
    classifier     3844      0    300.0    304.1    310.1     10.2
    ungated         109      0    313.7    315.0    316.1      2.4

    input        earliest u_input0.u_table.u_macro/clk, latest u_router.bank_lanes\[6\]$_DFFE_PP_/CLK
    banks        earliest u_bank0.u_ram.u_macro/wclk, latest u_bank0.result_word\[45\]$_DFF_P_/CLK
    drain        earliest u_divider.work_g\[2\]\[18\]$_DFF_P_/CLK, latest u_divider.work_s\[0\]\[22\]$_DFF_P_/CLK
    classifier   earliest u_classifier.g_region\[9\].high_high_g\[3\]$_DFF_P_/CLK, latest u_classifier.g_region\[1\].low_low_g\[11\]$_DFF_P_/CLK
    ungated      earliest u_config.tag_mismatches\[2\]$_DFFE_PP_/CLK, latest u_sequencer.enable_classifier$_DFF_P_/CLK

    gate            clock    delay   en setup    en hold
    input           173.0     28.2      537.0      221.6
    banks           120.0     30.3      486.9      279.6
    drain           138.2     28.5      500.8      263.3
    classifier      120.2     33.7      464.5      299.5

    clock         sinks      min      max     skew
    clk_core       9251    292.4    316.1     23.7
    clk_fab         100    116.4    119.0      2.6
    clk_ring        845    128.9    133.6      4.7

    clk_core flops behind the gates: 9124 of 9233 (98.8%)

    idle standard-cell power 0.725 mW is 6.19% of full load 11.699 mW, limit 15% (build/checks/power/6_final/power.log)

    PASS
    Clock trunk report, corner ff

    region        flops macros      min     mean      max     skew
    input           558      2    171.1    178.0    180.5      9.4
    banks          3248     16    167.7    177.8    186.8     19.1
    drain          1474      0    175.6    179.3    183.5      7.9
    classifier     3844      0    172.7    176.3    180.3      7.6
    ungated         109      0    183.5    184.4    185.2      1.7

    input        earliest u_input0.u_table.u_macro/clk, latest u_bridge.captured_data\[10\]$_DFFE_PP_/CLK
    banks        earliest u_bank6.u_ram.u_macro/wclk, latest u_bank0.result_word\[45\]$_DFF_P_/CLK
    drain        earliest u_drain.bank_read_valid\[0\]$_DFF_P_/CLK, latest u_divider.work_s\[0\]\[22\]$_DFF_P_/CLK
    classifier   earliest u_result_fifo.memory\[19\]\[33\]$_DFFE_PP_/CLK, latest u_classifier.g_region\[1\].low_low_g\[11\]$_DFF_P_/CLK
    ungated      earliest u_config.tag_mismatches\[2\]$_DFFE_PP_/CLK, latest u_sequencer.enable_classifier$_DFF_P_/CLK

    gate            clock    delay   en setup    en hold
    input           103.6     14.2      698.9      110.3
    banks            73.5     14.9      671.1      142.3
    drain            83.9     14.3      679.2      132.7
    classifier       73.5     16.1      660.8      151.5

    clock         sinks      min      max     skew
    clk_core       9251    167.7    186.8     19.1
    clk_fab         100     68.6     70.7      2.1
    clk_ring        845     70.9     74.8      3.9

    clk_core flops behind the gates: 9124 of 9233 (98.8%)

    PASS
