Sign-off of release 1.8
=======================

Release 1.8 mends the frame sequencer's handling of CONTROL.lane_enable in two cases that lost or
mixed frame data, and lays out both layouts again from the mended RTL. The project was cloned
afresh at commit 99efc24, ``build/`` was linked to a new empty folder under ``/var/cache``, and
``make signoff`` was run once at four threads for the layout steps, with
``SIGNOFF_FLAGS="--record"``.

The faults and the tests
------------------------

Both faults are in ``rtl/frame_sequencer.sv``. A disable and a re-enable that both fell within a
drain were forgotten, because FRAME_DRAIN_START and FRAME_DRAIN_SETTLE did not look at
lane_enable and FRAME_DRAIN read it only when drain_busy fell. Only FRAME_CLOSED and a clear
issued lane_sync, so the re-enable did not put the lanes in SYNC, and at the drain's end the lanes
went to ACCUMULATE as after a normal frame. An enable applied in the last cycle of a bank clear
issued lane_sync from the clear, while the sequencer went on to FRAME_CLOSED, which issued it a
second time one cycle later. ``rtl/photon_input.sv`` gives lane_sync priority over a marker taken
in the same cycle, so the second command undid the WAITING of lane 0's marker.

The mend (commit 3785fb8) keeps one register that says whether the lanes have been sent to SYNC
since lane_enable last rose, and issues the enable's lane_sync from it in every state, and one that
remembers a disable seen in any of the three drain states. The clear ends in FRAME_SYNC when the
enable lands in its last cycle. Each photon lane asserts that no lane_sync or lane_accumulate
meets a beat that it takes in the same cycle.

``make lane-enable`` (tests/lane_enable, commit c6fba76, moved beside the locked bench in 486f2a8)
runs four cases on the slice bench with the reference model. Run on the RTL before the mend (the
rtl folder of c6fba76, through ``LANE_ENABLE_RTL``), all four failed::

   9138.642 ns ERROR photon0_ready still 0 36 cycles after the packet that set lane_enable again, with the drain of the frame still sweeping
   lane_enable_drain: lane_enable 0 at edge +88 and 1 at edge +302 from the later marker, ready from never and never
   9812.800 ns ERROR unexpected beat 0e0000000e000000 (tlast 0)
   lane-enable drain: FAIL
   25599.050 ns ERROR unexpected beat 0e0000000e000000 (tlast 0)
   lane-enable drain_stalled: FAIL
   86754.000 ns ERROR lane_enable_clear_reset point 23: photon0_ready 1 in the cycle after edge 130, 1 cycles after lane 0 took its marker and before lane 1's marker, so lane 0 is not WAITING
   lane_enable_clear_reset: 45 points, offsets -13 to +9, -6 to +4 required, 2 points failed
   lane-enable clear_reset: FAIL
   92093.732 ns ERROR lane_enable_clear_disable point 27: photon0_ready 1 in the cycle after edge 138, 1 cycles after lane 0 took its marker and before lane 1's marker, so lane 0 is not WAITING
   lane_enable_clear_disable: 64 points, offsets -12 to +9, -6 to +4 required, 3 points failed
   lane-enable clear_disable: FAIL

On the mended RTL all four pass::

   lane_enable_drain: lane_enable 0 at edge +88 and 1 at edge +302 from the later marker, ready from +308 and +308
   lane_enable_drain: SYNC markers taken at +314 and +314, beat 490 of the drained frame taken at +1023, next frame accumulated from +1170
   lane_enable_drain_stalled: SYNC markers taken at +314 and +314, beat 490 of the drained frame taken at +17983, next frame accumulated from +18127
   lane_enable_clear_reset: 45 points, offsets -13 to +9, -6 to +4 required, 0 points failed
   lane_enable_clear_disable: 64 points, offsets -12 to +9, -6 to +4 required, 0 points failed

The clear cases fail only where the enable's ready lands at offset -1, the clear's last cycle, and
each sweep fails unless its points reach every offset from -6 to +4. The drain cases check that
the lanes accumulate no earlier than the sweep and the 128-cycle clear could end, a lower bound
that a clear cut short by less than about 18 cycles would pass. The sign-off command's bench,
coverage and mutant draw do not run these cases, since the bench is locked.

Attempts
--------

Two earlier runs of the same target did not release:

- ``make signoff`` of 5e30d0a, with the four cases added to the slice bench itself, was stopped in
  its sign-off step once the lock check had failed under all four configurations
  (``tb/pacc_slice_tb.sv`` changed). The cases moved to ``tests/lane_enable`` (486f2a8).
