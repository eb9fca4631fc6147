Sign-off of release 1.1
=======================

The project was cloned afresh at commit fd7f786, ``build/`` was linked to a new empty folder
under ``/var/cache``, and ``make signoff`` was run once at four threads for the layout steps and
twelve for the sign-off command (``SIGNOFF_FLAGS="-j 12"``), without ``--record``. The commit holds
the spare cells of the base, the stage of the metal-only change, the patch of the saturated label
and the bench changes of release 1.1, and the record that the two configurations wrote at the
commit before.

The run synthesized the locked release 1.0 RTL, built the base from the floorplan to the filled
GDS, applied the patch to a copy of the sources and synthesized it, made the change on the base's
final database and merged its GDS. It then ran the sign-off command under
``signoff/pacc_slice.toml`` and the project's checks and reports on the base, the command under
``signoff/pacc_slice_eco.toml`` and the checks, reports and read-back on the change, and the two
tests of the bench. It ended with exit 0 after 2,920 s, and both runs of the command printed
SIGNOFF PASS.

Wall time
---------

Times are taken from the modification times of each step's last log in the build folder.

=================================================  ==========  =========
Step                                               Ended at    Took
=================================================  ==========  =========
synthesis                                          7 s         7 s
floorplan, power grid and scan flops               14 s        7 s
placement, spare cells, scan stitching, reports    30 s        16 s
clock trunk, gates and trees, reports              65 s        35 s
global route with repair                           78 s        13 s
detailed route                                     110 s       32 s
timing fix check, fill and final reports           131 s       21 s
GDS merge of the base                              187 s       56 s
metal-only change: edit, route, splice, reports    216 s       29 s
GDS merge of the change                            267 s       51 s
patched copy and its synthesis                     275 s       8 s
sign-off command, base                             1,080 s     805 s
base: checks, floorplan check, trunk, risk         1,504 s     424 s
sign-off command, change                           2,272 s     768 s
change: checks, floorplan check, trunk, risk       2,736 s     464 s
change: views at SS, TT and FF, read back          2,914 s     178 s
REGIONS throughput and saturated label tests       2,919 s     5 s
=================================================  ==========  =========

Each stage ran once. The log shows one session of each layout script (floorplan, placement,
clock, global and detailed route, timing fix, fill, the three sessions of the change, both GDS
merges and the views), and two syntheses, of the base and of the patched copy. The stage stamps
were recomputed by each of the ten targets that followed the first sign-off command, and none of
them changed, so no stage ran again. The timing fix stage found nothing to mend (setup +22.4 ps,
hold +10.1 ps at the routed stage).

Check lines
-----------

The base, ``signoff/pacc_slice.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  crossings    10 of 10 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  bench        17 of 17 items passed, 159 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 181 s
    PASS  slack        36 of 36 items passed, 186 s
    PASS  corners      11 of 11 items passed, 187 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  exceptions   3 of 3 items passed, 372 s
    PASS  constrained  19 of 19 items passed, 372 s
    PASS  clocks       22 of 22 items passed, 372 s
    PASS  sdc          22 of 22 items passed, 372 s
    PASS  macros       11 of 11 items passed, 399 s
    PASS  routing      6 of 6 items passed, 459 s
    PASS  drc          3 of 3 items passed, 573 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  power        5 of 5 items passed, 609 s
    PASS  mutants      2 of 2 items passed, 671 s
    PASS  ir           2 of 2 items passed, 749 s
    PASS  rtl          7 of 7 items passed, 804 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pacc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The change, ``signoff/pacc_slice_eco.toml``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  bench        17 of 17 items passed, 129 s
    PASS  design       14 of 14 items passed, 149 s
    PASS  crossings    10 of 10 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   13 of 13 items passed, 203 s
    PASS  macros       11 of 11 items passed, 204 s
    PASS  slack        36 of 36 items passed, 208 s
    PASS  corners      11 of 11 items passed, 209 s
    PASS  frozen       18 of 18 items passed, 215 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  constrained  19 of 19 items passed, 390 s
    PASS  exceptions   3 of 3 items passed, 390 s
    PASS  clocks       22 of 22 items passed, 390 s
    PASS  sdc          22 of 22 items passed, 390 s
    PASS  power        5 of 5 items passed, 531 s
    PASS  gatesim      24 of 24 items passed, 606 s
    PASS  routing      6 of 6 items passed, 622 s
    PASS  drc          3 of 3 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 697 s
    PASS  ir           2 of 2 items passed, 735 s
    PASS  rtl          7 of 7 items passed, 767 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pacc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The change's configuration takes the patched copy of the sources for design, bench, coverage,
mutants and rtl, and the synthesis of that copy for equiv and gatesim. Its lock item found none
of the 21 locked files missing or changed.

Frozen check
------------

The change's layout against the base's final DEF (``build/flow/6_final.def``), from the frozen
check's items and figures in the command's report:

.. code-block:: text

   base_layers  0 changes      layer/V4   0 changes      layer/V7   0 changes
   ports        0 changes      layer/M5   0 changes      layer/M8   0 changes
   pins         0 changes      layer/V5   0 changes      layer/V8   0 changes
   pin_order    0 changes      layer/M6   0 changes      layer/M9   0 changes
   outline      0 changes      layer/V6   0 changes      layer/V9   0 changes
   clock_tree   0 changes      layer/M7   0 changes      layer/Pad  0 changes

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 11

