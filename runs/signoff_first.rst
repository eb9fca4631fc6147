First whole sign-off
====================

The layout of the frozen outline (run outline_freeze) was signed off by ``make signoff``, which
builds the GDS, runs every sign-off check and then the project's checks, the final floorplan
check and the trunk report. The sign-off run was given four cores.

The first run failed one check, ``record``, because runs/signoff.csv did not yet exist. Every
other check passed, and so did all project checks. The run was repeated whole with
``make signoff SIGNOFF_FLAGS="-j 4 --record"``, which wrote the file from its figures, and
that run gave SIGNOFF PASS. Both runs read the same layout and gave the same figures.

============================  ==================  ==================
Run                           First               With ``--record``
============================  ==================  ==================
Verdict                       FAIL                PASS
Checks passed                 28                  28
Checks failed                 record              none
Not applicable                5                   6, record included
Sign-off run                  27 min              24 min
``make signoff`` in all       32 min 49 s         29 min 26 s
============================  ==================  ==================

The first run ended::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pacc_slice: run once with --record, and commit it
    SIGNOFF FAIL pacc_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The run with ``--record`` gave these check lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  crossings    10 of 10 items passed, 95 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 635 s
    PASS  routing      6 of 6 items passed, 732 s
    PASS  placement    4 of 4 items passed, 758 s
    PASS  bench        17 of 17 items passed, 782 s
    PASS  grid         7 of 7 items passed, 790 s
    PASS  power        5 of 5 items passed, 885 s
    PASS  parasitics   3 of 3 items passed, 895 s
    PASS  electrical   13 of 13 items passed, 895 s
    PASS  slack        36 of 36 items passed, 896 s
    PASS  corners      11 of 11 items passed, 896 s
    PASS  rtl          7 of 7 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1101 s
    PASS  macros       11 of 11 items passed, 1113 s
    PASS  exceptions   3 of 3 items passed, 1205 s
    PASS  clocks       22 of 22 items passed, 1205 s
    PASS  constrained  19 of 19 items passed, 1205 s
    PASS  sdc          22 of 22 items passed, 1205 s
    PASS  gatesim      24 of 24 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 1432 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

Worst slack in ps from the slack check, in each mode and corner.

=======  ======  ======  ======  ======  ======  ======
Mode     Setup                   Hold
-------  ----------------------  ----------------------
\        SS      TT      FF      SS      TT      FF
=======  ======  ======  ======  ======  ======  ======
func     +26.4   +188.1  +255.2  +20.7   +11.2   +4.0
shift    +481.6  +622.7  +699.1  +20.7   +11.2   +4.0
=======  ======  ======  ======  ======  ======  ======

The worst setup path in func at SS runs inside the classifier, from
``u_classifier.g_region[1].distance_s[9]`` to ``u_classifier.g_region[1].high_low_s[10]``. The
worst hold path in both modes runs from the port ``scan_in[8]`` to the scan input of
``u_axis.axis_tdata[14]``, the head of the clk_fab chain.

Other figures
-------------

==========================================  =========================================
Figure                                      Value
==========================================  =========================================
Synthesized cells                           36,555 standard cells and 10 macros
Placed standard cells                       41,614, with 3,327 taps
Utilization                                 52.5% of 18,657.6 um\ :sup:`2`
Static IR drop                              1.87% (13.1 mV)
Power on the workload                       69.8 mW, of which the macros 59.6 mW
clk_core insertion and skew at SS           296.7 to 328.6 ps, 31.9 ps
clk_core skew at FF                         22.7 ps
Wire length                                 248,266 um
==========================================  =========================================

The project checks passed after both runs: scan shift on all ten chains, reset from unknown on
the RTL, the synthesized and the final netlist, SLVT at 4.34% of 41,614 cells, idle power at
6.14% of full load (0.730 of 11.893 mW), the final floorplan check with 0 failed, and the trunk
report at both corners.

Unchecked
---------

The DRC deck ran on 41 of the die's 204 windows, and 30,644 markers in 13 rules that stock
blocks also break were not judged. The SRAMs have no layout and only a typical timing view,
so paths through them and their power are estimates. The equivalence and RTL checks compare
with scan_en at 0, and 93 of the RTL check's 31,045 compare points rest on 20,000 random cycles
instead of a proof (297 in the first run). The shift mode was not searched for crossings.

Between the two runs the script of the fill stage changed in a way that touches only the
hand-off abstract, so the project checks inside the first ``make signoff`` ran the fill stage
again. Its slacks came out unchanged, and the GDS was merged again at the start of the second
run.
