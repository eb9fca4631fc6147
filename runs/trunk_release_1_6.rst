Trunk report of release 1.6
===========================

Excerpts of ``build/flow/reports/trunk_6_final.rpt`` and ``build/square/flow/reports/trunk_6_final.rpt``
from the release run (run record Sign-off of release 1.6), at SS and FF, the 1.5:1 layout timed at
800 ps and the square at 888.8 ps. Each corner gives the report's head, the per-bank summary and
the SRAM lead of its arrival tables, and the release targets. The per-gate tables and the
per-group arrival tables that sit between them are left out. All four runs end in PASS, and every
release target is met.

1.5:1 layout
------------

::

   Clock trunk report, corner ss

   region        flops macros      min     mean      max     skew
   input           558      2    296.1    304.2    309.3     13.2
   banks          3240     16    290.4    303.5    310.3     19.9
   drain          1474      0    301.3    304.5    307.5      6.2
   classifier     3988      0    299.9    303.8    308.6      8.7
   ungated         109      0    314.0    315.3    316.8      2.8

   input        earliest u_input1.u_table.u_macro/clk, latest u_input1.skid\[1\].entry_pixel\[7\]$_DFF_P_/CLK
   banks        earliest u_bank6.u_ram.u_macro/rclk, latest u_bank3.behind2_word\[61\]$_DFF_P_/CLK
   drain        earliest u_rotator.g_high_sum\[16\]$_DFF_P_/CLK, latest u_rotator.out_s\[1\]$_DFF_P_/CLK
   classifier   earliest u_result_fifo.memory\[1\]\[45\]$_DFFE_PP_/CLK, latest u_classifier.g_region\[10\].square_s\[23\]$_DFF_P_/CLK
   ungated      earliest u_bridge.u_commit_sync.data_out$_DFF_P_/CLK, latest u_config.frames_completed\[14\]$_DFFE_PP_/CLK

   gate            clock    delay   en setup    en hold
   input           102.2     23.4      392.2      291.5
   banks           102.1     31.2      381.7      302.1
   drain           121.7     22.4      393.1      285.5
   classifier      122.0     31.1      405.0      275.0

   local gates  kind   gates  sinks  per gate      min     mean      max     skew   en setup    en hold
   input        local     12    360     18-36    301.1    305.3    309.3      8.1       93.9      184.6
   banks        local     48   3112    36-104    297.4    303.7    310.3     12.9      188.8      185.6
   banks        port      16     16       1-1    290.4    293.4    295.9      5.5       64.6      231.0

   local and port gates clocked from their own region's gate: 76 of 76 (input 12 of 12, banks 64 of 64, drain 0 of 0, classifier 0 of 0)

   bank    read_data     result    behind1    behind2   offset
   0           305.2      303.5      304.4      305.6      2.1
   1           301.2      303.2      302.7      302.1      2.0
   2           302.4      305.1      304.1      307.5      5.1
   3           304.6      303.5      305.2      309.3      5.8
   4           302.9      300.4      304.7      305.2      4.8
   5           304.3      303.4      302.7      299.6      4.7
   6           300.9      304.8      305.0      305.4      4.5
   7           304.5      304.6      304.3      305.3      1.0

   clock         sinks      min      max     skew
   clk_core       9387    290.4    316.8     26.3
   clk_fab         100    115.4    117.3      2.0
   clk_ring        845    131.9    136.9      5.0

   clk_core flops behind the gates: 9260 of 9369 (98.8%)

   idle power, 1.125 GHz: idle standard-cell power 0.749 mW is 11.72% of full load 6.390 mW, limit 15% (build/checks/power/6_final/func/power.log)

   idle power, 1.25 GHz: idle standard-cell power 0.790 mW is 11.19% of full load 7.058 mW, limit 15% (build/checks/power/6_final/func_1250/power.log)

   bank        min      max   spread     loop  earliest / latest
   0         295.0    306.8     11.8      2.1  u_bank0.u_ram.u_macro/rclk / u_bank0.access_cosine[8]$_DFF_P_/CLK
   1         294.7    306.3     11.6      2.0  u_bank1.u_ram.u_macro/wclk / u_bank1.access_address[5]$_DFF_P_/CLK
   2         293.3    308.8     15.4      5.1  u_bank2.u_ram.u_macro/wclk / u_bank2.behind2_word[41]$_DFF_P_/CLK
   3         290.7    310.3     19.5      5.8  u_bank3.u_ram.u_macro/rclk / u_bank3.behind2_word[61]$_DFF_P_/CLK
   4         291.0    306.4     15.4      4.8  u_bank4.u_ram.u_macro/wclk / u_bank4.drain_input_valid$_DFF_P_/CLK
   5         292.8    306.6     13.8      4.7  u_bank5.u_ram.u_macro/rclk / u_bank5.accumulate_address[3]$_DFF_P_/CLK
   6         290.4    306.7     16.3      4.5  u_bank6.u_ram.u_macro/rclk / u_bank6.behind1_address[0]$_DFF_P_/CLK
   7         292.6    306.0     13.5      1.0  u_bank7.u_ram.u_macro/rclk / u_bank7.behind2_word[18]$_DFF_P_/CLK

   SRAM clock pin                   inputs  launching     mean      pin     lead
   u_bank0.u_ram.u_macro/rclk            8         40    303.7    295.0      8.7
   u_bank0.u_ram.u_macro/wclk          136         88    303.6    295.2      8.4
   u_bank1.u_ram.u_macro/rclk            8         40    303.4    295.9      7.4
   u_bank1.u_ram.u_macro/wclk          136         88    303.3    294.7      8.6
   u_bank2.u_ram.u_macro/rclk            8         40    303.1    293.8      9.3
   u_bank2.u_ram.u_macro/wclk          136         88    304.9    293.3     11.6
   u_bank3.u_ram.u_macro/rclk            8         40    301.5    290.7     10.7
   u_bank3.u_ram.u_macro/wclk          136         88    303.3    293.5      9.8
   u_bank4.u_ram.u_macro/rclk            8         40    301.8    294.6      7.2
   u_bank4.u_ram.u_macro/wclk          136         88    300.4    291.0      9.4
   u_bank5.u_ram.u_macro/rclk            8         40    301.9    292.8      9.1
   u_bank5.u_ram.u_macro/wclk          136         88    302.7    293.3      9.4
   u_bank6.u_ram.u_macro/rclk            8         40    302.1    290.4     11.6
   u_bank6.u_ram.u_macro/wclk          136         88    303.9    295.2      8.7
   u_bank7.u_ram.u_macro/rclk            8         40    302.3    292.6      9.8
   u_bank7.u_ram.u_macro/wclk          136         88    303.6    292.6     10.9
   u_input0.u_table.u_macro/clk         42         99    304.8    296.5      8.3
   u_input1.u_table.u_macro/clk         42         99    304.8    296.1      8.7

   clk_core: 9387 sinks, min 290.4, max 316.8, skew 26.3 ps (SRAM pins included), earliest u_bank6.u_ram.u_macro/rclk, latest u_config.frames_completed[14]$_DFFE_PP_/CLK

   Release targets, corner ss

   clk_core skew, SRAM lead included                26.3 ps, at most  40.0 ps: target met
   clk_core latest sink                            316.8 ps, at most 330.0 ps: target met    (u_config.frames_completed[14]$_DFFE_PP_/CLK)
   bank 0 loop and write-behind gates apart          2.1 ps, at most  10.0 ps: target met
   bank 1 loop and write-behind gates apart          2.0 ps, at most  10.0 ps: target met
   bank 2 loop and write-behind gates apart          5.1 ps, at most  10.0 ps: target met
   bank 3 loop and write-behind gates apart          5.8 ps, at most  10.0 ps: target met
   bank 4 loop and write-behind gates apart          4.8 ps, at most  10.0 ps: target met
   bank 5 loop and write-behind gates apart          4.7 ps, at most  10.0 ps: target met
   bank 6 loop and write-behind gates apart          4.5 ps, at most  10.0 ps: target met
   bank 7 loop and write-behind gates apart          1.0 ps, at most  10.0 ps: target met

   PASS

