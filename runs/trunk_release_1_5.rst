Trunk report of release 1.5
===========================

Excerpts of ``build/flow/reports/trunk_6_final.rpt`` and ``build/square/flow/reports/trunk_6_final.rpt``
from the release run (run record Sign-off of release 1.5), at SS and FF, the 1.5:1 layout timed at
800 ps and the square at 888.8 ps. The per-gate tables that follow in each report are left out.
All four runs end in PASS.

1.5:1 layout
------------

::

   Clock trunk report, corner ss

   region        flops macros      min     mean      max     skew
   input           558      2    309.5    320.1    329.4     19.9
   banks          3240     16    283.3    310.7    335.1     51.8
   drain          1474      0    315.4    318.7    321.8      6.4
   classifier     3988      0    301.4    306.0    312.4     11.1
   ungated         109      0    315.7    316.7    317.8      2.0

   input        earliest u_bridge.read_data\[0\]$_DFFE_PP_/CLK, latest u_router.bank_address\[11\]$_DFF_P_/CLK
   banks        earliest u_bank6.u_ram.u_macro/wclk, latest u_bank6.result_address\[0\]$_DFF_P_/CLK
   drain        earliest u_drain.low_half\[29\]$_DFFE_PP_/CLK, latest u_divider.valid_stage\[3\]$_DFF_P_/CLK
   classifier   earliest u_classifier.g_region\[4\].distance_s\[0\]$_DFF_P_/CLK, latest u_result_fifo.memory\[10\]\[2\]$_DFFE_PP_/CLK
   ungated      earliest u_input1.capture_valid$_SDFF_PP0_/CLK, latest u_input1.capture_pixel\[8\]$_DFFE_PP_/CLK

   gate            clock    delay   en setup    en hold
   input           175.6     31.8      456.4      216.5
   banks           102.4     29.2      391.8      291.8
   drain           139.4     28.1      418.7      259.6
   classifier      121.4     32.9      408.1      271.2

   local gates  kind   gates  sinks  per gate      min     mean      max     skew   en setup    en hold
   input        local     12    360     18-36    319.5    324.4    329.4      9.9      144.3      169.8
   banks        local     48   3112    36-104    284.2    311.4    335.1     50.9      256.1      146.0
   banks        port      16     16       1-1    283.3    295.8    301.5     18.1       75.8      251.0

   local and port gates clocked from their own region's gate: 76 of 76 (input 12 of 12, banks 64 of 64, drain 0 of 0, classifier 0 of 0)

   bank    read_data     result    behind1    behind2   offset
   0           325.6      327.1      323.4      324.7      3.7
   1           308.8      310.3      306.0      312.1      6.1
   2           307.9      311.6      311.5      311.4      3.7
   3           328.4      326.9      330.4      331.9      5.0
   4           305.6      305.8      306.7      308.6      3.0
   5           307.7      308.3      306.1      309.2      3.1
   6           326.8      332.9      328.6      329.1      6.1
   7           309.4      311.4      312.5      313.6      4.2

   clock         sinks      min      max     skew
   clk_core       9387    283.3    335.1     51.8
   clk_fab         100    120.0    123.6      3.6
   clk_ring        845    134.0    140.9      6.9

   clk_core flops behind the gates: 9260 of 9369 (98.8%)

