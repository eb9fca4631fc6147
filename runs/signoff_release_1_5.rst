Sign-off of release 1.5
=======================

The project was cloned afresh at commit b5eed97, ``build/`` was linked to a new empty folder under
``/var/cache``, and ``make signoff`` was run once at four threads for the layout steps and five
for each sign-off run, with ``--record`` for all three configurations
(``SIGNOFF_FLAGS="--record -j 5"``), since both layouts move in this release. The commit holds the
RTL with the 76 local and port gates, both layouts' flows with the local trees, and the checks
of the gates.

The run built both layouts side by side, ran the sign-off command under its three
configurations side by side, then each layout's checks, floorplan check, trunk and risk reports,
views with their read-back, the equivalence of its synthesized, placed and routed netlists, the
census on its netlists, the abstract against release 1.4's, the M9 strap check and the trunk
report on a faulty copy, and last the bench tests outside the command. It ended after 3,627 s
with exit 2, since the base's trunk report on a faulty copy could not start: the Makefile read
trunk.mk before the back end's settings, so the target's prerequisite came out as ``/.def``.
Commit 9d034d4 moves that include and changes nothing else. The clone was brought to 9d034d4
during the base's layout checks, so the square's layout checks and the bench tests ran at
9d034d4, and ``make trunk-report-fault`` was run again on the base's build there, where it passed
(below). Every other step passed. The command
printed SIGNOFF PASS for all three configurations, each with 28 checks passed; the record checks
are not applicable, since ``--record`` renewed all three configurations' rows of
runs/signoff.csv. Both layouts came out byte-identical to those built in the working checkout at
the same commit.