::

   Clock trunk report, corner ff

   region        flops macros      min     mean      max     skew
   input           558      2    175.4    181.7    184.1      8.7
   banks          3240     16    171.0    181.2    189.1     18.1
   drain          1474      0    178.3    181.3    185.9      7.6
   classifier     3988      0    173.4    177.7    182.5      9.1
   ungated         109      0    184.4    185.7    186.7      2.3

   input        earliest u_input1.u_table.u_macro/clk, latest u_input1.skid\[1\].entry_pixel\[7\]$_DFF_P_/CLK
   banks        earliest u_bank3.u_ram.u_macro/rclk, latest u_bank3.behind2_word\[61\]$_DFF_P_/CLK
   drain        earliest u_divider.count_stage\[2\]\[7\]$_DFF_P_/CLK, latest u_rotator.out_s\[1\]$_DFF_P_/CLK
   classifier   earliest u_result_fifo.memory\[13\]\[36\]$_DFFE_PP_/CLK, latest u_config.region_radius\[138\]$_DFFE_PP_/CLK
   ungated      earliest u_bridge.u_commit_sync.data_out$_DFF_P_/CLK, latest u_config.frames_completed\[14\]$_DFFE_PP_/CLK

   gate            clock    delay   en setup    en hold
   input            63.3     12.0      576.9      151.8
   banks            63.3     15.8      572.3      156.3
   drain            74.5     11.3      580.5      145.7
   classifier       74.9     15.2      585.4      141.1

   local gates  kind   gates  sinks  per gate      min     mean      max     skew   en setup    en hold
   input        local     12    360     18-36    177.3    181.2    184.1      6.8      400.6       89.0
   banks        local     48   3112    36-104    175.9    181.2    189.1     13.2      485.1       86.4
   banks        port      16     16       1-1    171.0    174.1    176.4      5.3      400.7      119.3

   local and port gates clocked from their own region's gate: 76 of 76 (input 12 of 12, banks 64 of 64, drain 0 of 0, classifier 0 of 0)

   bank    read_data     result    behind1    behind2   offset
   0           180.3      180.0      181.0      185.0      5.0
   1           179.2      178.9      178.6      182.4      3.8
   2           181.7      181.3      181.2      187.2      6.1
   3           181.5      182.7      181.4      188.2      6.8
   4           180.4      178.1      179.7      184.3      6.2
   5           180.0      179.5      181.2      180.9      1.7
   6           180.4      181.1      181.2      184.7      4.3
   7           183.0      180.8      180.9      185.9      5.1

   clock         sinks      min      max     skew
   clk_core       9387    171.0    189.1     18.1
   clk_fab         100     66.6     69.7      3.1
   clk_ring        845     76.6     81.3      4.6

   clk_core flops behind the gates: 9260 of 9369 (98.8%)

   bank        min      max   spread     loop  earliest / latest
   0         173.7    186.5     12.8      5.0  u_bank0.u_ram.u_macro/rclk / u_bank0.accumulate_drain$_DFF_P_/CLK
   1         173.6    183.2      9.5      3.8  u_bank1.u_ram.u_macro/wclk / u_bank1.behind2_word[57]$_DFF_P_/CLK
   2         174.5    188.5     14.0      6.1  u_bank2.u_ram.u_macro/wclk / u_bank2.behind2_word[41]$_DFF_P_/CLK
   3         171.0    189.1     18.1      6.8  u_bank3.u_ram.u_macro/rclk / u_bank3.behind2_word[61]$_DFF_P_/CLK
   4         174.6    187.6     13.0      6.2  u_bank4.u_ram.u_macro/wclk / u_bank4.drain_input_valid$_DFF_P_/CLK
   5         174.5    183.0      8.5      1.7  u_bank5.u_ram.u_macro/rclk / u_bank5.access_cosine[7]$_DFF_P_/CLK
   6         172.9    186.9     14.0      4.3  u_bank6.u_ram.u_macro/rclk / u_bank6.input_valid$_DFF_P_/CLK
   7         173.6    186.6     13.0      5.1  u_bank7.u_ram.u_macro/rclk / u_bank7.behind2_word[18]$_DFF_P_/CLK

   SRAM clock pin                   inputs  launching     mean      pin     lead
   u_bank0.u_ram.u_macro/rclk            8         40    182.1    173.7      8.4
   u_bank0.u_ram.u_macro/wclk          136         88    180.6    174.0      6.6
   u_bank1.u_ram.u_macro/rclk            8         40    181.1    174.4      6.7
   u_bank1.u_ram.u_macro/wclk          136         88    179.5    173.6      5.9
   u_bank2.u_ram.u_macro/rclk            8         40    181.8    174.8      7.0
   u_bank2.u_ram.u_macro/wclk          136         88    181.7    174.5      7.2
   u_bank3.u_ram.u_macro/rclk            8         40    180.9    171.0      9.8
   u_bank3.u_ram.u_macro/wclk          136         88    182.6    176.4      6.2
   u_bank4.u_ram.u_macro/rclk            8         40    179.2    174.6      4.5
   u_bank4.u_ram.u_macro/wclk          136         88    178.5    174.6      4.0
   u_bank5.u_ram.u_macro/rclk            8         40    178.9    174.5      4.4
   u_bank5.u_ram.u_macro/wclk          136         88    179.5    175.0      4.5
   u_bank6.u_ram.u_macro/rclk            8         40    180.8    172.9      7.9
   u_bank6.u_ram.u_macro/wclk          136         88    180.9    174.3      6.6
   u_bank7.u_ram.u_macro/rclk            8         40    180.7    173.6      7.0
   u_bank7.u_ram.u_macro/wclk          136         88    180.8    173.8      7.0
   u_input0.u_table.u_macro/clk         42         99    183.1    175.8      7.4
   u_input1.u_table.u_macro/clk         42         99    183.1    175.4      7.7

   clk_core: 9387 sinks, min 171.0, max 189.1, skew 18.1 ps (SRAM pins included), earliest u_bank3.u_ram.u_macro/rclk, latest u_bank3.behind2_word[61]$_DFF_P_/CLK

   Release targets, corner ff

   clk_core skew, SRAM lead included                18.1 ps, at most  30.0 ps: target met
   bank 0 loop and write-behind gates apart          5.0 ps, at most  10.0 ps: target met
   bank 1 loop and write-behind gates apart          3.8 ps, at most  10.0 ps: target met
   bank 2 loop and write-behind gates apart          6.1 ps, at most  10.0 ps: target met
   bank 3 loop and write-behind gates apart          6.8 ps, at most  10.0 ps: target met
   bank 4 loop and write-behind gates apart          6.2 ps, at most  10.0 ps: target met
   bank 5 loop and write-behind gates apart          1.7 ps, at most  10.0 ps: target met
   bank 6 loop and write-behind gates apart          4.3 ps, at most  10.0 ps: target met
   bank 7 loop and write-behind gates apart          5.1 ps, at most  10.0 ps: target met

   PASS

