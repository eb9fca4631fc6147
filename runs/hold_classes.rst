Hold buffers by cause in releases 1.4 and 1.5
=============================================

The layout mends hold in three passes. The clock tree stage ends with ``repair_timing -hold
-hold_margin 10`` on placement parasitics, the global route stage repeats it on the global routes,
and the routed fix-up mends what is left under the layout's hold floor on the route stage's
extraction. Every pass times the functional and the shift paths together, since the flow
constraints leave scan_en free. Release 1.5 ended with 2,239 hold buffers on the base and 2,103 on
the square, against 1,605 and 1,593 for release 1.4 at the same 3 ps floor. This record classes
every one of those buffers at the stage that inserted it, on that stage's parasitics, so that the
rise of each class has a cause in figures.

Runs
----

Each layout was read from its release build, which was not changed. Every figure below comes
from ``make hold-classes`` on one of these builds, with the constraints and plan of the commit
that built it.

===========  ===========================================  =======  ============  ===========
layout       build folder                                 commit   hold buffers  run time
===========  ===========================================  =======  ============  ===========
base, 1.5    /var/cache/pacc_release15/build/flow         9d034d4  2,239         7 min 51 s
square, 1.5  /var/cache/pacc_release15/build/square/flow  9d034d4  2,103         15 min 54 s
base, 1.4    /var/cache/pacc_release14/build/flow         5782f2c  1,991         11 min 36 s
square, 1.4  /var/cache/pacc_release14/build/square/flow  5782f2c  1,593         22 min 4 s
===========  ===========================================  =======  ============  ===========

The command for one layout is, for example::

  make -f Makefile -f holds.mk hold-classes LAYOUT=pacc_slice_square \
    HOLD_BUILD=/var/cache/pacc_release14/build/square/flow HOLD_COMMIT=5782f2c \
    HOLD_OUT=/var/cache/pacc_slice/build/holds_work/r14_square THREADS=4

and the comparisons are ``python3 scripts/hold_classes.py compare`` of two layouts'
``summary.json``. Each run leaves ``hold_classes.rpt`` and one line a buffer in ``buffers.tsv``
in its output folder.

Method
------

The hold buffers of a stage are the instances of its database that the stage before it lacks
(4_cts against 3_place, 5_1_grt against 4_cts, 5_3_eco against 5_2_route), compared by name in the
DEF component lists. The 5_1_grt and 5_3_eco databases have no DEF in the build, so the layout
tool writes one from each database first. A new instance counts when its cell is a buffer or delay
cell (BUF, HB, DLY), its name is not one of the tree's (clkbuf_*, clk_core_*, \*_pad\*,
\*_lift\*), no clock pin lies below it and the hold repair named it (hold followed by a number).
The setup repair's new buffers (rebuffer followed by a number) pass the first three tests and are
left out: 12 at 4_cts on the 1.4 base, none on the 1.5 base, 99 and 27 at 4_cts and 5_1_grt on
the 1.5 square, and 54 and 15 on the 1.4 square. No new buffer reached a clock pin. The count
of every stage equals the sum of the ``Inserted N hold buffers`` lines of its log, and the script
stops when it does not.

From each buffer the netlist is walked forward, through buffers and logic, to the register,
macro and port inputs below it. Each of those endpoints is timed in its own OpenROAD session at
each corner (SS and FF, never both in one session), through the buffer, on the stage's
parasitics:

- 4_cts: ``estimate_parasitics -placement`` after the constraints, as the tree stage does.
- 5_1_grt: the stage's global routes are not kept in its database, so ``global_route`` is run
  again on the 5_1_grt database with the route stage's layers (signal M2 to M7, clock M4 to M7)
  and adjustments (M2 0.5, M3 to M7 0.25), followed by ``estimate_parasitics -global_routing``.
  The trunk's M6 rule comes from the layout tool's own command and was not applied.