A second fresh clone, of e46fc76 (9d034d4 with this release's records), ran ``make signoff``
from an empty build with ``SIGNOFF_FLAGS="--record -j 4"``. It ended with exit 0 after 4,238 s:
SIGNOFF PASS under all three configurations with 28 checks each, and every layout check and bench
test passing, the base's trunk report on a faulty copy included. Both final DEFs were
byte-identical to the first run's, and the rows that its record wrote to runs/signoff.csv equal
those of the first run. CI and that run shared the machine for half of it.

Wall time
---------

Times come from the modification times of each step's last file in the build folder.

=================================================  ==========  =========
Step                                               Ended at    Took
=================================================  ==========  =========
synthesis of both layouts, side by side            8 s         8 s
square to its GDS                                  237 s       229 s
1.5:1 layout to its GDS                            256 s       248 s
sign-off, three configurations side by side        2,037 s     1,781 s
1.5:1 layout's checks, reports, views, read-back,  2,850 s     813 s
equivalence, census and view checks
square's checks, reports, views, read-back,        3,573 s     723 s
equivalence, census and view checks
bench tests outside the command                    3,627 s     54 s
=================================================  ==========  =========

Check lines
-----------

The same 28 checks passed under each configuration. Those of the 1.25 GHz configuration::

   signoff 1.6d: pacc_slice_1250 (block, asap7); logs in build/signoff/pacc_slice_1250
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 267 s
   PASS  crossings    10 of 10 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 600 s
   PASS  grid         7 of 7 items passed, 640 s
   PASS  placement    4 of 4 items passed, 645 s
   PASS  rtl          7 of 7 items passed, 716 s
   PASS  parasitics   3 of 3 items passed, 1042 s
   PASS  electrical   13 of 13 items passed, 1042 s
   PASS  corners      11 of 11 items passed, 1044 s
   PASS  slack        36 of 36 items passed, 1045 s
   PASS  coverage     3 of 3 items passed, 1047 s
   PASS  routing      6 of 6 items passed, 1188 s
   PASS  exceptions   3 of 3 items passed, 1291 s
   PASS  constrained  19 of 19 items passed, 1291 s
   PASS  clocks       22 of 22 items passed, 1291 s
   PASS  sdc          22 of 22 items passed, 1291 s
   PASS  bench        17 of 17 items passed, 1377 s
   PASS  power        5 of 5 items passed, 1524 s
   PASS  macros       11 of 11 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  gatesim      24 of 24 items passed, 1643 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  mutants      2 of 2 items passed, 1764 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_photon_updates_per_kcycle=2000 bench_workload_start_ns=11896 bench_workload_end_ns=13496 bench_drain_cycles=1036 bench_idle_start_ns=8732 bench_idle_end_ns=12732 synth_cells=36989 die_area_um2=19021 core_area_um2=18658 cell_area_um2=7054.3 wire_length_um=2.5874e+05 power_mw=46.327 period_ns=0.8 setup_slack_ns=0.037535 hold_slack_ns=0.009633 timed_endpoints=42884 exceptions=12 excepted_endpoints=3216 max_delays_ns=1.6888
   SIGNOFF PASS pacc_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 41 of the base's 204 windows and 40 of the square's 196. The mutant draw
caught 28 of 30 and 19 of 20 under each configuration (93.3% and 95.0% by the design's own bench
alone) with survivors 15 and 28 of the whole-design draw and 101 of the control draw, which the
project's own tests cover (run record Mutants, section Release 1.5). Coverage is 99.6% of lines
and 98.1% of branches.

Project steps
-------------

::

   build/flow/6_final.def: 2901 SLVT of 43441 standard cells (6.68%), limit 35.00%, ...
   idle standard-cell power 0.773 mW is 11.63% of full load 6.642 mW, limit 15%
   idle standard-cell power 0.816 mW is 11.12% of full load 7.338 mW, limit 15%
   check_floorplan: 0 failed
   readback: 10 passed, 0 failed
   lef compare: PASS: 1543 rows of build/flow/6_final.lef equal tests/views/lef_release_1_4_pacc_slice.tsv
   check straps: 10 macros, 6 flush with a core edge, 0 of them without a VDD and a VSS strap on M9
   build/square/flow/6_final.def: 1423 SLVT of 43718 standard cells (3.25%), limit 35.00%, ...
   idle standard-cell power 0.761 mW is 11.47% of full load 6.631 mW, limit 15%
   check_floorplan: 0 failed
   readback: 8 passed, 0 failed
   lef compare: PASS: 1381 rows of build/square/flow/6_final.lef equal tests/views/lef_release_1_4_pacc_slice_square.tsv
   check straps: 10 macros, 10 flush with a core edge, 0 of them without a VDD and a VSS strap on M9
   FIGURE port_to_bank_latency_max 9
   CENSUS CASES PASS (6 cases)
   GATE MUTANTS PASS (2 mutants)
   GATE ACTIVITY PASS (workload, idle, conflicts; bound 0.02)
   GATE ACTIVITY CASES PASS (2 cases)

Scan shift, the four-state reset check (RTL, synthesized and final netlists) and the gate-level
runs passed on both layouts. Every equivalence run of the synthesized, placed and routed netlists
gave EQUIVALENT. The census on the netlists passed all twelve bench runs on the synthesized and
final netlists of both layouts, with 12 local gates in the input region and 64 in the banks
region. Both trunk reports passed at SS and FF, and both risk reports passed. The trunk report on
each layout's faulty copy named all four gates moved onto the wrong clock (the base's on the rerun
at 9d034d4)::

   gate u_bank1.u_ram.u_port_write is clocked through local gate u_bank1.u_local_behind1
   gate u_bank3.u_local_result is clocked from the ungated clk_core at clk_core_free (ungated tap), not from u_gate_banks
   gate u_bank4.u_local_behind2 is clocked from clk_ring, not from u_gate_banks
   gate u_bank6.u_local_input is clocked from u_gate_input, not from u_gate_banks

regions-throughput, drain-fast, credit-margin, slow-core, latency-figure, bank-saturation,
region-edges, bridge-handshake, drain-pairs and the survivor runs passed, and the three proofs of
make mutant-proofs ended PASS.

Release 1.4 beside release 1.5
------------------------------

Slacks are the sign-off command's (mode func, in ps), power the project's power check at the
typical corner in the workload and idle windows (mW), the clock figures the trunk report's, hold
buffers from ``scripts/layout_figures.py``. Release 1.4's figures are those of its release run
(run records Sign-off of release 1.4 and Power of release 1.4 at full load).

