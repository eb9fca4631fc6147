Sign-off of release 1.4
=======================

The project was cloned afresh at commit 5782f2c, ``build/`` was linked to a new empty folder under
``/var/cache``, and ``make signoff`` was run once at four threads for the layout steps and four
for each sign-off run, with ``--record`` for the square's configuration alone
(``SIGNOFF_FLAGS="-j 4" SIGNOFF_FLAGS_pacc_slice_square=--record``). The commit holds the RTL of
release 1.3, the 1.5:1 layout's settings as released, and the square's own settings, plan and
pin file.

The run built the 1.5:1 layout, the square and release 1.3 (from ``git archive d654aa4``) side by
side, ran the sign-off command under its three configurations side by side, then each layout's
checks, floorplan check, trunk and risk reports, views with their read-back and the equivalence
of its synthesized, placed and routed netlists, the base comparison and the bench tests outside
the command. It ended with exit 0 after 3,969 s. The command printed SIGNOFF PASS for all three
configurations. The two base configurations compared their figures with runs/signoff.csv (21 of
21 each). The square's wrote its 19 figures there and did not compare them.

Wall time
---------

Times come from the modification times of each step's last file in the build folder.

=================================================  ==========  =========
Step                                               Ended at    Took
=================================================  ==========  =========
synthesis of both layouts, side by side            11 s        11 s
release 1.3 built to its final DEF                 262 s       262 s
square to its GDS                                  330 s       330 s
1.5:1 layout to its GDS                            371 s       371 s
sign-off, three configurations side by side        2,381 s     2,010 s
1.5:1 layout's checks, reports, views, read-back   3,265 s     884 s
and equivalence
square's checks, reports, views, read-back and     3,955 s     690 s
equivalence
base comparison and bench tests                    3,969 s     14 s
=================================================  ==========  =========

The base comparison reused the release 1.3 build of the first step.

Check lines, square
-------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  structure    6 of 6 items passed, 84 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 269 s
    PASS  crossings    10 of 10 items passed, 330 s
    PASS  grid         7 of 7 items passed, 598 s
    PASS  rtl          7 of 7 items passed, 1112 s
    PASS  parasitics   3 of 3 items passed, 1129 s
    PASS  electrical   13 of 13 items passed, 1130 s
    PASS  slack        36 of 36 items passed, 1132 s
    PASS  corners      11 of 11 items passed, 1132 s
    PASS  routing      6 of 6 items passed, 1387 s
    PASS  exceptions   3 of 3 items passed, 1406 s
    PASS  constrained  19 of 19 items passed, 1407 s
    PASS  clocks       22 of 22 items passed, 1407 s
    PASS  sdc          22 of 22 items passed, 1407 s
    PASS  bench        17 of 17 items passed, 1414 s
    PASS  power        5 of 5 items passed, 1416 s
    PASS  coverage     3 of 3 items passed, 1424 s
    PASS  macros       11 of 11 items passed, 1561 s
    PASS  ir           2 of 2 items passed, 1563 s
    PASS  gatesim      24 of 24 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 1829 s
            note: the deck ran on 40 of the die's 196 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1977 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacc_slice_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Check lines, 1.5:1 layout
-------------------------

Both configurations passed every check that the square did, and their record checks as well::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pacc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pacc_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project steps
-------------

::

    base-compare: 6_final.def equal to release 1.3 (d654aa4)
    base-compare: 6_final.v equal to release 1.3 (d654aa4)
    build/square/flow/6_final.def: 1669 SLVT of 43927 standard cells (3.80%), limit 35.00%, ...
    idle standard-cell power 0.766 mW is 6.57% of full load 11.670 mW, limit 15%
    check_floorplan: 0 failed
    readback: 8 passed, 0 failed
    build/flow/6_final.def: 2002 SLVT of 43965 standard cells (4.55%), limit 35.00%, ...
    idle standard-cell power 0.765 mW is 6.54% of full load 11.695 mW, limit 15%
    idle standard-cell power 0.809 mW is 6.25% of full load 12.953 mW, limit 15%
    check_floorplan: 0 failed
    readback: 10 passed, 0 failed
    FIGURE port_to_bank_latency_max 9

Scan shift and the reset simulations passed on both layouts, and every equivalence run gave
EQUIVALENT (tools/logs/equivalence.txt). regions-throughput, drain-fast, credit-margin (margin 3
cycles at 0.8888, 0.8 and 0.752 ns), slow-core, latency-figure, bank-saturation and region-edges
passed.

The square beside the base
--------------------------

Both at clk_core 888.8 ps, from this run. Slacks are the sign-off command's, the clock figures the
trunk report's, hold buffers and the longest nets from ``scripts/layout_figures.py`` on each
final DEF.

==========================================  ========================  ========================
figure                                      square                    1.5:1 base
==========================================  ========================  ========================
die                                         138.240 x 138.240 um      169.344 x 112.320 um
utilization (floorplan check)               53.8%                     54.3%
synthesized cells                           37,617                    37,685
placed standard cells                       43,927                    43,965
standard-cell area                          7,047.8 um2               7,083.2 um2
hold buffers                                1,593, 132.3 um2          1,991, 160.2 um2
SLVT share                                  3.80%                     4.55%
routed wire                                 249,875 um                260,992 um
setup SS / TT / FF                          +27.9 / +186.4 / +260.5   +110.0 / +218.7 / +275.1
hold SS / TT / FF                           +31.9 / +18.6 / +8.9      +32.6 / +21.0 / +12.7
clk_core insertion at SS                    291.4 to 315.0 ps         291.0 to 323.2 ps
clk_core skew, SS and FF                    23.6 and 18.7 ps          32.2 and 27.1 ps
idle, share of full load                    6.57% (0.766, 11.670 mW)  6.54% (0.765, 11.695 mW)
IR drop, VDD                                2.15%                     1.81%
longest clock net                           210.7 um                  171.7 um
longest data net                            145.1 um                  144.7 um
==========================================  ========================  ========================

Causes of the differences:

- Setup. The base is synthesized and laid out against 800 ps and keeps the margin that the faster
  grade bought at 888.8 ps. The square is built against 888.8 ps, so synthesis and repair stop
  near zero (+27.9 ps). Its worst classes are listed in runs/square_release_1_4.rst.
- Cells, area and SLVT. Synthesis at 888.8 ps saves 68 cells, and repair after placement and the
  tree has less to mend, so the square carries 38 fewer placed cells, 35.4 um2 less area and 333
  fewer SLVT cells.
- Hold buffers. 386 of the base's 398 extra hold buffers are those of its 9 ps floor in the routed
  fix-up (run record Hold margin of the routed fix-up). The square's fix-up had nothing to mend.
  Its hold at FF, +8.9 ps, is therefore lower than the base's +12.7 ps.
- Utilization follows the cell area on a core 0.4% larger.
- Wire. The square's die is 31.1 um narrower, and its engines lie closer to their macro pins
  (the centre of each engine at most 22.3 um from its pins, against 45.9 um on the base's
  placement by scripts/plan_figures.tcl). It needs 4.3% less wire.
- Clock. Both trunks follow the same rule, and the square's skew is lower at both corners. The
  reports give no single cause for it. The longest clock net is the banks region's upper branch,
  which on the square runs to the pairs in the corners (210.7 um against 171.7 um).
- IR drop. On both layouts the worst VDD drop lies at a bank flush with the east edge, which has
  no VDD strap over it (u_bank7 on the base, u_bank5 on the square). The square's VDD pin has 12
  M9 straps against the base's 15, for the same macro power.
- Idle power is within 0.03 points, since the gated and ungated flops and the trunk are the same.