- 5_3_eco (release 1.4 base only, the other layouts' fix-up found nothing to mend): the routed
  5_2_route database with 5_2_route.spef, the file that the fix-up read. Its buffers have no wires
  in that file, so their endpoints are timed as the fix-up found them, before the repair.

A buffer takes the endpoint and corner with the least hold slack among all its endpoints. The
class follows from that endpoint and its worst path, tested in this order:

=================================  =================================================================
class                              rule
=================================  =================================================================
macro data input                   any input pin of an SRAM macro
scan input                         the SI pin of a scan flop
ports                              launched or captured at a top-level port
bank, regional and local clocks    launch and capture in one u_bank<n>, their nearest clock gates
                                   differ, and one is a local or port gate while the other is the
                                   banks gate or another local or port gate
router to bank                     launched in u_router, captured in a u_bank<n>
bank to drain                      launched in a u_bank<n>, captured in u_drain, u_divider or
                                   u_rotator
the rest                           every other path, listed by its launch and capture units
=================================  =================================================================

The clock group of a register is the last clock gate on its clock path (ungated when there is
none). The arrival difference is the capture clock arrival at the capture pin minus the launch
clock arrival at the launch pin, both as that path times them (late capture, early launch, with
the 5% derate), before the reconvergence credit. A port launch counts from the port's own arrival.
The routed slack is the endpoint's worst hold slack on 6_final with 6_final.spef at the buffer's
corner. Every buffer was timed after its stage had inserted it, except those of the 1.4 fix-up.

Every corner table below has all its buffers at FF. At each stage the worst endpoint of every
buffer had less hold slack at FF than at SS, so the repair was driven by FF throughout.

Release 1.5, base
-----------------

Buffers by stage and class:

===============================  =====  =======  =======  =====
class                            4_cts  5_1_grt  5_3_eco  total
===============================  =====  =======  =======  =====
macro data input                 482    103      0        585
scan input                       734    536      0        1270
bank, regional and local clocks  108    145      0        253
router to bank                   0      32       0        32
bank to drain                    0      0        0        0
ports                            58     39       0        97
the rest                         0      2        0        2
total                            1382   857      0        2239
===============================  =====  =======  =======  =====

Buffers by class and least-slack corner:

===============================  ==  ====
class                            SS  FF
===============================  ==  ====
macro data input                 0   585
scan input                       0   1270
bank, regional and local clocks  0   253
router to bank                   0   32
bank to drain                    0   0
ports                            0   97
the rest                         0   2
===============================  ==  ====

Capture minus launch clock arrival (ps), by class:

========  =====  ====  ==========  ===========  ==========  =====  ====
ps        macro  scan  bank_local  router_bank  bank_drain  ports  rest
========  =====  ====  ==========  ===========  ==========  =====  ====
0 to 10   75     0     0           0            0           0      0
10 to 20  368    21    0           0            0           37     0
20 to 30  141    407   5           30           0           26     0
30 to 40  1      669   90          2            0           34     2
40 to 50  0      158   148         0            0           0      0
50 to 60  0      13    10          0            0           0      0
60 to 70  0      2     0           0            0           0      0
========  =====  ====  ==========  ===========  ==========  =====  ====

Routed slack (ps) and median arrival difference (ps), by class:

===============================  =======  =================  ==========  =============  ===========  =======
class                            buffers  median difference  routed min  routed median  under 10 ps  no path
===============================  =======  =================  ==========  =============  ===========  =======
macro data input                 585      15.2               12.1        27.6           0            0
scan input                       1270     32.1               11.6        24.6           0            0
bank, regional and local clocks  253      41.3               16.4        25.9           0            0
router to bank                   32       27.6               31.5        35.0           0            0
bank to drain                    0
ports                            97       29.7               16.8        19.9           0            0
the rest                         2        32.1               26.8        27.9           0            0
===============================  =======  =================  ==========  =============  ===========  =======

Release 1.5, square
-------------------

Buffers by stage and class:

===============================  =====  =======  =======  =====
class                            4_cts  5_1_grt  5_3_eco  total
===============================  =====  =======  =======  =====
macro data input                 407    118      0        525
scan input                       682    468      0        1150
bank, regional and local clocks  164    111      0        275
router to bank                   6      0        0        6
bank to drain                    0      0        0        0
ports                            86     50       0        136
the rest                         0      11       0        11
total                            1345   758      0        2103
===============================  =====  =======  =======  =====

Buffers by class and least-slack corner:

===============================  ==  ====
class                            SS  FF
===============================  ==  ====
macro data input                 0   525
scan input                       0   1150
bank, regional and local clocks  0   275
router to bank                   0   6
bank to drain                    0   0
ports                            0   136
the rest                         0   11
===============================  ==  ====

Capture minus launch clock arrival (ps), by class:

========  =====  ====  ==========  ===========  ==========  =====  ====
ps        macro  scan  bank_local  router_bank  bank_drain  ports  rest
========  =====  ====  ==========  ===========  ==========  =====  ====
0 to 10   42     0     0           0            0           0      0
10 to 20  285    40    0           0            0           8      0
20 to 30  166    236   2           1            0           1      3
30 to 40  32     387   7           5            0           126    8
40 to 50  0      377   177         0            0           0      0
50 to 60  0      72    59          0            0           0      0
60 to 70  0      38    30          0            0           1      0
========  =====  ====  ==========  ===========  ==========  =====  ====

Routed slack (ps) and median arrival difference (ps), by class:

===============================  =======  =================  ==========  =============  ===========  =======
class                            buffers  median difference  routed min  routed median  under 10 ps  no path
===============================  =======  =================  ==========  =============  ===========  =======
macro data input                 525      18.6               16.0        26.5           0            0
scan input                       1150     37.1               12.6        27.7           0            0
bank, regional and local clocks  275      47.0               12.0        23.8           0            0
router to bank                   6        35.0               24.9        30.6           0            0
bank to drain                    0
ports                            136      33.1               15.9        33.5           0            0
the rest                         11       37.6               27.2        42.4           0            0
===============================  =======  =================  ==========  =============  ===========  =======

Release 1.4, base
-----------------

The 386 buffers of 5_3_eco are those of the 9 ps floor, which release 1.5 dropped.

Buffers by stage and class:

===============================  =====  =======  =======  =====
class                            4_cts  5_1_grt  5_3_eco  total
===============================  =====  =======  =======  =====
macro data input                 365    117      40       522
scan input                       425    385      273      1083
bank, regional and local clocks  0      0        0        0
router to bank                   33     170      32       235
bank to drain                    0      0        1        1
ports                            58     44       30       132
the rest                         0      8        10       18
total                            881    724      386      1991
===============================  =====  =======  =======  =====

Buffers by class and least-slack corner:

===============================  ==  ====
class                            SS  FF
===============================  ==  ====
macro data input                 0   522
scan input                       0   1083
bank, regional and local clocks  0   0
router to bank                   0   235
bank to drain                    0   1
ports                            0   132
the rest                         0   18
===============================  ==  ====

Capture minus launch clock arrival (ps), by class:

========  =====  ====  ==========  ===========  ==========  =====  ====
ps        macro  scan  bank_local  router_bank  bank_drain  ports  rest
========  =====  ====  ==========  ===========  ==========  =====  ====
0 to 10   9      0     0           0            0           5      0
10 to 20  317    84    0           0            0           43     0
20 to 30  175    528   0           15           0           84     14
30 to 40  21     445   0           178          1           0      1
40 to 50  0      26    0           42           0           0      3
========  =====  ====  ==========  ===========  ==========  =====  ====

Routed slack (ps) and median arrival difference (ps), by class:

===============================  =======  =================  ==========  =============  ===========  =======
class                            buffers  median difference  routed min  routed median  under 10 ps  no path
===============================  =======  =================  ==========  =============  ===========  =======
macro data input                 522      18.3               19.4        27.8           0            0
scan input                       1083     28.6               18.3        30.7           0            0
bank, regional and local clocks  0
router to bank                   235      34.9               25.6        39.5           0            0
bank to drain                    1        30.5               45.4        45.4           0            0
ports                            132      24.4               25.0        36.9           0            0
the rest                         18       27.4               25.1        30.1           0            0
===============================  =======  =================  ==========  =============  ===========  =======

Release 1.4, square
-------------------

Buffers by stage and class:

===============================  =====  =======  =======  =====
class                            4_cts  5_1_grt  5_3_eco  total
===============================  =====  =======  =======  =====
macro data input                 598    4        0        602
scan input                       415    357      0        772
bank, regional and local clocks  0      0        0        0
router to bank                   10     92       0        102
bank to drain                    0      0        0        0
ports                            87     20       0        107
the rest                         0      10       0        10
total                            1110   483      0        1593
===============================  =====  =======  =======  =====

Buffers by class and least-slack corner:

===============================  ==  ===
class                            SS  FF
===============================  ==  ===
macro data input                 0   602
scan input                       0   772
bank, regional and local clocks  0   0
router to bank                   0   102
bank to drain                    0   0
ports                            0   107
the rest                         0   10
===============================  ==  ===

Capture minus launch clock arrival (ps), by class:

========  =====  ====  ==========  ===========  ==========  =====  ====
ps        macro  scan  bank_local  router_bank  bank_drain  ports  rest
========  =====  ====  ==========  ===========  ==========  =====  ====
10 to 20  284    51    0           0            0           8      0
20 to 30  318    405   0           47           0           99     3
30 to 40  0      301   0           55           0           0      6
40 to 50  0      15    0           0            0           0      1
========  =====  ====  ==========  ===========  ==========  =====  ====

Routed slack (ps) and median arrival difference (ps), by class:

===============================  =======  =================  ==========  =============  ===========  =======
class                            buffers  median difference  routed min  routed median  under 10 ps  no path
===============================  =======  =================  ==========  =============  ===========  =======
macro data input                 602      20.6               17.5        25.0           0            0
scan input                       772      28.6               14.4        29.0           0            0
bank, regional and local clocks  0
router to bank                   102      30.2               27.6        37.8           0            0
bank to drain                    0
ports                            107      23.2               10.1        22.4           0            0
the rest                         10       35.8               27.2        33.2           0            0
===============================  =======  =================  ==========  =============  ===========  =======

Release 1.4 against 1.5
-----------------------

Base, release 1.4 without its 9 ps fix-up (4_cts and 5_1_grt, the 1,605 buffers of the 3 ps
floor) against release 1.5:

===============================  =======  =======  ====  ==================  ==================
class                            5782f2c  9d034d4  rise  median ps, 5782f2c  median ps, 9d034d4
===============================  =======  =======  ====  ==================  ==================
macro data input                 482      585      +103  18.3                15.2
scan input                       810      1270     +460  30.5                32.1
bank, regional and local clocks  0        253      +253                      41.3
router to bank                   203      32       -171  36.4                27.6
bank to drain                    0        0        +0
ports                            102      97       -5    24.2                29.7
the rest                         8        2        -6    29.5                32.1
scan input across groups         752      1243     +491
total                            1605     2239     +634
===============================  =======  =======  ====  ==================  ==================

Base, release 1.4 with its fix-up (1,991):

===============================  =======  =======  ====  ==================  ==================
class                            5782f2c  9d034d4  rise  median ps, 5782f2c  median ps, 9d034d4
===============================  =======  =======  ====  ==================  ==================
macro data input                 522      585      +63   18.3                15.2
scan input                       1083     1270     +187  28.6                32.1
bank, regional and local clocks  0        253      +253                      41.3
router to bank                   235      32       -203  34.9                27.6
bank to drain                    1        0        -1    30.5
ports                            132      97       -35   24.4                29.7
the rest                         18       2        -16   27.4                32.1
scan input across groups         930      1243     +313
total                            1991     2239     +248
===============================  =======  =======  ====  ==================  ==================

Square:

===============================  =======  =======  ====  ==================  ==================
class                            5782f2c  9d034d4  rise  median ps, 5782f2c  median ps, 9d034d4
===============================  =======  =======  ====  ==================  ==================
macro data input                 602      525      -77   20.6                18.6
scan input                       772      1150     +378  28.6                37.1
bank, regional and local clocks  0        275      +275                      47.0
router to bank                   102      6        -96   30.2                35.0
bank to drain                    0        0        +0
ports                            107      136      +29   23.2                33.1
the rest                         10       11       +1    35.8                37.6
scan input across groups         748      1138     +390
total                            1593     2103     +510
===============================  =======  =======  ====  ==================  ==================

Scan links and clock groups
---------------------------

Scan input buffers by the clock groups of the two flops of the chain link, release 1.4 base:

================  =======  =================
chain link        buffers  median difference
================  =======  =================
within one group  153      27.2
across groups     930      29.0
================  =======  =================

The same for release 1.5, base:

================  =======  =================
chain link        buffers  median difference
================  =======  =================
within one group  27       33.8
across groups     1243     32.1
================  =======  =================

Launch and capture groups of the largest scan, bank and macro groups, release 1.5 base:

==========  =====================================  =====================================  =======
class       launch group                           capture group                          buffers
==========  =====================================  =====================================  =======
macro       u_bank*.u_local_result                 u_bank*.u_ram.u_port_write             413
bank_local  u_bank*.u_local_behind1                u_bank*.u_local_behind2                128
bank_local  u_bank*.u_local_read                   u_bank*.u_local_read_data              117
scan        u_bank*.u_local_input                  u_router.dispatch[*].u_local_dispatch  106
scan        u_bank*.u_local_behind1                u_bank*.u_local_behind2                70
scan        u_gate_classifier                      u_gate_drain                           66
macro       u_bank*.u_local_input                  u_bank*.u_ram.u_port_read              61
macro       u_gate_input                           u_gate_input                           60
scan        u_router.dispatch[*].u_local_dispatch  u_bank*.u_local_input                  56
scan        u_bank*.u_local_behind1                u_bank*.u_local_result                 55
macro       u_gate_banks                           u_bank*.u_ram.u_port_write             50
scan        u_bank*.u_local_behind1                u_bank*.u_local_read_data              39
scan        u_gate_drain                           u_bank*.u_local_read_data              37
scan        u_bank*.u_local_read_data              u_bank*.u_local_result                 37
==========  =====================================  =====================================  =======

The same for release 1.4, base:

=====  =================  =================  =======
class  launch group       capture group      buffers
=====  =================  =================  =======
macro  u_gate_banks       u_gate_banks       454
scan   u_gate_banks       u_gate_drain       174
scan   u_gate_input       u_gate_banks       154
scan   u_gate_drain       u_gate_banks       104
scan   u_gate_classifier  u_gate_classifier  81
scan   u_gate_banks       u_gate_input       75
macro  u_gate_input       u_gate_input       68
scan   u_gate_drain       u_gate_classifier  64
scan   u_gate_input       u_gate_classifier  54
scan   u_gate_input       ungated            54
scan   u_gate_banks       u_gate_classifier  48
scan   u_gate_classifier  u_gate_drain       47
scan   u_gate_classifier  u_gate_banks       43
scan   u_gate_banks       u_gate_banks       42
=====  =================  =================  =======

Capture clock arrival (ps) by clock group at 4_cts, median over the endpoints timed there,
release 1.5 base. The ungated row holds every register with no clock gate on its clock path,
those of clk_fab and clk_ring included.

=====================================  =========  =====  =====
group                                  endpoints  SS     FF
=====================================  =========  =====  =====
u_bank*.u_local_behind1                376        333.6  204.5
u_bank*.u_local_behind2                147        348.9  215.7
u_bank*.u_local_input                  53         316.0  198.0
u_bank*.u_local_read                   33         316.9  198.9
u_bank*.u_local_read_data              213        348.2  211.4
u_bank*.u_local_result                 108        336.0  205.0
u_bank*.u_ram.u_port_read              41         302.9  184.9
u_bank*.u_ram.u_port_write             382        304.4  187.9
u_gate_banks                           6          300.6  191.6
u_gate_classifier                      53         337.5  204.4
u_gate_drain                           91         340.1  202.1
u_gate_input                           108        330.6  197.6
u_input*.skid[*].u_local_entry         9          340.1  203.6
u_router.dispatch[*].u_local_dispatch  86         341.6  202.9
ungated                                64         333.2  198.8
=====================================  =========  =====  =====

Clock arrivals per bank
-----------------------

The arrival spread of each bank was measured on the routed release 1.5 layouts with ``make
bank-arrivals`` (6_final with its SPEF, SS and FF each in a session of its own), over the bank's six
local groups, its two SRAM port pins and its 16 regional registers. The loop figure is the spread
of the mean arrivals of the read_data, result, behind1 and behind2 groups, and the SRAM lead is the
mean arrival at SS of the registers that launch the inputs a clock pin samples, less the pin's own
arrival.

1.5:1 layout:

====  ======  ======  ======  ======  =====  =====  =====  =====
bank  SS min  SS max  spread  spread  loop   loop   rclk   wclk
                      SS      FF      SS     FF     lead   lead
====  ======  ======  ======  ======  =====  =====  =====  =====
0      285.5   328.3    42.8    24.5    3.7    4.5    2.0   24.3
1      294.0   313.4    19.4    13.0    6.1    5.8    2.3    8.6
2      286.3   312.8    26.5    14.5    3.7    4.0   -7.4    6.3
3      291.7   333.1    41.3    24.9    5.0    3.0    1.1   20.5
4      291.6   309.5    17.9    11.6    3.0    1.9    2.0    9.7
5      293.2   310.3    17.2    12.8    3.1    3.8    1.1    9.8
6      283.3   335.1    51.8    32.4    6.1    5.4    9.3   42.2
7      284.2   314.3    30.1    20.7    4.2    5.2    0.7   13.8
====  ======  ======  ======  ======  =====  =====  =====  =====

square:

====  ======  ======  ======  ======  =====  =====  =====  =====
bank  SS min  SS max  spread  spread  loop   loop   rclk   wclk
                      SS      FF      SS     FF     lead   lead
====  ======  ======  ======  ======  =====  =====  =====  =====
0      283.8   337.0    53.2    30.6    4.1    1.2   -4.6   22.9
1      284.0   313.6    29.7    19.9    3.7    6.4   -1.1   11.3
2      282.5   319.2    36.7    20.8    0.7    1.9  -11.2    5.1
3      283.2   340.0    56.8    35.2    2.1    3.0    5.8   33.9
4      283.5   326.0    42.5    26.4    7.2    3.9    0.5   19.9
5      279.4   320.7    41.3    22.5    6.9    4.8   -8.2   10.4
6      288.2   316.7    28.5    18.1    3.6    2.3    2.6   17.0
7      277.6   312.7    35.1    20.9    4.2    6.2   -2.5    8.6
====  ======  ======  ======  ======  =====  =====  =====  =====

On the 1.5:1 layout both ends of the banks region lie in bank 6, whose write port pin arrives at
283.3 ps with a lead of 42.2 ps over its result registers while its latest register sits at
335.1 ps. Banks 0, 3 and 6, whose loop gates took two pads, span more than 40 ps. The write
ports lead their registers by 6 to 42 ps instead of the planned 10 ps, because the port gate
drivers were aimed at the ungated registers of their own leaf, while the read ports lead by
−7 to 9 ps. The square shows the same pattern with spreads of up to 56.8 ps. The loop gates stay
within 7.2 ps everywhere, so the spread lies between the early input and read groups, the padded
loop groups and the SRAM pins, not between the loop gates themselves.

Cause
-----

On the base, release 1.5 has 634 hold buffers more than release 1.4 at the same 3 ps floor (2,239
against 1,605), 501 of them from the tree stage and 133 from the global routes. Three classes
carry the rise and one falls.

Scan inputs rose by 460 (810 to 1,270). The number of buffers a link stays near one (1.24 and
1.16), while the links that needed one rose from 653 to 1,095. What changed is where the chains
run. Release 1.4 had the four regional gates and the ungated tap, and 752 of its scan buffers sat
on links between two of them. Release 1.5 has 76 local and port gates besides, and 1,243 of its
1,270 scan buffers sit on links between two groups. The largest sets join a bank's input
registers and the router's dispatch registers (106 one way, 56 the other), then links inside one
bank from an earlier group into a later one (behind1 to behind2 70, behind1 to result 55, behind1
to read_data 39, read_data to result 37) and links between regions (classifier to drain 66, drain
to a bank's read_data 37). The median arrival difference of the class rose from 30.5 to 32.1 ps.

The class of bank registers between regional and local clocks is new, with 253 buffers, where
release 1.4 had three buffers on paths inside one bank. They are the accumulate loop's read stage
feeding the read-data stage (read to read_data, 117) and the first write-behind copy feeding the
second (behind1 to behind2, 128). At 4_cts the read-data registers are captured at a median
348.2 ps at SS against 316.9 ps for the read registers, and the second copy at 348.9 ps against
333.6 ps for the first (211.4 against 198.9 ps and 215.7 against 204.5 ps at FF). The tree pads
the four loop gates (read_data, result, behind1, behind2) toward the latest of them and leaves
the input and read gates alone, so registers behind the early input and read groups feed
registers behind the late loop groups, and the pads still left behind2 about 15 ps after
behind1. The median arrival difference of the class, 41.3 ps, is the largest of any class.

SRAM data inputs rose by 103 (482 to 585), on 550 macro pins against 451. Most are the write data
from the result registers behind u_local_result into the write port behind u_port_write (413,
median difference 14.1 ps), against 421 buffers between registers and SRAM pins of the one banks
tree in release 1.4 (18.0 ps). The raw difference fell, so the rise is not in the arrival
difference as measured here. Launch and capture now part at the regional gate instead of low in
one tree, which cuts the reconvergence credit. That credit was not read in this run, so this
cause is likely but not shown.

Router to bank fell by 171 (203 to 32). The dispatch registers now sit behind the router's local
gates (captured at a median 341.6 ps at SS at 4_cts) and the bank input registers behind the
banks' input gates (316.0 ps), about 25 ps earlier, which gives these paths hold slack that they
lacked in release 1.4. The 32 that remain are of that pair. Ports and the rest hardly moved (102
to 97, 8 to 2).

On the square, release 1.5 has 510 more (2,103 against 1,593), with the same pattern in the
scan and bank classes. Scan inputs rose by 378 (772 to 1,150) and the links across two groups by
390 (748 to 1,138), with the median arrival difference up from 28.6 to 37.1 ps. The largest new
set joins a bank's input registers to the router's dispatch registers (144), which the square's
chains take in that order: the dispatch registers are captured at a median 337.4 ps at SS at 4_cts
against 311.6 ps for the bank input registers. Then come read to read_data (80), classifier to a
bank's read_data (56) and behind2 to behind1 (48). The bank class is new with 275 buffers, 264 of
them from the read registers (305.2 ps) into the read-data registers (339.6 ps), a median arrival
difference of 47.0 ps. SRAM data inputs fell by 77 (602 to 525) and router to bank by 96 (102 to
6), and the ports rose by 29 (107 to 136), so on this layout the whole rise comes from the scan
chains and the bank loop.

In short, about 500 of the rise on either layout are scan links that now join registers of two
gates with different arrivals, and about 250 are the bank loop's read-data and write-behind
registers behind later gates than the registers that feed them. The SRAM inputs rose on the base
only, by about 100, while the router-to-bank paths gave back about 100 to 170 on each layout.
These figures point at the tree, in line with the plan of release 1.6: one latency target for
the bank groups would close the read to read_data and behind1 to behind2 gaps, and chains ordered
by gated group would keep most shift paths inside one group.

Not done and not checked
------------------------

- The arrival difference is taken before the reconvergence credit, which this run did not read
  from the reports. It therefore holds the derate's spread on the part of the two clock paths
  that they do not share. One table input on the 1.5 base at 4_cts and SS, in a scratch session,
  had a raw difference of 49.9 ps and a credit of 35.6 ps. The figure therefore understates how
  much closer two registers behind one tree are than two behind different gates.
- The slacks at each stage are those after its repair, because only the repaired database of the
  stage is kept. The least-slack corner and the arrival difference do not depend on the buffers,
  but the stage slack of a buffer (median 10 to 39 ps by class) says how far its chain
  overshot the 10 ps margin, not what the repair found. Only the 1.4 fix-up's buffers are timed
  before their repair.
- The global routes were made again by OpenROAD and not by the layout tool, without the trunk's M6
  rule. On the 1.5 base the worst hold slack at FF on those routes is -6.94 ps against +11.65 ps in
  the stage's own report after its repair, and on the 1.4 base +2.03 ps (the SI pin of
  u_bank1.accumulate_cosine[8]). The hold buffers' own endpoints stay above +5.7 ps there.
- At 4_cts the worst FF paths of these sessions are the photon inputs at +2.8 ps (1.5 base)
  against the stage's +10.05 ps, because a session with one corner picks the port budgets'
  reference register from that corner alone while the flow's session with both picks it over
  both. This moves the port class's slacks by a few ps and no class.
- A buffer that drives logic is classed by its worst endpoint through that logic. That concerns
  498 buffers of the 1.5 base and 562 of the 1.5 square. The walk stops after 400 nets, which
  only six setup repair buffers of the 1.5 square reached.
- The arrival spread per bank over all six local groups, both port pins and the regional
  registers was not measured here. The group table above takes only the endpoints that these
  buffers feed.
- The scripts were seen to fail, with a non-zero exit, on a paths line cut short (line not
  understood), on a stage log with one repair line removed (1382 hold buffers found, the log
  reports 1375), on a buffer whose endpoints have no hold path at either corner (cannot be
  classed), on a missing routed paths file, on a buffer name that is not in the database (Tcl
  session, exit 1), on a build folder without 6_final.spef (make target, exit 2) and on a
  comparison given a missing summary.
- No layout was built or changed, and no sign-off check was run.