==================================  ========================  ========================  ========================
figure                              1.5:1, 1.125 GHz          1.5:1, 1.25 GHz           square, 1.125 GHz
==================================  ========================  ========================  ========================
registers, full load                6.542 -> 2.975            7.246 -> 3.282            6.557 -> 2.960
logic, full load                    2.160 -> 1.665            2.397 -> 1.846            2.182 -> 1.719
clock network, full load            2.992 -> 2.002            3.311 -> 2.210            2.931 -> 1.952
standard cells, full load           11.695 -> 6.642           12.953 -> 7.338           11.670 -> 6.631
of which leakage                    0.042 -> 0.055            0.042 -> 0.055            0.034 -> 0.035
target (0.60 of release 1.4)        7.01                      7.77                      7.00
breakdown's estimate                6.594                     7.287                     6.645
idle, and its share of full load    0.765, 6.54% ->           0.809, 6.25% ->           0.766, 6.57% ->
                                    0.773, 11.63%             0.816, 11.12%             0.761, 11.47%
macros, from their Liberty views    55.911 -> 19.018          61.972 -> 20.985          55.882 -> 18.993
sign-off power_mw                   67.322 -> 43.554          69.340 -> 46.327          67.240 -> 43.433
clock gates                         4 -> 80                   4 -> 80                   4 -> 80
flops behind local gates            0 -> 3,472                0 -> 3,472                0 -> 3,472
synthesized cells                   37,685 -> 36,989          37,685 -> 36,989          37,617 -> 36,966
placed standard cells               43,965 -> 43,441          43,965 -> 43,441          43,927 -> 43,718
standard-cell area (um2)            7,083.2 -> 7,054.3        7,083.2 -> 7,054.3        7,047.8 -> 7,039.5
hold buffers                        1,991 -> 2,239            1,991 -> 2,239            1,593 -> 2,103
setup SS / TT / FF                  +110.0 / +218.7 / +275.1  +23.9 / +132.6 / +189.0   +27.9 / +186.4 / +260.5
                                    -> +123.6 / +230.0 /      -> +37.5 / +143.9 /       -> +23.8 / +164.5 /
                                    +285.1                    +199.0                    +235.9
hold SS / TT / FF                   +32.6 / +21.0 / +12.7     +32.6 / +21.0 / +12.7     +31.9 / +18.6 / +8.9
                                    -> +34.0 / +20.0 / +9.6   -> +34.0 / +20.0 / +9.6   -> +33.8 / +20.8 / +10.5
clk_core insertion at SS            291.0-323.2 ->            291.0-323.2 ->            291.4-315.0 ->
                                    283.3-335.1               283.3-335.1               277.6-340.0
clk_core skew, SS and FF            32.2, 27.1 -> 51.8, 32.4  32.2, 27.1 -> 51.8, 32.4  23.6, 18.7 -> 62.4, 38.8
input region at SS                  298.5-310.7 ->            298.5-310.7 ->            -- -> 305.5-326.8
                                    309.5-329.4               309.5-329.4
banks region at SS                  291.0-321.6 ->            291.0-321.6 ->            -- -> 277.6-340.0
                                    283.3-335.1               283.3-335.1
behind local gates at SS            284.2-335.1               284.2-335.1               277.6-340.0
behind port gates at SS             283.3-301.5               283.3-301.5               293.7-307.2
largest loop offset, SS and FF      6.1, 5.8                  6.1, 5.8                  7.2, 6.4
IR drop, VDD                        1.81% -> 0.89%            1.87% -> 0.96%            2.15% -> 0.80%
==================================  ========================  ========================  ========================

Powers are in mW, times in ps. Release 1.4's records give no region table for the square. The
base's clock figures come from its trunk report at 800 ps, which both grades share. The setup of
the bank accumulate loop at 800 ps is +50.2 ps at SS (``make endpoint-classes CLASS_SLACK_MAX=80``,
u_bank1.select_behind1 to u_bank1.result_word[35]), against +27.6 ps in release 1.3.

