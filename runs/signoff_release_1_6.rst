Sign-off of release 1.6
=======================

The project was cloned afresh at commit e307491, ``build/`` was linked to a new empty folder under
``/var/cache``, and ``make signoff`` was run once at four threads for the layout steps and four for
each sign-off run, with ``--record`` for all three configurations
(``SIGNOFF_FLAGS="--record -j 4"``), since both layouts move in this release. The commit holds the
RTL of release 1.5 unchanged, the scan chains ordered by clock group with the hand-off's chain list
and its check, the clock trees aimed at one latency target, and the abstract check against release
1.5.

The run built both layouts side by side, ran the sign-off command under its three configurations
side by side, then each layout's checks, floorplan check, trunk and risk reports, views with their
read-back, the equivalence of its synthesized, placed and routed netlists, the census on its
netlists, the abstract against release 1.5's with its failing cases, the M9 strap check, the trunk
report on a faulty copy and the scan chain list with its check and failing cases, and last the
bench tests outside the command. It ended with exit 0 after 5,387 s. The command printed SIGNOFF
PASS for all three configurations, each with 28 checks passed; the record checks are not
applicable, since ``--record`` renewed all three configurations' rows of runs/signoff.csv. Both
final DEFs are byte-identical to those built in the working checkout at the same commit, on which
the hold classes below were taken.

