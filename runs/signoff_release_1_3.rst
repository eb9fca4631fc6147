Sign-off of release 1.3
=======================

The project was cloned afresh at commit d654aa4, ``build/`` was linked to a new empty folder
under ``/var/cache``, and ``make signoff`` was run once at four threads for the layout steps and
six for the sign-off command, with ``--record`` (``SIGNOFF_FLAGS="--record -j 6"``). The commit
holds the RTL of release 1.3 (the bank drop decided a cycle ahead, the classifier's cross product
in two parts), the pin file of release 1.2, synthesis and layout against 800 ps, and both
sign-off configurations.

The run synthesized the RTL, built the layout from the floorplan to the filled GDS, ran the
sign-off command under ``signoff/pacc_slice.toml`` (888.8 ps) and ``signoff/pacc_slice_1250.toml``
(800 ps) on the same GDS, the project's checks, the final floorplan check, the trunk and risk
reports, wrote the views and read them back, and ran the bench tests outside the command. It
ended with exit 0 after 3,057 s, and the command printed SIGNOFF PASS for both configurations.
Because of ``--record`` the command wrote runs/signoff.csv from this design and did not compare
it, so the record checks are not applicable here. A continuous-integration run and a trial
layout shared the machine for the first half of the run, so the times below are longer than the
steps need alone.

Wall time
---------

Times are taken from the modification times of each step's last log in the build folder.

=================================================  ==========  =========
Step                                               Ended at    Took
=================================================  ==========  =========
synthesis                                          7 s         7 s
floorplan, power grid and scan flops               12 s        5 s
placement, spare cells, scan stitching, reports    29 s        17 s
clock trunk, gates and trees, reports              65 s        36 s
global route with repair                           80 s        15 s
detailed route                                     111 s       31 s
hold fix-up on the routed layout                   121 s       10 s
fill and final reports                             146 s       25 s
GDS merge                                          191 s       45 s
sign-off command, 1.125 GHz                        1,360 s     1,169 s
sign-off command, 1.25 GHz                         2,378 s     1,018 s
checks at both grades, floorplan check, trunk,     2,841 s     463 s
risk
views at SS, TT and FF, read back                  3,046 s     205 s
bench tests outside the command                    3,056 s     10 s
=================================================  ==========  =========

Each stage ran once: every stage stamp reported its inputs changed exactly once, and the log
holds one session of each layout script.

Check lines, 1.125 GHz
----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 39 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 220 s
    PASS  crossings    10 of 10 items passed, 324 s
    PASS  routing      6 of 6 items passed, 593 s
    PASS  parasitics   3 of 3 items passed, 601 s
    PASS  electrical   13 of 13 items passed, 601 s
    PASS  slack        36 of 36 items passed, 603 s
    PASS  corners      11 of 11 items passed, 603 s
    PASS  power        5 of 5 items passed, 717 s
    PASS  bench        17 of 17 items passed, 736 s
    PASS  macros       11 of 11 items passed, 768 s
    PASS  exceptions   3 of 3 items passed, 840 s
    PASS  constrained  19 of 19 items passed, 840 s
    PASS  clocks       22 of 22 items passed, 840 s
    PASS  sdc          22 of 22 items passed, 840 s
    PASS  coverage     3 of 3 items passed, 857 s
    PASS  ir           2 of 2 items passed, 885 s
    PASS  gatesim      24 of 24 items passed, 966 s
    PASS  drc          3 of 3 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1092 s
    PASS  rtl          7 of 7 items passed, 1167 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Check lines, 1.25 GHz
---------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  lvs          7 of 7 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  grid         7 of 7 items passed, 281 s
    PASS  parasitics   3 of 3 items passed, 347 s
    PASS  electrical   13 of 13 items passed, 347 s
    PASS  slack        36 of 36 items passed, 348 s
    PASS  corners      11 of 11 items passed, 348 s
    PASS  crossings    10 of 10 items passed, 474 s
    PASS  clocks       22 of 22 items passed, 651 s
    PASS  constrained  19 of 19 items passed, 651 s
    PASS  exceptions   3 of 3 items passed, 651 s
    PASS  sdc          22 of 22 items passed, 652 s
    PASS  routing      6 of 6 items passed, 697 s
    PASS  coverage     3 of 3 items passed, 698 s
    PASS  power        5 of 5 items passed, 740 s
    PASS  rtl          7 of 7 items passed, 804 s
    PASS  macros       11 of 11 items passed, 806 s
    PASS  bench        17 of 17 items passed, 813 s
    PASS  ir           2 of 2 items passed, 864 s
    PASS  gatesim      24 of 24 items passed, 888 s
    PASS  drc          3 of 3 items passed, 902 s
    PASS  mutants      2 of 2 items passed, 1011 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacc_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project steps
-------------