Causes of the other differences:

- Setup on the base rose by 13.6 ps at both periods. At 800 ps its worst class is the
  configuration registers into the classifier's match (+34.8 ps by make endpoint-classes), and the
  reports give no single cause for the rise. The square, built against 888.8 ps, lost 4.1 ps at
  SS, where its repair stops near zero.
- Hold buffers rose by 248 on the base, although its 9 ps floor is gone, and by 510 on the square:
  the banks region's registers arrive up to 51.8 and 62.4 ps apart at SS, against 30.6 ps in
  release 1.4, and the short paths between early and late registers take hold buffers. Hold at FF
  stays above +9 ps.
- Cells and area fell with the hold multiplexers (696 and 651 fewer synthesized cells), and the
  clock tree and hold buffers took some of it back.
- Insertion and skew grew because a local gate and its buffer take two stages of the regional
  tree, and the pads that balance the loop gates and lift the ungated leaves add to the latest
  branches. Every sink stays within 350 ps at SS and every sink behind a local or port gate within
  340 ps; the square's latest register behind a local gate is at 340.0 ps.
- IR drop fell by half with a VDD and a VSS strap over every edge macro (N1).


Power against the estimate
--------------------------

The breakdown of release 1.4 estimated 6.594, 7.287 and 6.645 mW at full load for the candidate
groups on the release 1.4 tree. The built figures are 6.642, 7.338 and 6.631 mW, within 0.05 mW
of it and under the targets of 7.01, 7.77 and 7.00 mW. By group, at 1.125 GHz on the base:

======================  ===========  ===========  ===========
mW, 1.125 GHz, 1.5:1    release 1.4  release 1.5  change
======================  ===========  ===========  ===========
registers               6.542        2.975        -3.567
clock network           2.992        2.002        -0.990
logic                   2.160        1.665        -0.495
standard cells          11.695       6.642        -5.053
======================  ===========  ===========  ===========

The estimate took 5.100 mW off release 1.4: 4.957 mW for the local gates, their flops' clock
pins and their share of the leaf drivers, and 0.143 mW for the port gates. The built layout saves
5.053 mW.

- Registers fell by 3.57 mW, the clock pins of the 3,472 flops behind the local gates that now
  take an edge in about one cycle in four.
- The clock network fell by 0.99 mW, less than the estimate's leaf share, because the tree now has
  76 gates, the SLVT buffers behind the local gates and the input and banks trees, and the pads of
  the loop gates and of the ungated leaves, all of which toggle whenever their region's gate is
  open.
- Logic fell by 0.50 mW, which the estimate did not count: the hold multiplexers of the gated
  registers are gone, and registers that no longer load at every edge no longer toggle the logic
  they drive.
- Leakage rose by 0.013 mW, with the SLVT clock buffers and 248 more hold buffers.

The two deviations nearly cancel. The square and the 1.25 GHz grade follow the same pattern.
Idle rose from 0.765 to 0.773 mW on the base at 1.125 GHz, so its share rose from 6.54% to 11.63%,
since full load fell; the limit is 15%.

The macros' figure from their Liberty views fell from 55.911 to 19.018 mW on the base at
1.125 GHz, because the views charge each clock edge and the port gates pass an edge only when a
port is used. It remains an estimate, and the requirements' IR analysis keeps its fixed 3 mW a bank
and 2 mW a table.

The sign-off command's power figure, power_mw, averages over the whole workload run (18,650.6 ns
at 888.8 ps, 19,311.2 ns at 800 ps) and adds the requirements' fixed macro powers to each macro
instance. It fell from 67.322, 69.340 and 67.240 mW to 43.554, 46.327 and 43.433 mW.

Clock trees
-----------

The trunk report's excerpts are in runs/trunk_release_1_5.rst. In ps:

==========================================  ====================  ====================
figure (limit)                              1.5:1, at 800 ps      square, at 888.8 ps
==========================================  ====================  ====================
every sink at SS (350)                      283.3 to 335.1        277.6 to 340.0
sinks behind local gates at SS (340)        284.2 to 335.1        277.6 to 340.0
sinks behind port gates at SS (340)         283.3 to 301.5        293.7 to 307.2
clk_core skew at SS and FF (80)             51.8, 32.4            62.4, 38.8
clk_fab and clk_ring skew at SS             3.6, 6.9              1.8, 3.8
flops behind a gate (90%)                   98.8%                 98.8%
largest loop offset at SS and FF (10)       6.1, 5.8              7.2, 6.4
least enable setup, SS (0)                  75.8 (a read port)    120.2 (a read port)
least enable hold, FF (0)                   63.3 (banks local)    65.7 (banks local)
gates traced to their own regional gate     76 of 76              76 of 76
==========================================  ====================  ====================

The base's enables are timed at 800 ps; at 888.8 ps their setup grows by the period and their
hold is the same. The square's latest register behind a local gate, in bank 3's read-data stage,
meets the 340 ps budget with nothing to spare. The port gates' enables, which include the read
enable's 7-bit compare, are the tightest setups, as planned.


Metal change on both layouts
----------------------------

After the run, ``make metal-change-trial`` ran on each release layout in the same clone and build
(at 9d034d4), once for pacc_slice and once with ``LAYOUT=pacc_slice_square``. The edit puts two
spare inverters of the nearest cluster in series ahead of the register input with the least hold
slack at FF that has at least 150 ps of setup at SS, a metal-only change that keeps the function:

==============================  ====================================  ====================================
step                            1.5:1 layout                          square
==============================  ====================================  ====================================
register                        u_bank6.accumulate_cosine[12], hold   u_bank4.accumulate_cosine[0], hold
                                10.8 ps at FF                         11.9 ps at FF
spares                          spare_42, 9.75 um away                spare_33, 1.00 um away
edit and route                  4 nets, 2 spare cells, every other    the same
                                net held
splice                          0 wiring faults, 0 routing            the same
                                violations
GDS read-back                   die, 2 tables, 8 banks                the same
project checks                  scan, reset, SLVT, power, floorplan,  the same
                                trunk and risk reports pass
sign-off, own configuration     lock, frozen (19 of 19), equiv,       the same
                                slack (36 of 36), routing pass
==============================  ====================================  ====================================

The configurations signoff/pacc_slice_eco.toml and signoff/pacc_slice_square_eco.toml freeze the
logic, layers, ports, pins, outline and clock tree against each layout's own routed database and
hold V4 to M9. The command's verdict is PARTIAL, since only those five checks were asked for. A
single-inverter variant of the edit, which changes the function, failed the frozen check's logic
item when the stage was developed. The spares' largest reach stays 14.50 um on the base and 14.45
um on the square, against a limit of 15 um.

Not run or limited
------------------

- The slice was timed at clk_core periods of 888.8 and 800 ps (the base) and 888.8 ps (the
  square). Capture mode is neither timed nor simulated, and idle power was measured at the
  typical corner only.
- The macros' power rests on their typical-only Liberty views and the requirements' fixed powers,
  so power_mw and the IR drop are estimates; the macros' Liberty figure charges every edge that
  reaches a pin, and the port gates lower it.
- The gate activity run checks the RTL alone. Its idle window is empty by construction, since the
  regional gates are closed then, and a port gate's rule is its own enable pin.
- The census attributes a gate by its unit; the trunk report's trace covers the routed netlists
  only.
- The DRC deck runs on 41 of the base's 204 windows and 40 of the square's 196.
- Survivor 101 is killed at the drain unit; at the slice's ports it rests on an argument and on a
  watcher that found no split pair in 114,255 pairs of fifteen bench runs, not on a proof.
- The square's latest register behind a local gate is at 340.0 ps, the budget itself.
- The metal-change trial keeps the function and fixes no violation; no trial used a spare at the
  14.5 um worst case. The stage builds no timing views for a change.
- In the first run the base's trunk report on a faulty copy was run again at 9d034d4 after the
  Makefile fix; the second run, at e46fc76, ran every step in its own order.