The goals cells_added, cells_removed and cells_moved are each at most 0 and were met. The layers
that changed are M1 to M4 and the vias V1 to V3, which the check leaves free. The eleven nets and
the five spare cells used are those of the run record Metal-only change of the saturated label:
spare_08_inv_0, spare_08_ao21_0, spare_08_ao21_1, spare_08_oa21_0 and spare_08_oa21_1, at
x = 70.1 to 70.8 um, y = 14.2 to 14.7 um, with no wiring fault and no rule violation in the
stage's own checks.

Project steps
-------------

The project's steps in the same ``make signoff`` printed, on the base and then on the change::

    SCAN SHIFT PASS
    rtl: RESULT checks 6079 unknown 0 RESET X PASS
    build/synth/pacc_slice.v: RESULT checks 6079 unknown 0 RESET X PASS
    build/flow/6_final.v: RESULT checks 6079 unknown 0 RESET X PASS
    build/flow/6_final.def: 1703 SLVT of 42109 standard cells (4.04%), limit 35.00%
    idle standard-cell power 0.745 mW is 6.38% of full load 11.682 mW, limit 15%
    PASS spare_reach: largest 14.50 um, from _59456_ at (81.62, 72.50) to spare_27 at (84.64, 83.97), limit 15.0 um
    check_floorplan: 0 failed

    SCAN SHIFT PASS
    build/eco/synth/pacc_slice.v: RESULT checks 6079 unknown 0 RESET X PASS
    build/eco/flow/7_eco.v: RESULT checks 6079 unknown 0 RESET X PASS
    build/eco/flow/7_eco.def: 1703 SLVT of 42109 standard cells (4.04%), limit 35.00%
    idle standard-cell power 0.745 mW is 6.38% of full load 11.682 mW, limit 15%
    PASS reserved_tracks: 0 of 21746 M7 shapes on a reserved track
    check_floorplan: 0 failed
    clk_core flops behind the gates: 8854 of 8963 (98.8%)
    readback timing func ss: setup +22.8 ps, hold +32.3 ps against sign-off setup +29.1 ps
    readback timing func ff: setup +239.7 ps, hold +10.1 ps against sign-off hold +10.3 ps
    readback eco: 4 of 4 label bits driven through the spare cells used
    readback: 9 passed, 0 failed
    REGIONS = 4: photon_updates_per_kcycle 2000 drain_cycles 1170
    REGIONS = 8: photon_updates_per_kcycle 2000 drain_cycles 1170
    REGIONS = 12: photon_updates_per_kcycle 2000 drain_cycles 1170
    regions-throughput: PASS
    eco-label-test: 3 passed, 0 failed

The trunk report's excerpt is kept in runs/trunk_release_1_1.rst. The read-back compares its
timing with the change's row of runs/signoff.csv, and its check of the label bits was seen to
fail on the base's netlist of the same run, where none of the four spare cells drives a label
register::

    readback eco: label bit 3: u_classifier.out_pixel[27]$_DFF_P_/D is on _17242_, not driven by spare_08_ao21_0/Y (AO21x1_ASAP7_75t_R)
    ...
    readback eco: 4 of 4 label bits do not go through their spare cells

Timing
------

Worst slack in ps from the slack check of the change. The base's figures differ by less than
0.1 ps (func FF setup +248.1, FF hold 10.315 against 10.306 ps).

=======  ======  ======  ======  ======  ======  ======
Mode     Setup                   Hold
-------  ----------------------  ----------------------
\        SS      TT      FF      SS      TT      FF
=======  ======  ======  ======  ======  ======  ======
func     +29.1   +176.0  +248.2  +31.4   +19.6   +10.3
shift    +479.2  +621.2  +697.1  +31.4   +19.6   +10.3
=======  ======  ======  ======  ======  ======  ======

Against release 1.0
-------------------

The record check compared each configuration with its own rows of runs/signoff.csv, which the
two configurations' runs on the same design wrote with ``--record`` just before and commit
fd7f786 holds, and all 21 items lay within their bounds. Against release 1.0 (run record Sign-off from an empty build) these figures moved,
through the spare cells and the new placement around them, and through the bench's new workload
alignment and drain figure:

======================  ============  ============
Figure                  Release 1.0   Release 1.1
======================  ============  ============
placed cells            41,206        42,109
cell area               6,690.6 um2   6,783.7 um2
utilization             52.2%         52.7%
wire length             250,719 um    251,503 um
setup slack             +41.0 ps      +29.1 ps
hold slack              +4.5 ps       +10.3 ps
power                   69.777 mW     67.908 mW
workload start          9,668 ns      10,557 ns
workload end            11,446 ns     12,334 ns
drain cycles            --            1,170
======================  ============  ============

What was not checked
--------------------

The SRAM figures rest on their typical-only views and are estimates. The DRC deck ran on 41 of
the die's 204 windows. Capture mode was neither timed nor simulated. The per-register slack of the label path
through the spare cells was taken from the layout tool's timing (run record Metal-only change of
the saturated label). The sign-off command timed those registers with every other endpoint, so
their slack lies within its worst figures above, but it does not list them. The release 1.0 views
were not rebuilt in this run.