Square
------

::

   Clock trunk report, corner ss

   region        flops macros      min     mean      max     skew
   input           558      2    283.6    291.3    296.5     12.9
   banks          3240     16    276.4    292.6    297.9     21.5
   drain          1474      0    285.2    290.4    293.7      8.5
   classifier     3988      0    290.6    294.6    297.5      7.0
   ungated         109      0    292.8    294.5    295.5      2.7

   input        earliest u_input1.u_table.u_macro/clk, latest u_router.bank_pair\[5\]$_DFF_P_/CLK
   banks        earliest u_bank4.u_ram.u_macro/rclk, latest u_bank6.result_address\[0\]$_DFF_P_/CLK
   drain        earliest u_divider.flags_stage\[6\]\[1\]$_DFF_P_/CLK, latest u_rotator.s_high_sum\[9\]$_DFF_P_/CLK
   classifier   earliest u_classifier.g_region\[1\].distance_s\[5\]$_DFF_P_/CLK, latest u_config.region_centre\[203\]$_DFFE_PP_/CLK
   ungated      earliest u_sequencer.enable_input$_DFF_P_/CLK, latest u_sequencer.frame_mismatch$_DFFE_PP_/CLK

   gate            clock    delay   en setup    en hold
   input            80.9     29.3      471.0      300.2
   banks            81.5     31.5      469.4      301.4
   drain           101.1     36.2      477.0      288.4
   classifier      101.0     27.0      493.1      273.6

   local gates  kind   gates  sinks  per gate      min     mean      max     skew   en setup    en hold
   input        local     12    360     18-36    289.6    292.5    296.5      6.9      189.9      174.0
   banks        local     48   3112    36-104    283.4    292.8    297.9     14.6      347.6      179.1
   banks        port      16     16       1-1    276.4    283.1    286.4     10.0      116.2      246.8

   local and port gates clocked from their own region's gate: 76 of 76 (input 12 of 12, banks 64 of 64, drain 0 of 0, classifier 0 of 0)

   bank    read_data     result    behind1    behind2   offset
   0           291.7      290.6      292.6      293.5      2.9
   1           290.8      293.7      293.6      294.2      3.4
   2           293.8      294.3      296.5      292.9      3.6
   3           293.5      296.5      292.7      294.5      3.8
   4           288.6      289.6      292.7      293.5      4.9
   5           294.5      293.5      294.5      292.5      2.0
   6           287.1      295.6      296.4      292.0      9.3
   7           292.1      294.8      291.8      291.8      3.0

   clock         sinks      min      max     skew
   clk_core       9387    276.4    297.9     21.5
   clk_fab         100    108.9    110.5      1.7
   clk_ring        845    117.1    120.6      3.5

   clk_core flops behind the gates: 9260 of 9369 (98.8%)

   idle power, 1.125 GHz: idle standard-cell power 0.717 mW is 11.09% of full load 6.470 mW, limit 15% (build/square/checks/power/6_final/func/power.log)

   bank        min      max   spread     loop  earliest / latest
   0         282.4    296.8     14.4      2.9  u_bank0.u_ram.u_macro/wclk / u_bank0.accumulate_lanes[0]$_DFF_P_/CLK
   1         281.2    296.4     15.2      3.4  u_bank1.u_ram.u_macro/rclk / u_bank1.result_address[3]$_DFF_P_/CLK
   2         281.0    297.2     16.2      3.6  u_bank2.clear_address[4]$_DFFE_PP_/CLK / u_bank2.behind1_word[7]$_DFF_P_/CLK
   3         281.4    297.5     16.1      3.8  u_bank3.clear_busy$_DFFE_PP_/CLK / u_bank3.result_address[5]$_DFF_P_/CLK
   4         276.4    297.8     21.4      4.9  u_bank4.u_ram.u_macro/rclk / u_bank4.behind1_word[51]$_DFF_P_/CLK
   5         286.0    296.4     10.4      2.0  u_bank5.u_ram.u_macro/rclk / u_bank5.accumulate_cosine[5]$_DFF_P_/CLK
   6         282.9    297.9     15.0      9.3  u_bank6.u_ram.u_macro/rclk / u_bank6.result_address[0]$_DFF_P_/CLK
   7         285.3    295.8     10.5      3.0  u_bank7.u_ram.u_macro/rclk / u_bank7.result_address[0]$_DFF_P_/CLK

   SRAM clock pin                   inputs  launching     mean      pin     lead
   u_bank0.u_ram.u_macro/rclk            8         40    292.5    282.9      9.6
   u_bank0.u_ram.u_macro/wclk          136         88    291.0    282.4      8.6
   u_bank1.u_ram.u_macro/rclk            8         40    290.9    281.2      9.8
   u_bank1.u_ram.u_macro/wclk          136         88    293.5    284.9      8.6
   u_bank2.u_ram.u_macro/rclk            8         40    290.7    282.2      8.5
   u_bank2.u_ram.u_macro/wclk          136         88    292.9    283.8      9.0
   u_bank3.u_ram.u_macro/rclk            8         40    290.9    282.1      8.8
   u_bank3.u_ram.u_macro/wclk          136         88    294.7    284.5     10.2
   u_bank4.u_ram.u_macro/rclk            8         40    291.0    276.4     14.6
   u_bank4.u_ram.u_macro/wclk          136         88    290.2    276.6     13.6
   u_bank5.u_ram.u_macro/rclk            8         40    293.8    286.0      7.8
   u_bank5.u_ram.u_macro/wclk          136         88    293.4    286.1      7.2
   u_bank6.u_ram.u_macro/rclk            8         40    294.2    282.9     11.3
   u_bank6.u_ram.u_macro/wclk          136         88    295.2    286.4      8.8
   u_bank7.u_ram.u_macro/rclk            8         40    293.8    285.3      8.5
   u_bank7.u_ram.u_macro/wclk          136         88    294.5    285.8      8.7
   u_input0.u_table.u_macro/clk         42         99    291.2    283.8      7.3
   u_input1.u_table.u_macro/clk         42         99    291.2    283.6      7.6

   clk_core: 9387 sinks, min 276.4, max 297.9, skew 21.5 ps (SRAM pins included), earliest u_bank4.u_ram.u_macro/rclk, latest u_bank6.result_address[0]$_DFF_P_/CLK

   Release targets, corner ss

   clk_core skew, SRAM lead included                21.5 ps, at most  40.0 ps: target met
   clk_core latest sink                            297.9 ps, at most 330.0 ps: target met    (u_bank6.result_address[0]$_DFF_P_/CLK)
   bank 0 loop and write-behind gates apart          2.9 ps, at most  10.0 ps: target met
   bank 1 loop and write-behind gates apart          3.4 ps, at most  10.0 ps: target met
   bank 2 loop and write-behind gates apart          3.6 ps, at most  10.0 ps: target met
   bank 3 loop and write-behind gates apart          3.8 ps, at most  10.0 ps: target met
   bank 4 loop and write-behind gates apart          4.9 ps, at most  10.0 ps: target met
   bank 5 loop and write-behind gates apart          2.0 ps, at most  10.0 ps: target met
   bank 6 loop and write-behind gates apart          9.3 ps, at most  10.0 ps: target met
   bank 7 loop and write-behind gates apart          3.0 ps, at most  10.0 ps: target met

   PASS

