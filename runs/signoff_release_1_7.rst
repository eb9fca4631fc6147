Sign-off of release 1.7
=======================

The project was cloned afresh at commit 384b429, ``build/`` was linked to a new empty folder under
``/var/cache``, and ``make signoff`` was run once at four threads for the layout steps, with
``SIGNOFF_FLAGS="--record"``, so that all four configurations' rows of runs/signoff.csv were
written again. The commit holds the RTL of release 1.5 unchanged, the base of release 1.6, and the
square built against 800 ps (layout pacc_slice_square_1250) as the released square under both
square configurations.

The run checked the free space of ``build/`` (40 GB, at least 30 needed) and the cores (four runs
at ``-j 3`` on 15 cores), built both layouts side by side, held the base to the digests of release
1.6 with their failing cases, ran the sign-off command under its four configurations side by
side, then each layout's checks, floorplan check, trunk and risk reports, views with their
read-back, the equivalence of its synthesized, placed and routed netlists, the census on its
netlists, the abstract against release 1.5's with its failing cases, the M9 strap check, the trunk
report on a faulty copy and the scan chain list with its check and failing cases, then the trial
change in metal on both layouts side by side under the change configurations of both grades, and
last the bench tests outside the command. .ci/run with an empty HOME ran on a clean clone of the
same commit during the layouts and the first part of the sign-off runs, and passed in 21 min 19 s.

It ended with exit 0 after 8,009 s. The command printed SIGNOFF PASS for all four
configurations, each with 28 checks passed; the record checks are not applicable, since
``--record`` renewed all four configurations' rows of runs/signoff.csv. Every project step passed.

Wall time
---------

Times come from the modification times of each step's last file in the build folder.

=================================================  ==========  =========
Step                                               Ended at    Took
=================================================  ==========  =========
synthesis of both layouts, side by side            12 s        12 s
1.5:1 layout to its GDS                            411 s       399 s
square to its GDS                                  415 s       403 s
base digests and their cases                       418 s       3 s
sign-off, four configurations side by side         3,818 s     3,398 s
1.5:1 layout's checks, reports, views, read-back,  4,970 s     1,152 s
equivalence, census, view and chain checks
square's checks, reports, views, read-back,        6,114 s     1,144 s
equivalence, census, view and chain checks
trial change in metal, both layouts side by side   7,951 s     1,837 s
bench tests outside the command                    8,009 s     58 s
=================================================  ==========  =========

The four sign-off runs at three jobs each took 685 s more than release 1.6's three at four jobs,
and shared the machine with CI for its first 20 minutes. The trial change in metal is new in the
release run and took 1,837 s.

The base
--------

Both files of the base equal release 1.6's, byte for byte::

   base-digests: build/flow/6_final.def equal to release 1.6 (e307491)
   base-digests: build/flow/6_final.v equal to release 1.6 (e307491)
   base-digests: build/base_digest_cases/moved/6_final.def differs from release 1.6 (e307491)
   base-digests-cases: moved fails as it must
   base-digests: build/base_digest_cases/missing/6_final.v missing
   base-digests-cases: missing fails as it must

The base's figures are therefore release 1.6's, and its sign-off runs gave the same slacks (setup
+116.6 ps at 888.8 ps and +30.5 ps at 800 ps, hold +31.4, +16.0 and +8.6 ps at SS, TT and FF) and
power (43.415 and 46.190 mW). ``make base-compare`` was not needed.

The square at both grades
-------------------------

The square's final DEF and netlist are byte-identical to those of attempt 1 in the working build
at commit a27cd50 (run record The square at the 1.25 GHz grade), on which the hold classes were
taken. Slacks of mode func, in ps (the sign-off command's slack check):

==============================  =========================  =========================
figure                          square, 1.125 GHz          square, 1.25 GHz
==============================  =========================  =========================
setup SS / TT / FF              +114.6 / +223.0 / +277.9   +28.5 / +136.9 / +191.8
hold SS / TT / FF               +23.2 / +12.5 / +5.4       +23.2 / +12.5 / +5.4
shift setup SS, hold FF         +414.2, +5.4               +414.2, +5.4
==============================  =========================  =========================

The worst setup path at SS is now in the classifier at both periods
(u_classifier.g_region[10].cross_lower_g[0] to u_classifier.g_region[10].square_g[23]), and the
worst hold at every corner is the scan input scan_in[9] to the first flop of its chain
(u_ring.staged_region_radius[270]), a path without logic that is mended to the hold floor of 3 ps.
Release 1.6 beside release 1.7, the square
------------------------------------------

Release 1.6's square was built against 888.8 ps and release 1.7's against 800 ps. Slacks are the
sign-off command's (mode func, in ps), power the project's power check at the typical corner in the
workload and idle windows (mW), the clock figures the trunk report's at SS and FF, hold buffers
make hold-classes, cells, area and wire the sign-off command's figures. Release 1.6's figures are
those of its release run (run record Sign-off of release 1.6); it was not timed or measured at
1.25 GHz there, and its 800 ps setup is the router's timing of its routed database (run record The
square at the 1.25 GHz grade).