The project's steps in the same ``make signoff`` printed the lines below. The first idle line
is the 1.125 GHz grade and the second the 1.25 GHz grade::

    SCAN SHIFT PASS
    rtl: RESULT checks 6079 unknown 0 RESET X PASS
    build/synth/pacc_slice.v: RESULT checks 6079 unknown 0 RESET X PASS
    build/flow/6_final.v: RESULT checks 6079 unknown 0 RESET X PASS
    build/flow/6_final.def: 2002 SLVT of 43965 standard cells (4.55%), limit 35.00%, 10 macros and 277501 fill, tap and decap cells not counted
    idle standard-cell power 0.765 mW is 6.54% of full load 11.695 mW, limit 15%
    idle standard-cell power 0.809 mW is 6.25% of full load 12.953 mW, limit 15%
    PASS utilization: 54.3% of 18658 um2 (cells and taps 7180, macros 2949), 51 to 55% at this stage
    PASS pin_file: 154 of 154 pins as in pins_release_1_2.tsv, 0 differing, 0 listed but absent, 0 not listed, 0 lines unread
    PASS reserved_tracks: 0 of 22820 M7 shapes on a reserved track
    INFO spares: 65 clusters, 845 cells (inv 130, nand2 65, nor2 65, ao21 130, oa21 130, ao22 65, xor2 65, flop 65, tielo 65, tiehi 65), 1.96% of the 43120 other cells with logic
    PASS spare_reach: largest 14.50 um, from _43222_ at (80.27, 73.84) to spare_27 at (84.64, 83.97), limit 15.0 um
    clk_core flops behind the gates: 9260 of 9369 (98.8%)
    readback timing func_1250 ss: setup +15.8 ps, hold +32.8 ps against sign-off setup +23.9 ps, 3 clocks, 892 unannotated drivers all without loads, 277501 tap and filler cells unlinked
    readback timing func_1250 ff: setup +187.4 ps, hold +12.8 ps against sign-off hold +12.7 ps, 3 clocks, 892 unannotated drivers all without loads, 277501 tap and filler cells unlinked
    readback timing func ss: setup +101.9 ps, hold +32.8 ps against sign-off setup +110.0 ps, 3 clocks, 892 unannotated drivers all without loads, 277501 tap and filler cells unlinked
    readback timing func ff: setup +273.5 ps, hold +12.8 ps against sign-off hold +12.7 ps, 3 clocks, 892 unannotated drivers all without loads, 277501 tap and filler cells unlinked
    readback timing shift ss: setup +647.3 ps, hold +32.8 ps, 3 clocks, 892 unannotated drivers all without loads, 277501 tap and filler cells unlinked
    readback timing shift ff: setup +778.4 ps, hold +12.8 ps, 3 clocks, 892 unannotated drivers all without loads, 277501 tap and filler cells unlinked
    readback: 10 passed, 0 failed
    REGIONS = 4: photon_updates_per_kcycle 2000 drain_cycles 1036
    REGIONS = 8: photon_updates_per_kcycle 2000 drain_cycles 1036
    REGIONS = 12: photon_updates_per_kcycle 2000 drain_cycles 1036
    regions-throughput: PASS
    drain-fast: drain_cycles 1036, at most 1100
    drain-fast: PASS
    workload_0.8888: clk_core 0.8888 ns, slots 40, most held 36, margin 3 cycles, waited 0
    workload_0.8: clk_core 0.8000 ns, slots 40, most held 36, margin 3 cycles, waited 0
    workload_0.752: clk_core 0.7520 ns, slots 40, most held 36, margin 3 cycles, waited 0
    credit-margin: PASS
    last pair issued alone: beats 490 to 510 at consecutive clk_fab edges, beat 511 53.750 ns after the release (at least 44.500 ns)
    slow-core: PASS
    FIGURE port_to_bank_latency_max 9
    latency-figure: largest in conflicts backpressure ring markers reset_core+reset_window
    latency-figure: PASS
    bank saturation: 263048 updates, 821 dropped by the model, 18 of 18 source cases met, 0 drained words differ, 0 errors
    bank-saturation: PASS
    region edges: 20000 pixels checked, 0 errors
    region-edges: PASS

The trunk report's excerpt is kept in runs/trunk_release_1_3.rst. Each functional read-back
compares its timing with the row of its own grade that the same run wrote into runs/signoff.csv.

Timing
------

Worst slack by the sign-off command, in ps. Hold and mode shift are the same in both
configurations, since only the functional clk_core differs.

==================  ======  ======  ======
check               SS      TT      FF
==================  ======  ======  ======
setup, func 800     +23.9   +132.6  +189.0
setup, func 888.8   +110.0  +218.8  +275.1
hold, func          +32.6   +21.0   +12.7
setup, shift        +443.9  +599.3  +683.1
hold, shift         +32.6   +21.0   +12.7
==================  ======  ======  ======

The risk report at 800 ps gives the accumulate loop +27.6 ps of setup at SS and +15.2 ps of hold
at FF, and the drain's credit compare +121.1 ps and +24.1 ps. The static IR drop is 1.81% on VDD
under the 1.125 GHz limits and 1.87% under the 1.25 GHz limits, with the macro powers scaled by
1.25/1.125.

Not run or not judged
---------------------

The sign-off command's notes are those of release 1.2: the DRC deck ran on 41 of the die's 204
windows, markers in rules that stock blocks also break are not judged, paths that touch the SRAM
macros are estimates, and one set of RC rules serves every corner. The metal-change stage was not
run on this layout. Capture mode was not timed.