::

   Clock trunk report, corner ff

   region        flops macros      min     mean      max     skew
   input           558      2    167.6    171.3    174.9      7.3
   banks          3240     16    162.6    173.6    179.5     16.9
   drain          1474      0    163.2    165.3    167.2      4.0
   classifier     3988      0    166.9    169.5    171.8      4.9
   ungated         109      0    171.6    172.7    173.4      1.8

   input        earliest u_input1.u_table.u_macro/clk, latest u_input0.skid\[0\].entry_pixel\[1\]$_DFF_P_/CLK
   banks        earliest u_bank4.u_ram.u_macro/rclk, latest u_bank4.behind2_word\[14\]$_DFF_P_/CLK
   drain        earliest u_divider.work_s\[3\]\[19\]$_DFF_P_/CLK, latest u_drain.low_half\[12\]$_DFFE_PP_/CLK
   classifier   earliest u_classifier.s_stage\[4\]\[5\]$_DFF_P_/CLK, latest u_result_fifo.memory\[15\]\[40\]$_DFFE_PP_/CLK
   ungated      earliest u_sequencer.enable_input$_DFF_P_/CLK, latest u_input0.capture_pixel\[2\]$_DFFE_PP_/CLK

   gate            clock    delay   en setup    en hold
   input            49.9     14.4      660.1      155.1
   banks            50.6     16.0      659.4      155.7
   drain            61.8     16.7      665.9      146.7
   classifier       61.9     13.1      672.2      140.6

   local gates  kind   gates  sinks  per gate      min     mean      max     skew   en setup    en hold
   input        local     12    360     18-36    168.1    170.9    174.9      6.8      501.7       80.4
   banks        local     48   3112    36-104    168.1    173.6    179.5     11.4      619.8       82.2
   banks        port      16     16       1-1    162.6    168.5    171.0      8.4      495.8      113.6

   local and port gates clocked from their own region's gate: 76 of 76 (input 12 of 12, banks 64 of 64, drain 0 of 0, classifier 0 of 0)

   bank    read_data     result    behind1    behind2   offset
   0           172.4      170.2      171.3      176.1      5.9
   1           171.5      176.0      172.2      177.6      6.0
   2           175.0      172.6      173.9      177.0      4.3
   3           176.8      173.6      170.4      176.8      6.4
   4           171.1      171.2      172.2      178.5      7.4
   5           173.7      173.0      173.7      177.4      4.3
   6           171.3      172.4      173.2      175.9      4.6
   7           171.1      172.4      170.6      175.3      4.7

   clock         sinks      min      max     skew
   clk_core       9387    162.6    179.5     16.9
   clk_fab         100     67.0     68.8      1.8
   clk_ring        845     65.0     69.0      4.0

   clk_core flops behind the gates: 9260 of 9369 (98.8%)

   bank        min      max   spread     loop  earliest / latest
   0         168.8    178.6      9.8      5.9  u_bank0.result_word[42]$_DFF_P_/CLK / u_bank0.accumulate_valid$_DFF_P_/CLK
   1         168.0    178.6     10.6      6.0  u_bank1.u_ram.u_macro/rclk / u_bank1.clear_address[4]$_DFFE_PP_/CLK
   2         168.5    177.8      9.4      4.3  u_bank2.clear_address[4]$_DFFE_PP_/CLK / u_bank2.behind2_word[44]$_DFF_P_/CLK
   3         168.2    178.2      9.9      6.4  u_bank3.behind1_word[13]$_DFF_P_/CLK / u_bank3.stored_word[11]$_DFF_P_/CLK
   4         162.6    179.5     16.9      7.4  u_bank4.u_ram.u_macro/rclk / u_bank4.behind2_word[14]$_DFF_P_/CLK
   5         170.8    178.5      7.8      4.3  u_bank5.u_ram.u_macro/rclk / u_bank5.behind2_word[16]$_DFF_P_/CLK
   6         166.7    176.9     10.3      4.6  u_bank6.u_ram.u_macro/rclk / u_bank6.behind2_word[2]$_DFF_P_/CLK
   7         168.1    176.5      8.3      4.7  u_bank7.behind1_word[58]$_DFF_P_/CLK / u_bank7.access_drain$_DFF_P_/CLK

   SRAM clock pin                   inputs  launching     mean      pin     lead
   u_bank0.u_ram.u_macro/rclk            8         40    175.0    170.4      4.6
   u_bank0.u_ram.u_macro/wclk          136         88    171.2    170.0      1.3
   u_bank1.u_ram.u_macro/rclk            8         40    175.1    168.0      7.1
   u_bank1.u_ram.u_macro/wclk          136         88    176.2    169.3      6.9
   u_bank2.u_ram.u_macro/rclk            8         40    173.3    168.9      4.3
   u_bank2.u_ram.u_macro/wclk          136         88    172.4    169.9      2.5
   u_bank3.u_ram.u_macro/rclk            8         40    173.3    168.8      4.6
   u_bank3.u_ram.u_macro/wclk          136         88    173.2    169.5      3.8
   u_bank4.u_ram.u_macro/rclk            8         40    174.0    162.6     11.4
   u_bank4.u_ram.u_macro/wclk          136         88    172.0    162.9      9.1
   u_bank5.u_ram.u_macro/rclk            8         40    175.7    170.8      4.9
   u_bank5.u_ram.u_macro/wclk          136         88    173.5    171.0      2.6
   u_bank6.u_ram.u_macro/rclk            8         40    173.5    166.7      6.8
   u_bank6.u_ram.u_macro/wclk          136         88    172.9    167.7      5.1
   u_bank7.u_ram.u_macro/rclk            8         40    173.7    169.6      4.1
   u_bank7.u_ram.u_macro/wclk          136         88    172.8    170.0      2.8
   u_input0.u_table.u_macro/clk         42         99    173.1    167.8      5.3
   u_input1.u_table.u_macro/clk         42         99    173.0    167.6      5.4

   clk_core: 9387 sinks, min 162.6, max 179.5, skew 16.9 ps (SRAM pins included), earliest u_bank4.u_ram.u_macro/rclk, latest u_bank4.behind2_word[14]$_DFF_P_/CLK

   Release targets, corner ff

   clk_core skew, SRAM lead included                16.9 ps, at most  30.0 ps: target met
   bank 0 loop and write-behind gates apart          5.9 ps, at most  10.0 ps: target met
   bank 1 loop and write-behind gates apart          6.0 ps, at most  10.0 ps: target met
   bank 2 loop and write-behind gates apart          4.3 ps, at most  10.0 ps: target met
   bank 3 loop and write-behind gates apart          6.4 ps, at most  10.0 ps: target met
   bank 4 loop and write-behind gates apart          7.4 ps, at most  10.0 ps: target met
   bank 5 loop and write-behind gates apart          4.3 ps, at most  10.0 ps: target met
   bank 6 loop and write-behind gates apart          4.6 ps, at most  10.0 ps: target met
   bank 7 loop and write-behind gates apart          4.7 ps, at most  10.0 ps: target met

   PASS