==================================  ==============================  ==============================
figure                              1.125 GHz (888.8 ps)            1.25 GHz (800 ps)
==================================  ==============================  ==============================
setup SS / TT / FF                  +38.4 / +179.3 / +252.7 ->      about -53 at SS (router) ->
                                    +114.6 / +223.0 / +277.9        +28.5 / +136.9 / +191.8
hold SS / TT / FF                   +29.0 / +17.7 / +9.6 ->         the same as at 888.8 ps
                                    +23.2 / +12.5 / +5.4
shift setup SS, hold FF             +400.0, +9.6 -> +414.2, +5.4    the same
placed standard cells               42,941 -> 42,968                the same
synthesized cells                   36,966 -> 36,989                the same
standard-cell area (um2)            6,969.0 -> 7,001.1              the same
routed wire (um)                    250,845 -> 252,305              the same
hold buffers                        1,412 -> 1,474                  the same
clk_core insertion at SS            276.4 to 297.9 ->               the same
                                    279.6 to 301.1
clk_core skew SS, FF                21.5, 16.9 -> 21.4, 16.4        the same
loop and write-behind gates SS, FF  9.3, 7.4 -> 7.8, 7.6            the same
SRAM lead at SS                     7.2 to 14.6 -> 8.9 to 12.1      the same
registers, full load                2.976 -> 2.961                  not measured -> 3.267
logic, full load                    1.671 -> 1.689                  not measured -> 1.874
clock network, full load            1.824 -> 1.829                  not measured -> 2.017
standard cells, full load           6.470 -> 6.479 (at most 6.66)   not measured -> 7.158 (at
                                                                    most 7.36)
idle, and its share of full load    0.717, 11.09% -> 0.730, 11.26%  not measured -> 0.769, 10.74%
leakage, full load                  0.039 -> 0.044                  not measured -> 0.044
sign-off power_mw                   43.340 -> 43.380                not measured -> 46.152
SLVT share                          4.41% -> 5.47%                  the same
utilization                         53.4% -> 53.6%                  the same
IR drop                             0.80% -> 0.80%                  not measured -> 0.87%
==================================  ==============================  ==============================

Causes of the differences:

- Setup. The square was synthesized and sized against 800 ps. Its synthesized netlist is the
  base's (36,989 cells against 36,966), and the repair at placement and after the tree worked to
  800 ps. Setup at 888.8 ps rose by 76.2 ps, and bank 0's accumulate loop, the worst path of
  release 1.6, now has +29.5 ps at 800 ps by the router's timing.
- Cells, area, SLVT and leakage. The repair for 800 ps took larger and faster cells: 27 more
  placed cells, 32.1 um2 more cell area (0.5%), 459 more SLVT cells (1,892 to 2,351) and 0.005 mW
  more leakage.
- Wire. 1,460 um more (0.6%), with the larger cells and a new placement.
- Hold buffers. 62 more. The macro data inputs took 143 more (1,009 to 1,152), since the write
  data paths to the SRAMs are faster after sizing. Scan inputs fell from 57 to 42, the banks'
  regional and local clocks from 70 to 36 and router to bank from 181 to 134, while ports rose
  from 90 to 98 and the rest from 5 to 12.
- Hold at FF. 4.2 ps less. The worst hold path is a scan input to the first flop of its chain in
  both releases (scan_in[8] to u_axis.axis_tdata[17] in release 1.6), which the sizing does not
  touch. The chain order, chosen again by clock group on the new placement, put another flop
  first.
- Clock tree. The same target of 300.0 ps at SS, so skew, insertion and the loop gates stay
  within a few ps of release 1.6. The SRAM lead's spread narrowed from 7.2 to 14.6 ps to 8.9 to
  12.1 ps.
- Power. 0.009 mW more at full load at 1.125 GHz (logic +0.018 mW, registers -0.015 mW), and
  7.158 mW at 1.25 GHz, below the limits of 6.66 and 7.36 mW.