::

   Clock trunk report, corner ff

   region        flops macros      min     mean      max     skew
   input           558      2    183.7    189.9    193.9     10.2
   banks          3240     16    169.0    187.2    201.4     32.4
   drain          1474      0    184.9    187.2    189.9      5.0
   classifier     3988      0    174.5    178.7    185.7     11.3
   ungated         109      0    185.0    186.3    187.2      2.2

   input        earliest u_input0.u_table.u_macro/clk, latest u_router.bank_address\[11\]$_DFF_P_/CLK
   banks        earliest u_bank6.u_ram.u_macro/wclk, latest u_bank6.behind2_word\[3\]$_DFF_P_/CLK
   drain        earliest u_rotator.b_s_low\[19\]$_DFF_P_/CLK, latest u_divider.work_g\[11\]\[0\]$_DFF_P_/CLK
   classifier   earliest u_classifier.g_region\[7\].distance_s\[0\]$_DFF_P_/CLK, latest u_result_fifo.memory\[10\]\[2\]$_DFFE_PP_/CLK
   ungated      earliest u_input1.capture_valid$_SDFF_PP0_/CLK, latest u_input1.capture_pixel\[8\]$_DFFE_PP_/CLK

   gate            clock    delay   en setup    en hold
   input           105.2     15.5      614.3      108.7
   banks            63.6     15.0      577.0      151.6
   drain            84.6     14.2      593.8      131.9
   classifier       74.4     15.8      587.0      139.7

   local gates  kind   gates  sinks  per gate      min     mean      max     skew   en setup    en hold
   input        local     12    360     18-36    188.7    191.2    193.9      5.3      422.9       80.9
   banks        local     48   3112    36-104    170.8    187.5    201.4     30.5      522.2       63.3
   banks        port      16     16       1-1    169.0    174.9    178.7      9.7      418.0      127.5

   local and port gates clocked from their own region's gate: 76 of 76 (input 12 of 12, banks 64 of 64, drain 0 of 0, classifier 0 of 0)

   bank    read_data     result    behind1    behind2   offset
   0           194.6      196.3      192.3      196.8      4.5
   1           185.2      186.3      182.6      188.5      5.8
   2           184.6      187.2      187.3      188.6      4.0
   3           195.4      195.8      196.4      198.4      3.0
   4           182.6      183.7      184.0      184.4      1.9
   5           183.6      185.4      184.4      187.4      3.8
   6           194.8      198.3      196.2      200.2      5.4
   7           185.6      188.4      188.9      190.8      5.2

   clock         sinks      min      max     skew
   clk_core       9387    169.0    201.4     32.4
   clk_fab         100     69.3     71.8      2.5
   clk_ring        845     73.7     79.8      6.1

   clk_core flops behind the gates: 9260 of 9369 (98.8%)

Square
------

::

   Clock trunk report, corner ss

   region        flops macros      min     mean      max     skew
   input           558      2    305.5    316.0    326.8     21.3
   banks          3240     16    277.6    312.6    340.0     62.4
   drain          1474      0    299.7    303.5    306.0      6.3
   classifier     3988      0    291.0    294.4    297.5      6.5
   ungated         109      0    310.7    312.1    313.1      2.3

   input        earliest u_router.bank_valid\[6\]$_DFF_P_/CLK, latest u_router.bank_cosine\[1\]$_DFF_P_/CLK
   banks        earliest u_bank7.access_cosine\[1\]$_DFF_P_/CLK, latest u_bank3.stored_word\[11\]$_DFF_P_/CLK
   drain        earliest u_drain.low_half\[30\]$_DFFE_PP_/CLK, latest u_rotator.b_g_high\[13\]$_DFF_P_/CLK
   classifier   earliest u_classifier.g_region\[8\].square_g\[22\]$_DFF_P_/CLK, latest u_result_fifo.memory\[9\]\[26\]$_DFFE_PP_/CLK
   ungated      earliest u_sequencer.enable_input$_DFF_P_/CLK, latest u_reset_ring_in_core.pin_sampled\[1\]$_DFF_P_/CLK

   gate            clock    delay   en setup    en hold
   input           171.0     29.5      528.3      227.2
   banks           100.4     28.6      477.0      287.5
   drain           153.0     33.7      520.5      238.4
   classifier      117.4     34.5      489.7      272.9

   local gates  kind   gates  sinks  per gate      min     mean      max     skew   en setup    en hold
   input        local     12    360     18-36    309.7    317.8    326.8     17.1      195.6      175.9
   banks        local     48   3112    36-104    277.6    313.3    340.0     62.4      359.7      143.8
   banks        port      16     16       1-1    293.7    299.1    307.2     13.5      120.2      241.2

   local and port gates clocked from their own region's gate: 76 of 76 (input 12 of 12, banks 64 of 64, drain 0 of 0, classifier 0 of 0)

   bank    read_data     result    behind1    behind2   offset
   0           335.1      334.3      334.1      330.9      4.1
   1           306.1      308.8      309.8      309.8      3.7
   2           317.6      317.6      317.9      317.3      0.7
   3           338.5      337.6      337.6      336.4      2.1
   4           321.1      322.5      325.0      317.8      7.2
   5           315.6      319.4      319.6      312.7      6.9
   6           313.9      315.8      312.6      312.2      3.6
   7           307.7      310.3      310.9      312.0      4.2

   clock         sinks      min      max     skew
   clk_core       9387    277.6    340.0     62.4
   clk_fab         100    110.5    112.4      1.9
   clk_ring        845    120.2    124.8      4.5

   clk_core flops behind the gates: 9260 of 9369 (98.8%)