- ``make signoff`` of 486f2a8 gave SIGNOFF PASS under all four configurations, but the base's
  trunk report failed a release target. The write-behind gates of banks 0 and 1 stood 10.7 and
  13.0 ps ahead of their loop gates at SS, against 10 ps. Their group of 63 registers hangs on
  one buffer, which kept under the tuning's 50 ps slew limit only in the fastest flavour. The run
  was stopped in the square's checks. The base now splits local groups of more than 48 registers
  over two buffers (3690e3c), and each half takes the flavour that meets the target. The square
  keeps 64, and its layout did not change.

The run
-------

The run checked the free space of ``build/`` (101 GB, at least 30 needed), the sign-off runs'
cores (four runs at ``-j 3`` on 15 cores) and the layouts' threads (two layouts at four threads on
15 cores). It built both layouts side by side, held each to its release digests and saw the check
fail on each layout's two cases, ran the sign-off command under its four configurations side by
side, then each layout's checks, floorplan check, trunk and risk reports, views with their
read-back, the equivalence of its synthesized, placed and routed netlists, the census on its
netlists, the abstract against release 1.5's with its failing cases, the M9 strap check, the trunk
report on a faulty copy and the scan chain list with its check and failing cases, then the trial
change in metal on both layouts side by side under the change configurations of both grades, and
last the bench tests outside the command, ``make lane-enable`` among them.

It ended with exit 0 after 5,395 s, and every project step passed. The command printed SIGNOFF PASS for all four
configurations, each with 28 checks passed::

   SIGNOFF PASS pacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pacc_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pacc_slice_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pacc_slice_square_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the rows of all four configurations of runs/signoff.csv. Both layouts equal
their release digests, taken from a build of 3690e3c at four threads in an empty folder::

   layout-digests pacc_slice: build/flow/6_final.def equal to release 1.8 (3690e3c)
   layout-digests pacc_slice: build/flow/6_final.v equal to release 1.8 (3690e3c)
   layout-digests-cases pacc_slice: moved fails as it must
   layout-digests-cases pacc_slice: missing fails as it must
   layout-digests pacc_slice_square_1250: build/square_1250/flow/6_final.def equal to release 1.8 (3690e3c)
   layout-digests pacc_slice_square_1250: build/square_1250/flow/6_final.v equal to release 1.8 (3690e3c)
   layout-digests-cases pacc_slice_square_1250: moved fails as it must
   layout-digests-cases pacc_slice_square_1250: missing fails as it must

The square's final DEF and netlist are also byte-identical to a build of 44d6c3f, before the
split setting, and to the square of the run of 486f2a8.

Wall time
---------

Times come from the modification times of each step's last file in the build folder.

=================================================  ==========  =========
Step                                               Ended at    Took
=================================================  ==========  =========
synthesis of both layouts, side by side            9 s         9 s
released square to its GDS                         252 s       243 s
1.5:1 layout to its GDS                            262 s       253 s
digests of both layouts and their cases            266 s       4 s
sign-off, four configurations side by side         2,470 s     2,204 s
1.5:1 layout's checks, reports, views, read-back,  3,257 s     787 s
equivalence, census, view and chain checks
released square's checks, reports, views,          4,011 s     754 s
read-back, equivalence, census, view and chain
checks
trial change in metal, both layouts side by side   5,344 s     1,333 s
bench tests outside the command                    5,395 s     51 s
=================================================  ==========  =========

The whole run took 2,182 s less than the run of 88915a6 (run record Sign-off at the head with three
layouts held to their releases), which built a third layout and ran on another machine of the same
kind.

Figures
-------

Slacks in ps from the sign-off command, and below them the worst path of each layout (slack in ns):

=========================  ================  ================  ================  ================
figure                     base, 888.8       base, 800         square, 888.8     square, 800
=========================  ================  ================  ================  ================
setup at SS                +117.3            +31.2             +118.1            +32.0
setup at TT, FF            +226.2, +286.2    +140.1, +200.1    +233.8, +289.8    +147.7, +203.7
hold at SS, TT, FF         +17.4, +12.7,     the same          +25.8, +15.2,     the same
                           +8.8                                +10.7
shift setup SS, hold FF    +397.6, +8.8      the same          +393.0, +10.7     the same
power_mw                   43.507            46.277            43.295            46.072
=========================  ================  ================  ================  ================