Hold buffers by class
---------------------

``make hold-classes`` on the square built against 800 ps (the working build, byte-identical to the
release run's), beside release 1.6's square (run record Sign-off of release 1.6):

===============================  ======  =====  =======  =====
class                            1.6     1.7    1.7 at   1.7 at
                                 total   total  4_cts    5_1_grt
===============================  ======  =====  =======  =====
macro data input                 1,009   1,152  849      303
scan input                       57      42     16       26
bank, regional and local clocks  70      36     12       24
router to bank                   181     134    50       84
bank to drain                    0       0      0        0
ports                            90      98     81       17
the rest                         5       12     3        9
total                            1,412   1,474  1,011    463
===============================  ======  =====  =======  =====

The routed fix-up (5_3_eco) added none. Every buffer's least-slack corner is FF.

Clock trunk, excerpts
---------------------

From ``build/square_1250/flow/reports/trunk_6_final.rpt`` of the release run::

   clk_core: 9387 sinks, min 279.6, max 301.1, skew 21.4 ps (SRAM pins included), ...
   clk_core skew, SRAM lead included                21.4 ps, at most  40.0 ps: target met
   clk_core latest sink                            301.1 ps, at most 330.0 ps: target met
   bank 2 loop and write-behind gates apart          7.8 ps, at most  10.0 ps: target met
   clk_core skew, SRAM lead included                16.4 ps, at most  30.0 ps: target met  (FF)
   bank 7 loop and write-behind gates apart          7.6 ps, at most  10.0 ps: target met  (FF)
   local and port gates clocked from their own region's gate: 76 of 76
   clk_core flops behind the gates: 9260 of 9369 (98.8%)

The local and port gates' enables are timed at 800 ps, the tighter grade: the least enable setup
is +75.1 ps at SS (the SRAM port gates) and the least enable hold +79.3 ps at FF (the input
region's local gates).

Trial change in metal
---------------------

``make metal-change-trials`` ran the trial change (an inverter pair from a spare cluster ahead of
a register with room for it, ``flow/eco_edits/hold_delay.tcl``) on both released layouts side by
side, each under the change configurations of both grades::

   == metal_change_pacc_slice
   eco: target u_ring.a_data\[5\]$_DFF_P_/D, hold 9.6 ps at FF, setup 4569.2 ps at SS, net _12762_
   eco: cluster spare_48, 12.66 um from the register, spare reach limit 15.0 um
   eco check: 0 wiring faults
   eco check: 0 routing violations
   readback gds: pacc_slice 169.344 x 112.320 um at the origin, 2 fakeram7_256x32, 8 fakeregfile_128x64, ...
   == metal_change_pacc_slice_square_1250
   eco: target u_bank0.behind2_word\[46\]$_DFF_P_/D, hold 15.3 ps at FF, setup 614.0 ps at SS, net _27097_
   eco: cluster spare_37, 12.07 um from the register, spare reach limit 15.0 um
   eco check: 0 wiring faults
   eco check: 0 routing violations
   readback gds: pacc_slice 138.240 x 138.240 um at the origin, 2 fakeram7_256x32, 8 fakeregfile_128x64, ...

The project's checks on each change (floorplan check, trunk and risk reports at SS and FF) passed.
The sign-off command's lock, frozen (19 of 19), equivalence, routing and slack checks passed under
all four change configurations, with the slacks of the layouts they start from:

=============================  ============  ========  ==========
change configuration           period        setup SS  hold (FF)
=============================  ============  ========  ==========
pacc_slice_eco                 888.8 ps      +116.6    +8.6
pacc_slice_eco_1250            800 ps        +30.5     +8.6
pacc_slice_square_eco          888.8 ps      +114.6    +5.4
pacc_slice_square_eco_1250     800 ps        +28.5     +5.4
=============================  ============  ========  ==========

The other checks of those configurations (design, bench, power and the rest) judge the unchanged
RTL and layout and were not run on the change, which the verdict PARTIAL of each says.

What was not run or stays open
------------------------------

- ``make base-compare`` was not run, since the digests were equal.
- Only one attempt was made at 800 ps, since it closed.
- The square's hold at FF is 4.2 ps below release 1.6's, on a scan input path that the sizing
  does not touch.
- The earlier limits stay as in release 1.6: capture untimed, DRC windows sampled, the SRAM
  figures estimates from one typical view, mutant survivors 15, 28 and 101.
