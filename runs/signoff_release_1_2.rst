Sign-off of release 1.2
=======================

The project was cloned afresh at commit b976d98, ``build/`` was linked to a new empty folder
under ``/var/cache``, and ``make signoff`` was run once at four threads for the layout steps and
twelve for the sign-off command, with ``--record`` (``SIGNOFF_FLAGS="--record -j 12"``). The
commit holds the 20-word result FIFO with its read select defined for every index, the saturated
label in the RTL, and the bench with the drain's rate check, the last-pair case at beat 490, the
result-path resets and gate rule 5.

The run synthesized the RTL, built the layout from the floorplan to the filled GDS, ran the
sign-off command under ``signoff/pacc_slice.toml``, the project's checks, the final floorplan
check, the trunk and risk reports, wrote the views and read them back, and ran the four bench
tests outside the command. It ended with exit 0 after 1,259 s, and the command printed SIGNOFF
PASS. Because of ``--record`` the command wrote runs/signoff.csv from this design and did not
compare it, so its record check is not applicable here.

Wall time
---------

Times are taken from the modification times of each step's last log in the build folder.

=================================================  ==========  =========
Step                                               Ended at    Took
=================================================  ==========  =========
synthesis                                          7 s         7 s
floorplan, power grid and scan flops               14 s        6 s
placement, spare cells, scan stitching, reports    29 s        15 s
clock trunk, gates and trees, reports              59 s        30 s
global route with repair                           74 s        14 s
detailed route                                     99 s        25 s
timing fix check, fill and final reports           123 s       23 s
GDS merge                                          165 s       42 s
sign-off command                                   748 s       583 s
checks, floorplan check, trunk, risk               1,120 s     371 s
views at SS, TT and FF, read back                  1,253 s     133 s
REGIONS, drain-fast, credit-margin, slow-core      1,258 s     5 s
=================================================  ==========  =========

Each stage ran once: every stage stamp reported its inputs changed exactly once, and the log
holds one session of each layout script.

Check lines
-----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  crossings    10 of 10 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  bench        17 of 17 items passed, 122 s
    PASS  macros       11 of 11 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 150 s
    PASS  electrical   13 of 13 items passed, 151 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  corners      11 of 11 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  exceptions   3 of 3 items passed, 465 s
    PASS  constrained  19 of 19 items passed, 466 s
    PASS  clocks       22 of 22 items passed, 466 s
    PASS  sdc          22 of 22 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 472 s
    PASS  routing      6 of 6 items passed, 482 s
    PASS  rtl          7 of 7 items passed, 482 s
    PASS  power        5 of 5 items passed, 482 s
    PASS  drc          3 of 3 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 565 s
    PASS  ir           2 of 2 items passed, 582 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project steps
-------------

The project's steps in the same ``make signoff`` printed::

    SCAN SHIFT PASS
    rtl: RESULT checks 6079 unknown 0 RESET X PASS 
    build/synth/pacc_slice.v: RESULT checks 6079 unknown 0 RESET X PASS 
    build/flow/6_final.v: RESULT checks 6079 unknown 0 RESET X PASS 
    build/flow/6_final.def: 1810 SLVT of 42963 standard cells (4.21%), limit 35.00%, 10 macros and 281909 fill, tap and decap cells not counted
    idle standard-cell power 0.725 mW is 6.19% of full load 11.699 mW, limit 15%
    PASS utilization: 53.6% of 18658 um2 (cells and taps 7049, macros 2949), 51 to 55% at this stage
    PASS reserved_tracks: 0 of 22099 M7 shapes on a reserved track
    INFO spares: 65 clusters, 845 cells (inv 130, nand2 65, nor2 65, ao21 130, oa21 130, ao22 65, xor2 65, flop 65, tielo 65, tiehi 65), 2.01% of the 42118 other cells with logic
    PASS spare_reach: largest 14.50 um, from u_classifier.g_region\[11\].distance_s\[11\]$_DFF_P_ at (82.43, 71.69) to spare_27 at (84.64, 83.97), limit 15.0 um
    clk_core flops behind the gates: 9124 of 9233 (98.8%)
    readback timing func ss: setup +27.2 ps, hold +27.0 ps against sign-off setup +34.6 ps, 3 clocks, 913 unannotated drivers all without loads, 281909 tap and filler cells unlinked
    readback timing func ff: setup +259.6 ps, hold +7.6 ps against sign-off hold +4.1 ps, 3 clocks, 913 unannotated drivers all without loads, 281909 tap and filler cells unlinked
    REGIONS = 4: photon_updates_per_kcycle 2000 drain_cycles 1036
    REGIONS = 8: photon_updates_per_kcycle 2000 drain_cycles 1036
    REGIONS = 12: photon_updates_per_kcycle 2000 drain_cycles 1036
    drain-fast: drain_cycles 1036, at most 1100
    drain-fast: PASS
    workload_0.8888: slots 40, most held 36, margin 3 cycles, waited 0
    workload_0.752: slots 40, most held 36, margin 3 cycles, waited 0
    credit-margin: PASS
    last pair issued alone: beats 490 to 510 at consecutive clk_fab edges, beat 511 53.750 ns after the release (at least 44.500 ns)
    slow-core: PASS
    readback: 8 passed, 0 failed
    regions-throughput: PASS

