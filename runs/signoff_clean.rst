Sign-off from an empty build
============================

The project was cloned afresh at commit c242676, ``build/`` was linked to a new empty folder
under ``/var/cache``, and ``make signoff`` was run once with the default thread count of four,
without ``--record``. The commit holds the RTL change of design review R22, the gate checker and
the reset_window cases of the testbench. The run rebuilt every stage from the RTL to the filled
GDS, ran the whole sign-off command, and then the project's checks, the final floorplan check,
the trunk report, the risk report and the read-back of the hand-off views. It ended with exit 0
after 1,896 s, and the command printed SIGNOFF PASS. Every step after it passed too.

Wall time
---------

Times are taken from the modification times of each stage's last log in the build folder.

=============================================  ==========  =========
Stage                                          Ended at    Took
=============================================  ==========  =========
synthesis                                      7 s         7 s
floorplan, power grid and scan flops           12 s        5 s
placement, scan stitching, reports             28 s        16 s
clock trunk, gates and trees, reports          54 s        26 s
global route with repair                       65 s        11 s
detailed route                                 91 s        26 s
ECO check, fill and final reports              111 s       20 s
GDS merge                                      149 s       38 s
sign-off command                               1,443 s     1,294 s
scan shift, reset from unknown, SLVT, power    1,542 s     99 s
final floorplan check                          1,590 s     48 s
trunk report                                   1,672 s     82 s
risk report                                    1,767 s     95 s
views at SS, TT and FF, read back              1,896 s     129 s
=============================================  ==========  =========

Each target after the sign-off command runs the ECO stage's check again, because its unchanged
copy of the routed database keeps an older time stamp than the routed database. The check found
nothing to mend each time (setup +34.6 ps, hold +6.0 ps at the routed stage), and the database
stayed as it was.

Check lines
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  crossings    10 of 10 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 126 s
    N/A   antenna      the kit has no antenna rules
    PASS  parasitics   3 of 3 items passed, 366 s
    PASS  electrical   13 of 13 items passed, 366 s
    PASS  slack        36 of 36 items passed, 366 s
    PASS  corners      11 of 11 items passed, 366 s
    PASS  placement    4 of 4 items passed, 576 s
    PASS  grid         7 of 7 items passed, 643 s
    PASS  clocks       22 of 22 items passed, 689 s
    PASS  exceptions   3 of 3 items passed, 690 s
    PASS  constrained  19 of 19 items passed, 690 s
    PASS  sdc          22 of 22 items passed, 690 s
    PASS  rtl          7 of 7 items passed, 807 s
    PASS  routing      6 of 6 items passed, 891 s
    PASS  bench        17 of 17 items passed, 928 s
    PASS  coverage     3 of 3 items passed, 971 s
    PASS  macros       11 of 11 items passed, 991 s
    PASS  power        5 of 5 items passed, 1000 s
    PASS  ir           2 of 2 items passed, 1115 s
    PASS  gatesim      24 of 24 items passed, 1141 s
    PASS  drc          3 of 3 items passed, 1182 s
    PASS  mutants      2 of 2 items passed, 1292 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pacc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's steps in the same ``make signoff`` printed::

    SCAN SHIFT PASS
    rtl: RESULT checks 6079 unknown 0 RESET X PASS
    build/synth/pacc_slice.v: RESULT checks 6079 unknown 0 RESET X PASS
    build/flow/6_final.v: RESULT checks 6079 unknown 0 RESET X PASS
    build/flow/6_final.def: 1902 SLVT of 41206 standard cells (4.62%), limit 35.00%
    idle standard-cell power 0.737 mW is 6.29% of full load 11.721 mW, limit 15%
    PASS reserved_tracks: 0 of 22160 M7 shapes on a reserved track
    check_floorplan: 0 failed
    clk_core flops behind the gates: 8854 of 8963 (98.8%)
    readback: 8 passed, 0 failed

Timing
------

Worst slack in ps from the slack check.

=======  ======  ======  ======  ======  ======  ======
Mode     Setup                   Hold
-------  ----------------------  ----------------------
\        SS      TT      FF      SS      TT      FF
=======  ======  ======  ======  ======  ======  ======
func     +41.0   +189.1  +261.3  +20.4   +11.5   +4.5
shift    +468.8  +612.4  +690.3  +20.4   +11.5   +4.5
=======  ======  ======  ======  ======  ======  ======

Against the record
------------------

The record check compared the run with runs/signoff.csv, which the first sign-off wrote, and all
20 items lay within their bounds. These figures moved:

======================  ============  ============
Figure                  Record        This run
======================  ============  ============
synthesized cells       36,555        36,165
cell area               6,754.1 um2   6,690.6 um2
wire length             248,266 um    250,719 um
setup slack             +26.4 ps      +41.0 ps
hold slack              +4.0 ps       +4.5 ps
power                   69.798 mW     69.777 mW
======================  ============  ============

The R22 change to the bridge moved them. Before it, the same ``make signoff`` was run from an
empty build on a fresh clone of commit 639387f, whose RTL and scripts are those of the first
sign-off, and it reproduced every figure of the record exactly (record 20 of 20, the same
values to the last digit). A second empty build at commit 67df289, with the R22 change and the
earlier testbench, gave the figures of this run exactly, power aside, which differs in the sixth
decimal because the bench's activity changed with the testbench. So the flow repeats exactly at
four threads, and no stage depends on an input outside the checkout. The record was renewed
from this run afterwards (runs/signoff.csv).

Other figures
-------------

==========================================  =========================================
Figure                                      Value
==========================================  =========================================
Synthesized cells                           36,165 standard cells and 10 macros
Placed standard cells                       41,206
Utilization                                 52.2% of 18,657.6 um\ :sup:`2`
Die                                         169.344 x 112.320 um, 19,020.7 um\ :sup:`2`
Static IR drop                              1.88% (13.1 mV)
Power on the workload                       69.8 mW, of which the macros 59.6 mW
Idle standard-cell power                    6.29% of full load
SLVT share                                  4.62%
clk_core insertion and skew at SS           289.4 to 316.5 ps, 27.1 ps (trunk report)
clk_core skew at FF                         24.7 ps (trunk report)
Mutants caught                              28 of 30 and 18 of 20
Coverage                                    99.3% of lines, 97.7% of branches
Wire length                                 250,719 um, no router violation
==========================================  =========================================

Unchecked
---------

The DRC deck ran on 41 of the die's 204 windows, and 31,203 markers in 13 rules that stock
blocks also break were not judged. The SRAMs have no layout and only a typical timing view, so
paths through them and their power are estimates. The equivalence and RTL checks compare with
scan_en at 0, and 92 of the RTL check's 31,045 compare points rest on 20,000 random cycles
instead of a proof. The shift mode was not searched for crossings. The gate checker runs only
as an extra bench, which the command does not count at a release.