A first run of the same commit stopped when the disk filled up during the sign-off command (the
base's configuration lost its antenna, IR and placement runs to "openroad exited with 1: no
output"). It was stopped, its folder deleted with other old build folders, and the run above
started again from an empty build. .ci/run with an empty HOME passed on a clean clone of e307491
in 17 min 47 s, beside the release run's layout checks.

Wall time
---------

Times come from the modification times of each step's last file in the build folder.

=================================================  ==========  =========
Step                                               Ended at    Took
=================================================  ==========  =========
synthesis of both layouts, side by side            8 s         8 s
square to its GDS                                  401 s       393 s
1.5:1 layout to its GDS                            420 s       412 s
sign-off, three configurations side by side        3,133 s     2,713 s
1.5:1 layout's checks, reports, views, read-back,  4,319 s     1,186 s
equivalence, census, view and chain checks
square's checks, reports, views, read-back,        5,330 s     1,011 s
equivalence, census, view and chain checks
bench tests outside the command                    5,387 s     57 s
=================================================  ==========  =========

The layouts took about 165 s more than in release 1.5, most of it in the tuning of the trees at
the tree stage and on the global routes. The sign-off runs took about 930 s more than in the first
release 1.5 run, which gave each of them five jobs instead of four, and they shared the machine
with the hold classes of both layouts.

Check lines
-----------

The same 28 checks passed under each configuration. Every figure that the configurations share is
in runs/signoff.csv. Slacks of mode func, in ps (the sign-off command's slack check):

==============================  =====================  =====================  =====================
figure                          1.5:1, 1.125 GHz       1.5:1, 1.25 GHz        square, 1.125 GHz
==============================  =====================  =====================  =====================
setup SS / TT / FF              +116.6 / +225.2 /      +30.5 / +139.1 /       +38.4 / +179.3 /
                                +281.3                 +195.2                 +252.7
hold SS / TT / FF               +31.4 / +16.0 / +8.6   +31.4 / +16.0 / +8.6   +29.0 / +17.7 / +9.6
shift setup SS, hold FF         +445.6, +8.6           +445.6, +8.6           +400.0, +9.6
==============================  =====================  =====================  =====================

The worst setup path at SS on the base is now a bank's accumulate loop (u_bank6.select_behind1 to
u_bank6.result_word[59]) at both periods, and on the square the same loop in bank 0. The DRC deck
ran on 41 of the base's 204 windows and 40 of the square's 196. The mutant draw caught 28 of 30 and
19 of 20 under each configuration, with survivors 15, 28 and 101 as in release 1.5 (run record
Mutants, section Release 1.5), since the RTL did not change. Coverage is 99.6% of lines and 98.1% of
branches, and the gate-level runs passed 24 of 24.

Project steps
-------------

::

   build/flow/6_final.def: 2154 SLVT of 42306 standard cells (5.09%), limit 35.00%, ...
   idle standard-cell power 0.749 mW is 11.72% of full load 6.390 mW, limit 15%
   idle standard-cell power 0.790 mW is 11.19% of full load 7.058 mW, limit 15%
   check_floorplan: 0 failed
   readback: 10 passed, 0 failed
   lef compare: PASS: 1580 rows of build/flow/6_final.lef equal tests/views/lef_release_1_5_pacc_slice.tsv
   lef compare cases: vdd_moved fails as it must: ... 18 reference rows missing and 18 rows added
   lef compare cases: scan_en_moved fails as it must: ... 1 reference rows missing and 1 rows added
   check straps: 10 macros, 6 flush with a core edge, 0 of them without a VDD and a VSS strap on M9
   SCAN CHAIN CHECK PASS
   build/square/flow/6_final.def: 1892 SLVT of 42941 standard cells (4.41%), limit 35.00%, ...
   idle standard-cell power 0.717 mW is 11.09% of full load 6.470 mW, limit 15%
   check_floorplan: 0 failed
   readback: 8 passed, 0 failed
   lef compare: PASS: 1411 rows of build/square/flow/6_final.lef equal tests/views/lef_release_1_5_pacc_slice_square.tsv
   check straps: 10 macros, 10 flush with a core edge, 0 of them without a VDD and a VSS strap on M9
   SCAN CHAIN CHECK PASS
   FIGURE port_to_bank_latency_max 9
   CENSUS CASES PASS (6 cases)
   GATE MUTANTS PASS (2 mutants)
   GATE ACTIVITY PASS (workload, idle, conflicts; bound 0.02)
   GATE ACTIVITY CASES PASS (2 cases)

On each layout the scan chain cases failed as they must: two swapped flops in the list ("chain 1
position 10"), an unreadable line, two swapped SI connections in the netlist and a spare flop's SI
moved onto a chain. Scan shift through every chain, the four-state reset check (RTL, synthesized
and final netlists) and the gate-level runs passed on both layouts. Every equivalence run of the
synthesized, placed and routed netlists gave EQUIVALENT. The census on the netlists passed all
twelve bench runs on the synthesized and final netlists of both layouts, with 12 local gates in the
input region and 64 in the banks region. Both trunk reports passed at SS and FF with every release
target met, both risk reports passed, and the trunk report on each layout's faulty copy named all
four gates moved onto the wrong clock. regions-throughput, drain-fast, credit-margin, slow-core,
latency-figure, bank-saturation, region-edges, bridge-handshake, drain-pairs and the survivor runs
passed, and the three proofs of make mutant-proofs ended PASS.

Release 1.5 beside release 1.6
------------------------------

Slacks are the sign-off command's (mode func, in ps), power the project's power check at the
typical corner in the workload and idle windows (mW), the clock figures the trunk report's, cells,
area and wire the sign-off command's figures. Release 1.5's figures are those of its release run
(run record Sign-off of release 1.5).

==================================  ========================  ========================  ========================
figure                              1.5:1, 1.125 GHz          1.5:1, 1.25 GHz           square, 1.125 GHz
==================================  ========================  ========================  ========================
registers, full load                2.975 -> 2.981            3.282 -> 3.289            2.960 -> 2.976
logic, full load                    1.665 -> 1.613            1.846 -> 1.789            1.719 -> 1.671
clock network, full load            2.002 -> 1.795            2.210 -> 1.980            1.952 -> 1.824
standard cells, full load           6.642 -> 6.390            7.338 -> 7.058            6.631 -> 6.470
idle, and its share of full load    0.773, 11.63% ->          0.816, 11.12% ->          0.761, 11.47% ->
                                    0.749, 11.72%             0.790, 11.19%             0.717, 11.09%
clock network, idle                 0.343 -> 0.324            0.367 -> 0.345            0.344 -> 0.304
sign-off power_mw                   43.554 -> 43.415          46.327 -> 46.190          43.433 -> 43.340
placed standard cells               43,441 -> 42,306          43,441 -> 42,306          43,718 -> 42,941
standard-cell area (um2)            7,054.3 -> 6,968.9        7,054.3 -> 6,968.9        7,039.5 -> 6,969.0
hold buffers                        2,239 -> 1,147            2,239 -> 1,147            2,103 -> 1,412
routed wire (um)                    258,744 -> 267,759        258,744 -> 267,759        244,119 -> 250,845
setup SS / TT / FF                  +123.6 / +230.0 /         +37.5 / +143.9 /          +23.8 / +164.5 /
                                    +285.1 -> +116.6 /        +199.0 -> +30.5 /         +235.9 -> +38.4 /
                                    +225.2 / +281.3           +139.1 / +195.2           +179.3 / +252.7
hold SS / TT / FF                   +34.0 / +20.0 / +9.6      +34.0 / +20.0 / +9.6      +33.8 / +20.8 / +10.5
                                    -> +31.4 / +16.0 / +8.6   -> +31.4 / +16.0 / +8.6   -> +29.0 / +17.7 / +9.6
clk_core insertion at SS            283.3-335.1 ->            283.3-335.1 ->            277.6-340.0 ->
                                    290.4-316.8               290.4-316.8               276.4-297.9
clk_core skew, SS and FF            51.8, 32.4 -> 26.3, 18.1  51.8, 32.4 -> 26.3, 18.1  62.4, 38.8 -> 21.5, 16.9
input region at SS                  309.5-329.4 ->            309.5-329.4 ->            305.5-326.8 ->
                                    296.1-309.3               296.1-309.3               283.6-296.5
banks region at SS                  283.3-335.1 ->            283.3-335.1 ->            277.6-340.0 ->
                                    290.4-310.3               290.4-310.3               276.4-297.9
drain region at SS                  315.4-321.8 ->            315.4-321.8 ->            299.7-306.0 ->
                                    301.3-307.5               301.3-307.5               285.2-293.7
classifier region at SS             301.4-312.4 ->            301.4-312.4 ->            291.0-297.5 ->
                                    299.9-308.6               299.9-308.6               290.6-297.5
ungated sinks at SS                 315.7-317.8 ->            315.7-317.8 ->            310.7-313.1 ->
                                    314.0-316.8               314.0-316.8               292.8-295.5
behind local gates at SS            284.2-335.1 ->            284.2-335.1 ->            277.6-340.0 ->
                                    297.4-310.3               297.4-310.3               283.4-297.9
behind port gates at SS             283.3-301.5 ->            283.3-301.5 ->            293.7-307.2 ->
                                    290.4-295.9               290.4-295.9               276.4-286.4
largest loop offset, SS and FF      6.1, 5.8 -> 5.8, 6.8      6.1, 5.8 -> 5.8, 6.8      7.2, 6.4 -> 9.3, 7.4
least enable setup (SS), hold (FF)  75.8, 63.3 -> 64.6, 86.4  75.8, 63.3 -> 64.6, 86.4  120.2, 65.7 -> 116.2,
                                                                                        80.4
IR drop, VDD                        0.89% -> 0.89%            0.96% -> 0.96%            0.80% -> 0.80%
==================================  ========================  ========================  ========================

The base's clock figures come from its trunk report at 800 ps, which both grades share.

Hold buffers by class, each at the stage that inserted it (``make hold-classes``, with the class
rules of run record Hold buffers by cause in releases 1.4 and 1.5), release 1.5 beside release 1.6,
with the median capture-minus-launch arrival of each class. On the base:

===============================  =======  =======  =====  ==================  ==================
class                            1.5      1.6      rise   median ps, 1.5      median ps, 1.6    
===============================  =======  =======  =====  ==================  ==================
macro data input                 585      819      +234   15.2                23.8
scan input                       1270     37       -1233  32.1                30.4
bank, regional and local clocks  253      26       -227   41.3                42.4
router to bank                   32       139      +107   27.6                32.1
bank to drain                    0        0        +0
ports                            97       124      +27    29.7                31.4
the rest                         2        2        +0     32.1                27.1
scan input across groups         1243     18       -1225
total                            2239     1147     -1092
===============================  =======  =======  =====  ==================  ==================

On the square:

===============================  =======  =======  =====  ==================  ==================
class                            1.5      1.6      rise   median ps, 1.5      median ps, 1.6    
===============================  =======  =======  =====  ==================  ==================
macro data input                 525      1009     +484   18.6                22.4
scan input                       1150     57       -1093  37.1                26.8
bank, regional and local clocks  275      70       -205   47.0                43.5
router to bank                   6        181      +175   35.0                34.8
bank to drain                    0        0        +0
ports                            136      90       -46    33.1                28.1
the rest                         11       5        -6     37.6                28.7
scan input across groups         1138     30       -1108
total                            2103     1412     -691
===============================  =======  =======  =====  ==================  ==================

The 1.6 figures come from ``make hold-classes`` on the working builds of e307491
(``HOLD_COMMIT=e307491``), whose DEFs equal the release run's byte for byte. The square's stage
log reports 458 hold buffers at the global routes, two of them inside a setup repair that the
layout tool took back (RSZ-9930), so the layout holds 1,412; the script counted both at first and
stopped, and now leaves out the buffers of a repair taken back (commit 34ac3d1).

Arrivals by bank at SS, release 1.5 beside release 1.6, from ``make bank-arrivals`` on both release
builds (6_final with its SPEF), mean arrival of each group in ps. On the base:

====  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
bank  input           read            read_data       result          behind1         behind2         rclk            wclk            regional      
====  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
0     293.6 / 303.0   286.4 / 306.4   325.6 / 305.2   327.1 / 303.5   323.4 / 304.4   324.7 / 305.6   295.1 / 295.0   295.2 / 295.2   290.6 / 303.0 
1     297.2 / 303.1   297.0 / 305.5   308.8 / 301.2   310.3 / 303.2   306.0 / 302.7   312.1 / 302.1   296.3 / 295.9   298.9 / 294.7   294.8 / 301.9 
2     288.6 / 300.3   294.7 / 303.3   307.9 / 302.4   311.6 / 305.1   311.5 / 304.1   311.4 / 307.5   301.5 / 293.8   301.2 / 293.3   289.8 / 304.5 
3     293.3 / 299.2   292.4 / 304.4   328.4 / 304.6   326.9 / 303.5   330.4 / 305.2   331.9 / 309.3   298.9 / 290.7   300.0 / 293.5   295.1 / 300.8 
4     292.7 / 303.6   296.2 / 303.1   305.6 / 302.9   305.8 / 300.4   306.7 / 304.7   308.6 / 305.2   294.0 / 294.6   293.8 / 291.0   293.1 / 298.4 
5     294.9 / 303.5   296.3 / 305.4   307.7 / 304.3   308.3 / 303.4   306.1 / 302.7   309.2 / 299.6   296.3 / 292.8   296.0 / 293.3   294.0 / 296.6 
6     295.0 / 301.8   294.1 / 301.4   326.8 / 300.9   332.9 / 304.8   328.6 / 305.0   329.1 / 305.4   293.1 / 290.4   283.3 / 295.2   296.0 / 299.7 
7     286.4 / 304.1   292.1 / 302.2   309.4 / 304.5   311.4 / 304.6   312.5 / 304.3   313.6 / 305.3   294.3 / 292.6   294.2 / 292.6   295.2 / 299.3 
====  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============

====  ================  ================  =============  ===========  =============  =============
bank  1.5 min to max    1.6 min to max    spread         loop         rclk lead      wclk lead
====  ================  ================  =============  ===========  =============  =============
0     285.5 to 328.3    295.0 to 306.8    42.8 / 11.8    3.7 / 2.1    2.0 / 8.7      24.3 / 8.4
1     294.0 to 313.4    294.7 to 306.3    19.4 / 11.6    6.1 / 2.0    2.3 / 7.4      8.6 / 8.6
2     286.3 to 312.8    293.3 to 308.8    26.5 / 15.4    3.7 / 5.1    -7.4 / 9.3     6.3 / 11.6
3     291.7 to 333.1    290.7 to 310.3    41.3 / 19.5    5.0 / 5.8    1.1 / 10.7     20.5 / 9.8
4     291.6 to 309.5    291.0 to 306.4    17.9 / 15.4    3.0 / 4.8    2.0 / 7.2      9.7 / 9.4
5     293.2 to 310.3    292.8 to 306.6    17.2 / 13.8    3.1 / 4.7    1.1 / 9.1      9.8 / 9.4
6     283.3 to 335.1    290.4 to 306.7    51.8 / 16.3    6.1 / 4.5    9.3 / 11.6     42.2 / 8.7
7     284.2 to 314.3    292.6 to 306.0    30.1 / 13.5    4.2 / 1.0    0.7 / 9.8      13.8 / 10.9
====  ================  ================  =============  ===========  =============  =============

On the square:

====  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
bank  input           read            read_data       result          behind1         behind2         rclk            wclk            regional      
====  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
0     291.1 / 293.1   284.5 / 292.2   335.1 / 291.7   334.3 / 290.6   334.1 / 292.6   330.9 / 293.5   302.9 / 282.9   302.8 / 282.4   295.1 / 292.2 
1     286.5 / 285.3   285.3 / 293.9   306.1 / 290.8   308.8 / 293.7   309.8 / 293.6   309.8 / 294.2   295.8 / 281.2   294.6 / 284.9   298.5 / 292.5 
2     291.8 / 293.1   284.0 / 293.6   317.6 / 293.8   317.6 / 294.3   317.9 / 296.5   317.3 / 292.9   307.2 / 282.2   307.1 / 283.8   294.0 / 284.6 
3     288.5 / 291.6   284.3 / 293.4   338.5 / 293.5   337.6 / 296.5   337.6 / 292.7   336.4 / 294.5   293.7 / 282.1   295.0 / 284.5   297.9 / 285.7 
4     288.1 / 290.1   284.9 / 291.8   321.1 / 288.6   322.5 / 289.6   325.0 / 292.7   317.8 / 293.5   296.4 / 276.4   296.7 / 276.6   296.8 / 293.6 
5     289.8 / 293.9   279.9 / 292.7   315.6 / 294.5   319.4 / 293.5   319.6 / 294.5   312.7 / 292.5   303.5 / 286.0   303.4 / 286.1   297.2 / 293.0 
6     291.8 / 293.7   289.1 / 292.9   313.9 / 287.1   315.8 / 295.6   312.6 / 296.4   312.2 / 292.0   295.6 / 282.9   295.0 / 286.4   300.3 / 293.1 
7     292.1 / 293.8   278.1 / 293.6   307.7 / 292.1   310.3 / 294.8   310.9 / 291.8   312.0 / 291.8   298.4 / 285.3   298.2 / 285.8   301.0 / 292.5 
====  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============

====  ================  ================  =============  ===========  =============  =============
bank  1.5 min to max    1.6 min to max    spread         loop         rclk lead      wclk lead
====  ================  ================  =============  ===========  =============  =============
0     283.8 to 337.0    282.4 to 296.8    53.2 / 14.4    4.1 / 2.9    -4.6 / 9.6     22.9 / 8.6
1     284.0 to 313.6    281.2 to 296.4    29.7 / 15.2    3.7 / 3.4    -1.1 / 9.8     11.3 / 8.6
2     282.5 to 319.2    281.0 to 297.2    36.7 / 16.2    0.7 / 3.6    -11.2 / 8.5    5.1 / 9.0
3     283.2 to 340.0    281.4 to 297.5    56.8 / 16.1    2.1 / 3.8    5.8 / 8.8      33.9 / 10.2
4     283.5 to 326.0    276.4 to 297.8    42.5 / 21.4    7.2 / 4.9    0.5 / 14.6     19.9 / 13.6
5     279.4 to 320.7    286.0 to 296.4    41.3 / 10.4    6.9 / 2.0    -8.2 / 7.8     10.4 / 7.2
6     288.2 to 316.7    282.9 to 297.9    28.5 / 15.0    3.6 / 9.3    2.6 / 11.3     17.0 / 8.8
7     277.6 to 312.7    285.3 to 295.8    35.1 / 10.5    4.2 / 3.0    -2.5 / 8.5     8.6 / 8.7
====  ================  ================  =============  ===========  =============  =============

At FF, on the base:

====  ================  ================  =============  ===========  =============  =============
bank  1.5 min to max    1.6 min to max    spread         loop         rclk lead      wclk lead
====  ================  ================  =============  ===========  =============  =============
0     173.6 to 198.1    173.7 to 186.5    24.5 / 12.8    4.5 / 5.0    5.0 / 8.4      15.9 / 6.6
1     176.8 to 189.8    173.6 to 183.2    13.0 / 9.5     5.8 / 3.8    5.1 / 6.7      8.6 / 5.9
2     175.1 to 189.6    174.5 to 188.5    14.5 / 14.0    4.0 / 6.1    1.4 / 7.0      7.3 / 7.2
3     174.7 to 199.6    171.0 to 189.1    24.9 / 18.1    3.0 / 6.8    9.5 / 9.8      17.8 / 6.2
4     173.8 to 185.4    174.6 to 187.6    11.6 / 13.0    1.9 / 6.2    7.2 / 4.5      9.4 / 4.0
5     175.7 to 188.5    174.5 to 183.0    12.8 / 8.5     3.8 / 1.7    6.0 / 4.4      9.1 / 4.5
6     169.0 to 201.4    172.9 to 186.9    32.4 / 14.0    5.4 / 4.3    13.3 / 7.9     26.1 / 6.6
7     170.8 to 191.5    173.6 to 186.6    20.7 / 13.0    5.2 / 5.1    7.3 / 7.0      14.3 / 7.0
====  ================  ================  =============  ===========  =============  =============

and on the square:

====  ================  ================  =============  ===========  =============  =============
bank  1.5 min to max    1.6 min to max    spread         loop         rclk lead      wclk lead
====  ================  ================  =============  ===========  =============  =============
0     171.2 to 201.8    168.8 to 178.6    30.6 / 9.8     1.2 / 5.9    0.5 / 4.6      15.8 / 1.3
1     168.7 to 188.6    168.0 to 178.6    19.9 / 10.6    6.4 / 6.0    2.7 / 7.1      9.9 / 6.9
2     171.0 to 191.7    168.5 to 177.8    20.8 / 9.4     1.9 / 4.3    -1.2 / 4.3     5.9 / 2.5
3     170.5 to 205.7    168.2 to 178.2    35.2 / 9.9     3.0 / 6.4    8.0 / 4.6      22.1 / 3.8
4     168.3 to 194.7    162.6 to 179.5    26.4 / 16.9    3.9 / 7.4    2.0 / 11.4     12.7 / 9.1
5     168.0 to 190.5    170.8 to 178.5    22.5 / 7.8     4.8 / 4.3    0.5 / 4.9      9.0 / 2.6
6     171.9 to 190.0    166.7 to 176.9    18.1 / 10.3    2.3 / 4.6    4.6 / 6.8      12.2 / 5.1
7     168.3 to 189.2    168.1 to 176.5    20.9 / 8.3     6.2 / 4.7    2.4 / 4.1      8.8 / 2.8
====  ================  ================  =============  ===========  =============  =============

The lead is the mean arrival of the registers that launch the inputs a clock pin samples, less the
pin's arrival. The table SRAM pins lead by 8.3 and 8.7 ps on the base and 7.3 and 7.6 ps on the
square at SS.

Choosing the fixes
------------------

The classes of release 1.5 (run record Hold buffers by cause in releases 1.4 and 1.5) pointed at
the tree and the chains. The fixes were judged on the base at the tree stage, on the placement
estimate, before any routed run, in a working build of the same placement as release 1.5:

- The common target with pads and threshold voltages alone gave 1,744 hold buffers at the tree
  stage against 1,382 for release 1.5. Classed on the spot by endpoint, the SRAM write data took 719
  of them (326 in release 1.5) and the SI pins 663 (729). The write port pins led their result
  registers by 7 to 11 ps at SS but by 0.6 to 11 ps at FF, and the bank registers of different
  groups now met at one arrival, so the scan links between groups and the write data, which had
  lived on the skew of release 1.5, took buffers.
- Aiming each SRAM pin at the registers that launch the inputs it samples (40 for a read port, 88
  for a write port), and aiming the groups at FF as well, gave 1,712 at the tree stage, and 2,497
  once routed, with clk_core skew at 27.5 ps at SS.
- The scan chains ordered by clock group, with release 1.5's tree, took the hold buffers to 1,150
  on the base and 1,211 on the square, 43 of them on SI pins. With the common target as well, the
  base came to 1,170 with a skew of 26.8 ps, but two banks' loop gates ended 9.2 and 11.9 ps apart
  on the routed wires.
- A last tuning after routing, by threshold voltage alone, and SRAM pins aimed at their lead at SS
  alone brought the loop gates within 5.8 ps and gave the release layouts: 1,147 and 1,412 hold
  buffers, skew 26.3 and 21.5 ps at SS.

Causes
------

- The scan chains carried most of the hold buffers of release 1.5: 1,270 and 1,150 sat on SI pins,
  1,243 and 1,138 of them on links between two clock groups. Ordered by group, the chains keep 37
  and 57, and the links across groups fell to 64 a layout.
- Aiming every local group at one target removed the bank class (253 to 26, 275 to 70): the read and
  write-behind registers no longer feed later loop groups.
- The SRAM inputs rose (585 to 819, 525 to 1,009), as the review of the plan foresaw (T1). In
  release 1.5 the write ports led their result registers by up to 42 ps, and those registers were
  late; now every SRAM pin leads its launching registers by about 10 ps, so the write data's 50 ps
  of hold is met by buffers. Router-to-bank paths rose for the same reason (32 to 139, 6 to 181):
  the dispatch registers no longer arrive 25 ps after the bank input registers.
- The clock network lost 0.2 mW at full load and 0.02 to 0.04 mW idle: the loop pads of release 1.5
  (up to two per gate) and the input region's four pads above its gate are gone, and the new pads
  stand below the regional gates.
- The worst setup paths changed. In release 1.5 they were input port paths (photon0_valid into
  u_input0's capture registers at +37.5 ps at 800 ps on the base, photon1_valid at +23.8 ps on the
  square). Both gained. On the base their capture registers sit on the ungated tap, which now
  arrives 11.3 ps after the flop-weighted mean of the regions against 6.1 ps in release 1.5; on the
  square that offset fell, and the reports read here give no single cause for the gain. The worst
  paths are now a bank's accumulate loop, at +30.5 ps at 800 ps on the base and +38.4 ps on the
  square: the loop's capture gates are no longer padded later than its launch (release 1.5
  measured the loop at +50.2 ps at 800 ps with make endpoint-classes).
- Routed wire rose by 3.5% and 2.8%: the chains sweep each large group over its own area, 7.7 mm
  more scan wire on clk_core.
- Placed cells fell by 1,135 and 777 with the hold buffers, and the 845 and 871 spares now make
  2.04% and 2.07% of the other cells with logic in the floorplan check (2.00% and 2.03% of all
  placed cells), just over the plan's 2%.

Not run or limited
------------------

- The tuning aims at FF through the early arrival that a session with both corners loaded gives,
  which is not the late arrival at FF that the trunk report shows; the FF figures are measured, not
  aimed at exactly.
- The SRAM lead comes out between 7.2 and 14.6 ps at SS, not 10 ps exactly: the tuning after
  routing may change only threshold voltages, and the square's bank 4 pins lead by 14.6 and 13.6 ps.
- The local gates still stand at the centre of their registers; the tuning sizes their buffers
  and pads their clock pins but does not move them.
- The hold classes' arrival differences are taken before the reconvergence credit, and the global
  routes of 5_1_grt are made again by OpenROAD without the trunk's M6 rule (run record Hold buffers
  by cause in releases 1.4 and 1.5, section Not done and not checked).
- make metal-change-trial was not run on the release 1.6 layouts. The DRC deck ran on sampled
  windows only, capture mode is untimed, and the SRAM figures rest on one typical view.