The trunk report's excerpt is kept in runs/trunk_release_1_2.rst. The read-back compares its
timing with the row that the same run wrote into runs/signoff.csv.

Timing
------

Worst slack in ps from the slack check.

=======  ======  ======  ======  ======  ======  ======
Mode     Setup                   Hold
-------  ----------------------  ----------------------
\        SS      TT      FF      SS      TT      FF
=======  ======  ======  ======  ======  ======  ======
func     +34.6   +202.4  +265.9  +23.1   +11.8   +4.1
shift    +411.4  +578.1  +668.2  +23.1   +11.8   +4.1
=======  ======  ======  ======  ======  ======  ======

The worst setup path at SS runs inside region 11 of the classifier, from its g distance to its
square, and the worst hold path at every corner is the scan input of chain 0 into the FIFO's
word 1. The risk report gives, at SS setup and FF hold: accumulate loop +34.7 and +15.9 ps, the
credit compare to the drain's issue +181.2 and +27.0 ps, the read step into the free words
+119.4 and +22.4 ps, and the FIFO's words centred at (90.7, 9.0) um for words 0 to 15 and
(90.4, 11.0) um for words 16 to 19, over the stream pins at x = 64.8 to 100.4 um on the south
edge.

Against the first release 1.2 build
-----------------------------------

Two earlier commits of release 1.2 were signed off the same way from an empty build, without
``--record``: 37c7332, before gate rule 5, make slow-core and the read select, and 6ad7eea, with
the first two. Both gave SIGNOFF PASS with 29 checks passed and the record check 21 of 21 against
the record that a run of the same design had written, and every project step passed. Their
layout figures are the same. The read select then took 302 cells out of synthesis and moved
these figures:

======================  ============  ============
Figure                  6ad7eea       b976d98
======================  ============  ============
synthesized cells       37,420        37,118
placed cells            43,141        42,963
cell area               6,961.2 um2   6,951.5 um2
wire length             256,103 um    257,033 um
setup slack             +36.9 ps      +34.6 ps
hold slack              +7.6 ps       +4.1 ps
power                   67.194 mW     67.241 mW
idle power              6.43%         6.19%
======================  ============  ============

The bench's figures did not move. The project's equivalence check of the placed netlist against
the RTL was inconclusive on 37c7332 (12 minutes, no relation found between the registers) and on
its synthesized netlist, and proves both netlists of b976d98.

What was not checked
--------------------

The SRAM figures rest on their typical-only views and are estimates. The DRC deck ran on 41 of
the die's 204 windows. Capture mode was neither timed nor simulated. The layout was timed at a
clk_core period of 888.8 ps only, and the runs at 752 ps and 1.5 ns are RTL simulations. The
metal-only stage was not run. The views of releases 1.0 and 1.1 were not rebuilt in this run.
