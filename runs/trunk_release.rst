Trunk report of release 1.0
===========================

``make trunk-report`` ran inside the empty-build ``make signoff`` at commit c242676 (run record
Sign-off from an empty build). It times the final layout with the SPEF that the flow extracted, at
SS and at FF, one corner a session, and reads the idle power figure from the project's power check
of the same run. The excerpt below is its output, cut only where the names of the earliest and
latest sinks are listed. Insertion is from the clk_core pin to each flop or SRAM clock pin, in ps.
"clock" and "delay" under gate give the clock arrival at the gate's input and the gate's own delay,
and "en setup" and "en hold" the slack of the path from the enable register to the gate.

::

    Clock trunk report, corner ss

    region        flops macros      min     mean      max     skew
    input           558      2    294.8    306.9    310.1     15.2
    banks          3248     16    289.4    307.5    316.5     27.1
    drain          1474      0    303.1    306.9    311.2      8.1
    classifier     3574      0    299.0    303.4    309.1     10.1
    ungated         109      0    309.9    310.8    311.5      1.5


    gate            clock    delay   en setup    en hold
    input           154.7     36.5      530.6      231.8
    banks           119.6     27.5      497.8      267.8
    drain           137.7     28.0      507.5      257.4
    classifier      119.6     37.3      485.3      280.3

    clock         sinks      min      max     skew
    clk_core       8981    289.4    316.5     27.1
    clk_fab          96    120.8    122.4      1.6
    clk_ring        845    128.6    135.1      6.5

    clk_core flops behind the gates: 8854 of 8963 (98.8%)

    idle standard-cell power 0.737 mW is 6.29% of full load 11.721 mW, limit 15% (build/checks/power/6_final/power.log)

    PASS
    Clock trunk report, corner ff

    region        flops macros      min     mean      max     skew
    input           558      2    169.5    176.9    180.5     10.9
    banks          3248     16    165.2    180.4    189.8     24.7
    drain          1474      0    176.4    179.8    183.6      7.2
    classifier     3574      0    172.4    176.5    180.2      7.8
    ungated         109      0    182.0    183.1    183.8      1.8


    gate            clock    delay   en setup    en hold
    input            93.2     17.2      693.2      117.7
    banks            73.4     13.9      674.5      138.3
    drain            83.6     14.2      681.0      131.1
    classifier       73.3     17.4      669.4      143.6

    clock         sinks      min      max     skew
    clk_core       8981    165.2    189.8     24.7
    clk_fab          96     68.8     70.4      1.6
    clk_ring        845     72.0     75.9      3.9

    clk_core flops behind the gates: 8854 of 8963 (98.8%)

    PASS