::

   Clock trunk report, corner ff

   region        flops macros      min     mean      max     skew
   input           558      2    180.1    187.7    193.4     13.2
   banks          3240     16    168.0    187.0    205.7     37.7
   drain          1474      0    170.7    174.4    176.8      6.0
   classifier     3988      0    166.9    169.5    172.0      5.1
   ungated         109      0    181.4    182.6    183.4      2.0

   input        earliest u_router.bank_cosine\[41\]$_DFF_P_/CLK, latest u_bridge.captured_data\[6\]$_DFFE_PP_/CLK
   banks        earliest u_bank5.access_sine\[10\]$_DFF_P_/CLK, latest u_bank3.stored_word\[11\]$_DFF_P_/CLK
   drain        earliest u_drain.low_half\[26\]$_DFFE_PP_/CLK, latest u_divider.flags_stage\[9\]\[0\]$_DFF_P_/CLK
   classifier   earliest u_result_fifo.memory\[12\]\[29\]$_DFFE_PP_/CLK, latest u_config.region_radius\[238\]$_DFFE_PP_/CLK
   ungated      earliest u_config.frames_completed\[6\]$_DFFE_PP_/CLK, latest u_reset_ring_in_core.pin_sampled\[1\]$_DFF_P_/CLK

   gate            clock    delay   en setup    en hold
   input           101.1     14.7      693.7      113.4
   banks            61.1     14.4      662.5      149.4
   drain            91.2     16.1      688.0      120.4
   classifier       71.2     16.4      670.4      140.4

   local gates  kind   gates  sinks  per gate      min     mean      max     skew   en setup    en hold
   input        local     12    360     18-36    180.1    186.8    193.3     13.2      500.7       85.0
   banks        local     48   3112    36-104    168.0    187.3    205.7     37.7      610.2       65.7
   banks        port      16     16       1-1    173.5    176.8    181.7      8.2      495.8      116.7

   local and port gates clocked from their own region's gate: 76 of 76 (input 12 of 12, banks 64 of 64, drain 0 of 0, classifier 0 of 0)

   bank    read_data     result    behind1    behind2   offset
   0           200.1      199.2      199.2      198.9      1.2
   1           180.3      185.0      185.3      186.7      6.4
   2           189.1      189.9      189.8      191.0      1.9
   3           204.2      201.4      201.2      202.2      3.0
   4           189.8      192.5      193.7      191.5      3.9
   5           184.7      189.2      189.5      187.4      4.8
   6           188.9      188.3      186.6      188.0      2.3
   7           182.2      186.4      186.6      188.4      6.2

   clock         sinks      min      max     skew
   clk_core       9387    166.9    205.7     38.8
   clk_fab         100     66.2     68.0      1.8
   clk_ring        845     66.9     70.7      3.8

   clk_core flops behind the gates: 9260 of 9369 (98.8%)