::

   base, SS, 800 ps:  0.0312 u_bank1.select_behind2 to u_bank1.result_word[27]
   base, FF hold:     0.0088 ring_in_data[5] to u_ring.a_data[5]
   square, SS, 800 ps: 0.0320 u_divider.out_s[0] to u_rotator.b_s_low[18]
   square, FF hold:   0.0107 ring_in_data[0] to u_ring.a_data[0]

The project checks of the run, against release 1.7's (run record Sign-off of release 1.7):

==========================================  ===============  ===============  ===============  ===============
figure                                      base, 1.7        base, 1.8        square, 1.7      square, 1.8
==========================================  ===============  ===============  ===============  ===============
clk_core skew at SS and FF (ps)             26.3, 18.1       24.8, 19.1       21.4, 16.4       23.4, 20.6
latest clk_core sink at SS (ps)             316.8            313.8            301.1            302.9
loop and write-behind gates, SS, FF (ps)    5.8, 6.8         7.6, 6.8         7.8, 7.6         7.5, 5.4
SRAM lead at SS (ps)                        7.2 to 11.6      7.4 to 16.5      8.9 to 12.1      8.1 to 12.5
least enable setup SS, hold FF (ps)         64.6, 86.4       58.0, 78.1       75.1, 79.3       80.7, 81.8
full load, 1.125 and 1.25 GHz (mW)          6.390, 7.058     6.596, 7.288     6.479, 7.158     6.293, 6.953
idle share, 1.125 and 1.25 GHz              11.72%, 11.19%   11.27%, 10.76%   11.26%, 10.74%   11.72%, 11.20%
SLVT share                                  5.09%            4.98%            5.47%            4.44%
utilization (sign-off figure)               53.7%            53.9%            53.6%            53.5%
placed cells                                42,306           42,692           42,968           42,914
spares, share and reach                     845, 2.04%,      845, 2.02%,      871, 2.07%,      871, 2.07%,
                                            14.50 um         14.47 um         14.45 um         14.45 um
hold buffers (make hold-classes)            1,147            1,370            1,474            1,235
==========================================  ===============  ===============  ===============  ===============

Every release target of the trunk report is met at both corners on both layouts. Read-back passed
10 of 10 on each layout, the synthesized, placed and routed netlists of both are equivalent to
the RTL, and the abstracts equal release 1.5's digests (1,580 and 1,411 rows, supply straps
included).

The hold buffers were counted by ``make hold-classes`` on working builds whose final DEFs equal
the release digests: the base built at 3690e3c and the square built at 44d6c3f. By class (base,
square): macro data input 814 and 839, scan input 55 and 38, bank regional and local clocks 52 and
43, router to bank 341 and 193, ports 102 and 115, the rest 6 and 7. The base's rise over release
1.7 lies mostly between the router and the banks (139 before). The base's full-load power rose by
0.206 mW at 1.125 GHz with the new clock trees and hold buffers, and stays 0.046 mW under its
release target.

Trial change in metal
---------------------

``make metal-change-trials`` put the hold-delay pair of ``flow/eco_edits/hold_delay.tcl`` on each
layout and passed under the change configurations of both grades::

   base:   target u_ring.a_data[5], cluster spare_50 at 8.94 um, 4 nets on M1 to M4,
           0 wiring faults, 0 routing violations, floorplan check 0 failed
           pacc_slice_eco +117.3 / +9.0 ps, pacc_slice_eco_1250 +31.2 / +9.0 ps (setup SS / hold FF)
   square: target u_ring.a_data[1], cluster spare_48 at 11.96 um, 4 nets on M1 to M4,
           0 wiring faults, 0 routing violations, floorplan check 0 failed
           pacc_slice_square_eco +118.1 / +10.8 ps, pacc_slice_square_eco_1250 +32.0 / +10.8 ps

Each change configuration gave ``SIGNOFF PARTIAL`` with its five checks passing (lock, frozen 19
of 19, equivalence, slack and routing), as those configurations are meant to run, and the GDS of
each change read back.

What was not run
----------------

- ``make signoff SQUARE_LAYOUT=pacc_slice_square``: the square built against 888.8 ps is no longer
  a released layout.
- ``make base-compare``, since no digest differed.
- The power breakdown by group and the clock sink pictures.
- ``make hold-classes`` on the release run's own build folder, and the mutant draw of the sign-off
  command on the lane_enable cases, which stand beside the locked bench.
