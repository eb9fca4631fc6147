==============================
pacc_slice integration notes
==============================

pacc_slice is one slice of the SPAD FLIM camera processor, and the chip places 16 of them, each
serving a 32x32 tile of the 128x128 array. The slice is a flat hard block in ASAP7 with ten SRAM
macros, three asynchronous clocks, three reset pins, ten scan chains and one node of the 8-bit
register ring that runs through all 16 slices. The delivered slice has REGIONS = 12. Its ports
and protocols are given in the pacc_slice interface manual and its internal design in the
pacc_slice specification. These notes give what the chip needs to place, connect, time, test and
start the slice.

This is release 1.8 of the slice. It mends how the frame sequencer follows CONTROL.lane_enable
and lays out both layouts again from the mended RTL, with the ports, pins, supplies, outlines and
grades of release 1.7 (section Release 1.8: lane_enable in every sequencer state). Both layouts
serve 1.125 GHz (888.8 ps) and 1.25 GHz (800 ps). The views and figures come from one ``make
signoff`` from an empty build folder at commit 99efc24, which gave SIGNOFF PASS under all four
sign-off configurations (run record Sign-off of release 1.8). Figures below name the run or
report that they come from.

Hand-off views
==============

Every view is built by make from the checkout into ``build/flow/``. ``make gds views`` runs
synthesis, floorplan, placement with the spare cells and scan stitching, the clock trunk and trees,
routing, the routed fix-up and fill, and then writes the views. ``make signoff`` builds them and
reads each back with a tool other than the one that wrote it (run record Sign-off of release 1.3).
The released square's views have the same names under ``build/square_1250/flow/``
(``make gds views LAYOUT=pacc_slice_square_1250``), and ``build/square/flow/`` keeps the square
built against 888.8 ps (layout pacc_slice_square). The views of release 1.2 are those of
``make gds views`` at commit b976d98. The views of release 1.1 are those of ``make eco-gds eco-views`` at commit
fd7f786, under ``build/eco/flow/`` with the prefix 7_eco, and those of release 1.0 are those of
``make gds views`` at commit c242676.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 14 34

   * - view
     - file under build/flow/
     - target
     - corner or mode
     - content
   * - layout
     - ``6_final.gds``
     - gds
     - every corner
     - standard cells merged from the kit, the SRAMs as empty cells
   * - abstract
     - ``6_final.lef``
     - views
     - every corner
     - outline, pins and obstructions, with every reserved M7 track left open
   * - timing model
     - ``6_final_ss.lib``
     - views
     - SS, func
     - library pacc_slice_ss
   * - timing model
     - ``6_final_tt.lib``
     - views
     - TT, func
     - library pacc_slice_tt
   * - timing model
     - ``6_final_ff.lib``
     - views
     - FF, func
     - library pacc_slice_ff
   * - netlist
     - ``6_final.v``
     - finish
     - every corner
     - flat, scan stitched, with tap and filler cells
   * - parasitics
     - ``6_final.spef``
     - finish
     - SS, TT and FF
     - extracted once from the routed layout
   * - constraints
     - ``6_final_func_1250.sdc``
     - views
     - func, 1.25 GHz
     - written after the tree, with propagated clocks
   * - constraints
     - ``6_final_func.sdc``
     - views
     - func, 1.125 GHz
     - written after the tree, with propagated clocks
   * - constraints
     - ``6_final_shift.sdc``
     - views
     - shift
     - written after the tree, with propagated clocks
   * - placement
     - ``6_final.def``
     - finish
     - every corner
     - routed and filled design, spare cells included
   * - scan chains
     - ``6_final_scan_chains.tsv``
     - views
     - shift
     - each chain's clock, length, inverting stages and flops in shift order, written from the
       final netlist and checked against its scan inputs
   * - clock report
     - ``reports/trunk_6_final.rpt``
     - trunk-report
     - SS and FF, func at 800 ps
     - insertion delay and skew per region and per gate, with the idle power figure of each grade

The three corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and each
model is written in a session of its own. The SRAMs have one typical timing view, which stands
in at every corner with a 10% derate.

One SPEF serves all three corners. The kit's extraction rules (``rcx_patterns.rules``) hold a
single model with no corner or temperature term, so the parasitics are the same at every corner
and the layout is extracted once. The layer resistance and capacitance of the platform's
``setRC.tcl`` serve only the flow's own estimates and never reach the SPEF.

The model is written from the functional constraints of the 1.25 GHz grade. Its arcs do not
depend on the clock period, so it serves both grades. Its arcs are meant to start at the slice's
own pins, so the model stage asks the constraints to leave out the driving cell of the inputs.
The constraints common to both modes leave the driving cell out when that request is set. The constraints of
each mode are written after the tree for the chip's own timing, keep the driving cell and the
load, and refer every port delay to a register clock pin at the mean arrival of its clock.

The SRAM macros (fakeram7_256x32 and fakeregfile_128x64) have no layout in the kit. The GDS
merge keeps each as an empty cell of its own name, so the GDS is complete outside the ten macro
outlines. The chip must merge SRAM layouts into these cells or treat them as black boxes in its
DRC and LVS. The netlist holds the tap and filler cells, which have no timing view.

Outline and pins
================

The die is 169.344 x 112.320 um and the core 167.724 x 111.240 um, with margins of 0.81 um at
the west and east edges and 0.54 um at the north and south. The outline was frozen from the
routed trial of the frozen RTL (run record Outline freeze). The floorplan check gives 54.3%
utilization in release 1.3, against 53.6% in release 1.2.
The die width is a multiple of 1.728 um, which holds whole sites and whole 0.192 um periods of the
reserved M7 tracks, so the tracks keep their phase across abutted slices. From release 1.2 on the
pins stay put. Their name, layer and shape were written once from the routed layout of release
1.2 into the pin file ``flow/pacc_slice/pins_release_1_2.tsv`` (by ``scripts/write_pin_file.py``),
the floorplan places every signal pin from that file, and the floorplan check fails on any pin
that differs from it. The abstracts of releases 1.2 and 1.3 can therefore be swapped at the chip.
Release 1.2 had moved 125 of 156 pins against release 1.1 within their edge ranges. The table
below gives the positions in the file.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 48

   * - edge
     - layer
     - ports
     - position (um)
   * - west
     - M4
     - clk_core
     - y = 56.172, the middle of the core
   * - west
     - M4
     - clk_fab, clk_ring
     - 1.2 below and 1.2 above clk_core
   * - west
     - M4
     - ring_in_valid, ring_in_data[0] to ring_in_data[7]
     - y = 58.092, then 58.572 to 61.932 in steps of 0.48
   * - west
     - M4
     - rst_core_n, rst_fab_n, rst_ring_n, scan_en, scan_in, scan_out
     - y = 50.172 to 60.636, within 6 of the middle
   * - east
     - M4
     - ring_out_valid, ring_out_data[0] to ring_out_data[7]
     - at the heights of the matching ring_in bits
   * - north
     - M5
     - photon0_*
     - x = 81.372 to 84.636, between the tables, west of the middle (84.672)
   * - north
     - M5
     - photon1_*
     - x = 86.652 to 90.684, east of the middle
   * - south
     - M5
     - axis_*
     - x = 64.764 to 100.380, within 20 of the middle
   * - top
     - M9
     - VDD, VSS
     - straps over the whole core height (section Power)

Signal pins are 24 x 84 nm shapes at the die edge. The west and east pins lie in the gap between
the two bank pairs at mid-height, through which the clk_core trunk enters.

ring_out is on the east edge, and each of its bits lies at the height of the same bit of
ring_in on the west edge, so slices placed edge to edge join their ring by abutment.

Routing layers
==============

The slice routes signals on M1 to M7 and uses M8 and M9 for power alone. Every third M7 track
belongs to the chip's column buses, which run over all 16 slices. These tracks lie at
x = 0.016 + 0.192k um from the slice's west edge, and each is covered by a 32 nm routing
blockage over the die height, so no shape of the slice, signal or power, lies on them. The
floorplan check of the final layout found no shape on any of the 882 reserved tracks, a blockage
over each of them, and no signal shape on M8 or M9. The slice's own M7 shapes are signal routes
and the single-column power stacks between M6 and M8 on the free tracks.

Power
=====

The grid is described in the pacc_slice specification, section Power grid. The supply pins are
1.6 um M9 straps over the height of the core. From release 1.5, VSS straps are centred at
x = 2.05 + 9.18k um (k = 0 to 18) and VDD straps 4.59 um east of them, at x = 6.64 + 9.18k um
(k = 0 to 17), so that every macro flush with an edge has a VDD and a VSS strap over it (releases
1.3 and 1.4 had VSS at 2.81 + 10.8k um and VDD at 8.21 + 10.8k um). The slice takes supply on no
other layer, and the chip's grid connects to these straps.

The limit of 3% static IR drop per rail at the typical corner (0.70 V) applies from the slice's
M9 pins. The chip's own drop down to those pins adds to it, so the two levels must share the
drop. The analysis uses 3 mW for each bank macro and 2 mW for each table macro at 1.125 GHz,
and 3.34 mW and 2.23 mW at 1.25 GHz. The slice's own drop on VDD is 1.81% and 1.87% (release
run).

Clocks
======

The chip supplies clk_core (888.8 ps for the 1.125 GHz grade or 800 ps for the 1.25 GHz grade),
clk_fab (1250 ps) and clk_ring (10 ns) in functional operation and all three at 10 ns in shift.
Each layout is timed at both clk_core periods. The drain keeps one pixel a cycle at clk_core
periods from 888.8 ps down to 752 ps in simulation, and the slice also works with clk_core slower
than clk_fab (section Release 1.2). They are asynchronous to each other, and the chip
needs no phase or frequency relation between them, since every crossing inside the slice is
synchronized (specification, section Crossings). The slice was timed with the setup uncertainty
of the specification, section Clocks, and 8 ps of hold uncertainty, and the jitter of the
chip's clocks must fit within these. The clock pins have no port buffer, and each drives the first
buffer of its own tree.

Insertion delay from the clock pin to every flop and SRAM clock pin, from the trunk report of the
release 1.6 run (run record Sign-off of release 1.6), in ps, on the 1.5:1 layout:

==========  ======  ===============  =======  ===============  =======
Clock       Sinks   SS               SS skew  FF               FF skew
==========  ======  ===============  =======  ===============  =======
clk_core    9,387   290.4 to 316.8   26.3     171.0 to 189.1   18.1
clk_fab     100     115.4 to 117.3   2.0      66.6 to 69.7     3.1
clk_ring    845     131.9 to 136.9   5.0      76.6 to 81.3     4.6
==========  ======  ===============  =======  ===============  =======

The trunk report gives the same figures for each region, with the sinks behind the local and port
gates counted in their region:

===========  =====  ======  ===================  ========  ===================  ========
Region       Flops  Macros  SS insertion         SS skew   FF insertion         FF skew
===========  =====  ======  ===================  ========  ===================  ========
input        558    2       296.1 to 309.3       13.2      175.4 to 184.1       8.7
banks        3,240  16      290.4 to 310.3       19.9      171.0 to 189.1       18.1
drain        1,474  0       301.3 to 307.5       6.2       178.3 to 185.9       7.6
classifier   3,988  0       299.9 to 308.6       8.7       173.4 to 182.5       9.1
ungated      109    0       314.0 to 316.8       2.8       184.4 to 186.7       2.3
===========  =====  ======  ===================  ========  ===================  ========

===========  =============  =============  ================  ===============
Gate         Clock at gate  Gate delay     Enable setup      Enable hold
             SS / FF        SS / FF        SS / FF           SS / FF
===========  =============  =============  ================  ===============
input        102.2 / 63.3   23.4 / 12.0    392.2 / 576.9     291.5 / 151.8
banks        102.1 / 63.3   31.2 / 15.8    381.7 / 572.3     302.1 / 156.3
drain        121.7 / 74.5   22.4 / 11.3    393.1 / 580.5     285.5 / 145.7
classifier   122.0 / 74.9   31.1 / 15.2    405.0 / 585.4     275.0 / 141.1
===========  =============  =============  ================  ===============

The local and port gates by region and kind, at SS and FF:

================  =====  =====  ===============  ===============  =====================
Gates             Count  Sinks  SS insertion     FF insertion     Enable setup, hold
                                                                  (least, SS / FF)
================  =====  =====  ===============  ===============  =====================
input, local      12     360    301.1 to 309.3   177.3 to 184.1   93.9 / 400.6, 89.0
banks, local      48     3,112  297.4 to 310.3   175.9 to 189.1   188.8 / 485.1, 86.4
banks, port       16     16     290.4 to 295.9   171.0 to 176.4   64.6 / 400.7, 119.3
================  =====  =====  ===============  ===============  =====================

The enable figures are timed at 800 ps, the tighter grade. The four gates of each bank's
accumulate loop and write-behind chain arrive within 5.8 ps of one another at SS and 6.8 ps at FF,
and each bank SRAM clock pin arrives 7.2 to 11.6 ps at SS before the mean of the registers that
launch the inputs it samples, the one planned offset between clk_core sinks. clk_core reaches
98.8% of its flops (9,260 of 9,369) through the four regional gates, which the chip does not
control. Idle standard-cell power is 11.72% of full load at 1.125 GHz (0.749 of 6.390 mW at the
typical corner) and 11.19% at 1.25 GHz (0.790 of 7.058 mW). The report's own excerpt is kept in
runs/trunk_release_1_6.rst, and those of the earlier releases in runs/trunk_release_1_5.rst,
runs/trunk_release_1_3.rst, runs/trunk_release_1_2.rst, runs/trunk_release_1_1.rst and
runs/trunk_release.rst.
Port delays count from the mean clock arrival at the slice's registers, so the chip balances its
own tree against the slice's insertion delay, not against the clock pin.

Resets
======

rst_core_n, rst_fab_n and rst_ring_n are active low and asynchronous at the pin. Each must stay
low for at least 60 ns with all three clocks running, because every flop is reset synchronously
through its domain's reset synchronizer (specification, section Reset length). At power-up the
three are held low together for at least 60 ns. They may be asserted and released in any order
and may overlap, and each domain then does what its own resets say (interface manual, section
Resets together). The pins need no timing relation to any clock. Inside the slice the wire from
each pin to its synchronizers is bounded at one clk_core period (888.8 or 800 ps) and has no hold
check.

Port timing
===========

The slice was closed with every input driven by BUFx4_ASAP7_75t_R and every output loaded with
10 fF. External delays are those of the specification, section Budgets, with the scan ports
taking the budget of their chain's clock. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 42 12 16 16 14

   * - ports
     - clock
     - func input
     - func output
     - shift
   * - photon*_valid, photon*_pixel, photon*_microtime, photon*_eof, scan_in[7:0]
     - clk_core
     - 400 ps
     -
     - 4 ns
   * - photon*_ready, scan_out[7:0]
     - clk_core
     -
     - 400 ps
     - 4 ns
   * - axis_tready, scan_in[8]
     - clk_fab
     - 500 ps
     -
     - 4 ns
   * - axis_tvalid, axis_tlast, axis_tdata, scan_out[8]
     - clk_fab
     -
     - 500 ps
     - 4 ns
   * - ring_in_valid, ring_in_data, scan_in[9]
     - clk_ring
     - 5 ns
     -
     - 4 ns
   * - ring_out_valid, ring_out_data, scan_out[9]
     - clk_ring
     -
     - 5 ns
     - 4 ns
   * - scan_en
     -
     - held at 0
     -
     - held at 1
   * - rst_core_n, rst_fab_n, rst_ring_n
     -
     - one clk_core period to the synchronizers
     -
     - as func

The ring hop between neighbours runs from one slice's ring_out to the next slice's ring_in and
has 5 ns on each side. Since both ends were timed with a minimum delay of 0, the chip must keep
the hold margin of the hop with its own clk_ring skew between neighbours.

Scan
====

The ten chains are stitched after placement, each within one clock domain, so no lockup latch is
needed and the three clocks need no phase relation in shift. scan_en must be 1 throughout shift,
with all three clocks at 10 ns. It also opens every clock gate. In functional operation
scan_en is 0 and each scan_out is held at 0 by an AND of its chain's last flop with scan_en.
Capture is not a timed mode.

Every scan flop has only an inverting output, the repairs add inverter pairs on some chain nets
and the scan-out gate does not invert, so a chain returns its data inverted when its count of
inversions is odd. The hand-off's chain list of the 1.5:1 layout gives:

=====  ========  =====  ==========  ===============
Chain  Clock     Flops  Inversions  Output inverted
=====  ========  =====  ==========  ===============
0      clk_core  1,171  1,183       yes
1      clk_core  1,171  1,173       yes
2      clk_core  1,171  1,173       yes
3      clk_core  1,171  1,233       yes
4      clk_core  1,171  1,227       yes
5      clk_core  1,171  1,231       yes
6      clk_core  1,171  1,201       yes
7      clk_core  1,172  1,228       no
8      clk_fab   100    106         no
9      clk_ring  845    851         yes
=====  ========  =====  ==========  ===============

The chains hold all 10,314 scan flops. Each chain takes the flops of one clock group after
another (specification, section Scan), so the order differs from release 1.5. The 65 spare flops
are in no chain. Lengths and order change with each placement, so the test program must take
``build/flow/6_final_scan_chains.tsv`` (``build/square_1250/flow/`` for the released square)
together with the netlist that it was written for. The scan shift simulation through every chain
passed on both layouts of release 1.6 (run record Sign-off of release 1.6). Shift changes the
contents of the microtime tables, so the slice is reset and brought up again after a test.

Ring master
===========

A ring of 16 slices delays every byte by 48 clk_ring cycles (interface manual, section
Forwarding). A packet is 6 bytes with ring_in_valid high, followed by at least one cycle with it
low (section Packets). The master keeps to these rules:

1. After power-up, and after a ring reset of any slice, it sends an enumeration with byte 2 = 0.
   The packet returns with 16 in byte 2, and slice n then reads ID = 0x1C0 + n.
2. It sends an addressed write with accept = 0 and a broadcast write with accept = 1, and resends
   any write that returns with accept = 0 or does not return whole (section Writes). A broadcast
   that returns with accept = 1 was taken by every slice.
3. Before it resends a TABLE_DATA write that returned with accept = 0 or did not return whole,
   including a broadcast table write that some slices refused, it writes TABLE_ADDR again with
   the bin of that word, because every slice that took the write has moved its bin on (section
   Bridge).
4. It reads CONTROL, STATUS and TABLE_DATA by repeating the same read until it returns with
   accept = 1, and sends that slice no other core-side access in between (section Reads). For
   TABLE_DATA it leaves TABLE_ADDR unchanged between these reads.
5. It writes a complete set of staged settings before COMMIT = 1, and waits until COMMIT reads 0
   before it writes the next set (section Staged settings and commit).
6. After a core reset of a slice it writes COMMIT again and then sets lane_enable again (section
   Core reset). The active settings return to their reset values there, and only a commit that
   was pending survives. Every write that the slice accepted around the reset is applied, but a
   CONTROL write applied before the core saw the reset is cleared by it. Table words need no
   reload, since no reset clears the tables.
7. After a ring reset of a slice it enumerates the ring, then writes TABLE_ADDR, the staged
   settings and COMMIT again, and repeats any CONTROL or TABLE_DATA write that may not yet have
   been applied (section Ring reset).

Bring-up
========

Software starts a slice, or all 16 by broadcast, in this order:

1. Run the three clocks, hold the three resets low together for at least 60 ns and release
   them.
2. Enumerate the ring and read each slice's ID.
3. Load both microtime tables. For each lane, TABLE_ADDR is written with the lane in bit 8 and
   bin 0, and then 256 TABLE_DATA writes follow, the bin stepping on with each accepted write.
4. Write IRF_A, IRF_B, DIM_THRESHOLD and the region registers for regions 0 to 11 into the staged
   set.
5. Write COMMIT = 1. The set is copied at the first drain start, so the first frame already uses
   it.
6. Write CONTROL.lane_enable = 1. Both lanes go to SYNC and discard photons up to their first
   markers. The first pair of markers with equal tags aligns the lanes, and the frame after it is
   the first one accumulated (interface manual, section Lane states). The lanes wait for the bank
   clear after a reset to finish before they accumulate.

Each frame then leaves as one packet of 512 beats, and STATUS counts completed, lost and
mismatched frames.

Make targets
============

Every result goes into ``build/``. Every layout target takes ``LAYOUT=pacc_slice_square_1250`` for
the released square, whose results go into ``build/square_1250/`` (``build/square_1250/flow/`` for
the layout), and ``LAYOUT=pacc_slice_square`` for the square built against 888.8 ps, into
``build/square/``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - target
     - what it makes or checks
   * - ``make ci``
     - the test command of CI (``.ci/run`` calls it): the sign-off command's lock, design, bench,
       coverage and mutants checks of the base at 1.125 GHz, its lock, design and bench checks
       under the other three configurations, the focused runs and census cases, the flow to
       placement of the base and of the released square with the floorplan check, equivalence of
       the placed netlists, and the early sign-off of both
   * - ``make signoff``
     - the space and core check (``make signoff-resources``), the base and the released square
       from the RTL to GDS side by side, each in its own folder, both held to their release
       (``make release-digests``), the sign-off command under all four configurations side by
       side (pacc_slice and pacc_slice_1250 on the base, pacc_slice_square and
       pacc_slice_square_1250 on the square), each layout's checks, trunk and risk reports, views
       read back, equivalence and the census on its netlists, the view checks, the trial change in
       metal on both layouts (``make metal-change-trials``), and the bench tests that the sign-off
       command does not run
   * - ``make signoff SQUARE_LAYOUT=pacc_slice_square``
     - the same with the square built against 888.8 ps in place of the released one, signed off
       under its one configuration, pacc_slice_square at 888.8 ps
   * - ``make signoff-resources``
     - free space for ``build/`` of at least SIGNOFF_FREE_GB (30 GB by default), the sign-off
       runs' jobs within the cores (SIGNOFF_JOBS, by default the cores shared equally, 4 runs at
       -j 3 on 15 cores), and the two layouts at THREADS each within the cores (8 of 15 at
       THREADS=4). SIGNOFF_FLAGS adds flags to every run and SIGNOFF_FLAGS_<layout> to one
       layout's runs
   * - ``make gds views``
     - the 1.5:1 layout's GDS and hand-off views (section Hand-off views)
   * - ``make gds views LAYOUT=pacc_slice_square_1250``
     - the released square's, built against 800 ps, under ``build/square_1250/flow``
   * - ``make gds views LAYOUT=pacc_slice_square``
     - the square built against 888.8 ps, under ``build/square/flow``
   * - ``make layout-digests LAYOUT=<layout>``
     - the layout's final DEF and netlist against the digests of its release: pacc_slice
       (``tests/base/base_release_1_8.sha256``) and pacc_slice_square_1250
       (``tests/base/square_1250_release_1_8.sha256``) against release 1.8, each taken from a
       build of 3690e3c at THREADS=4 in an empty folder; ``make base-digests`` is the base's
   * - ``make layout-digests-cases LAYOUT=<layout>``
     - the same check on a DEF of that layout with one digit changed and on a missing netlist,
       each of which must fail; ``make base-digests-cases`` is the base's
   * - ``make release-digests``
     - the check and its cases for both layouts
   * - ``make base-compare``
     - the base built here against release 1.8 (3690e3c) built in ``build/base_release``, with
       the frozen check's list of what moved where they differ
   * - ``make plan-candidates``
     - the square's three macro plans to global route, with figures
   * - ``make regions-throughput``
     - the workload's figures at REGIONS = 4, 8 and 12, which must be equal
   * - ``make drain-fast``
     - the workload at a clk_core period of 0.752 ns
   * - ``make credit-margin``
     - the slots the drain holds at an issue, at 0.8888, 0.8 and 0.752 ns
   * - ``make slow-core``
     - backpressure with clk_core slower than clk_fab
   * - ``make latency-figure``
     - the largest port-to-bank latency over the bench runs at 0.8 ns
   * - ``make bank-saturation``
     - saturation from every forwarding source of a bank
   * - ``make region-edges``
     - pixels on and next to every region's circle
   * - ``make census-cases``
     - the clock-gate census and the bank port checker on patched copies of the RTL
   * - ``make gate-mutants``
     - the P1 and P2 gate mutants over every run of the bench
   * - ``make gate-activity``
     - each local and port gate's open edges against its loads
   * - ``make gate-activity-cases``
     - the activity run on an enable tied open and on a wrong enable
   * - ``make lef-compare``
     - a layout's abstract against its release 1.5 abstract (after ``make views``)
   * - ``make lef-compare-cases``
     - the abstract check on copies with a moved supply strap and a moved pin
   * - ``make scan-chain-check``
     - the hand-off's chain list against the final netlist's scan inputs
   * - ``make scan-chain-check-cases``
     - the chain check on a swapped list, a swapped netlist and two more faults
   * - ``make bank-arrivals [ARRIVAL_STAGE=stage]``
     - arrivals of every bank group, port pin and SRAM lead at SS and FF
   * - ``make sink-picture``
     - the clk_core sinks coloured by arrival at SS (after ``make bank-arrivals``)
   * - ``make hold-classes HOLD_BUILD=dir HOLD_COMMIT=rev``
     - hold buffers by stage, endpoint class and corner
   * - ``make strap-check``
     - the M9 supply straps over every macro flush with an edge
   * - ``make trunk-report-fault``
     - the trunk report on a copy with four gates fed from the wrong clock
   * - ``make gates-picture``
     - the routed picture with the regional, local and port gates marked
   * - ``make metal-change-trial``
     - a metal-only change on the spares through every check of the stage, under the change
       configuration of each grade of the layout (section Changes in metal)
   * - ``make metal-change-trials``
     - ``make metal-change-trial`` on the base and the released square side by side
   * - ``make bridge-handshake``
     - the config bridge with a slow core half
   * - ``make drain-pairs``
     - the drain with a pair's two results apart
   * - ``make lane-enable``
     - lane_enable written 0 and 1 again during a drain (axis_tready high and stalling), and
       applied around the last cycle of the bank clear after a core reset and after a lane
       disable, with a marker waiting at lane 0's port
   * - ``make survivor-mutants``
     - the two focused runs on the survivors they kill
   * - ``make mutant-proofs``
     - the proofs that three survivors cannot be seen
   * - ``make census-netlists``
     - the bench with the gate checkers on the synthesized and final netlists
   * - ``make power-breakdown``
     - the workload window's power by group, unit, register and local gate
   * - ``make endpoint-classes CLASS_SLACK_MAX=ps``
     - setup endpoints under a slack by unit and class
   * - ``make pin-file PIN_SOURCE=def PIN_SOURCE_NAME=text``
     - the pin file from a routed layout
   * - ``make metal-change ECO_EDIT=file``
     - a change in metal on the routed layout, with every other net held

The tools that run each step, and their versions, are listed in ``tools/README.rst``.

Release 1.8: lane_enable in every sequencer state
=================================================

Release 1.8 mends two cases of the lane rules (interface manual, sections Lane states and Lane
disable) in which the frame sequencer lost or mixed frame data on legal input, and lays out both
layouts again from the mended RTL. The release run is ``make signoff`` of commit 99efc24 from an
empty build folder (run record Sign-off of release 1.8).

The sequencer now sends both lanes to SYNC once for each write of lane_enable = 1, in whatever
state the write lands, and remembers a disable seen at any point of a drain, so that the drain is
followed by the abort and the bank clear even if lane_enable is 1 again when the sweep ends.
Before, a disable and a re-enable that both fell within a drain left both readies at 0 until the
sweep ended, with no clear after it, and the photons that SYNC should discard were accumulated
into an extra packet. An enable applied in the last cycle of a bank clear issued lane_sync twice,
and the second command overwrote the WAITING of a marker that lane 0 took in between, so the lanes
aligned one frame late and a frame was lost without a flag. Each photon lane now asserts that no
lane command meets a beat that it takes in the same cycle. ``make lane-enable`` runs both cases,
with axis_tready high and stalling and with the enable swept across the clear's last cycle after a
core reset and after a lane disable, and all four of its cases failed on the RTL before the mend.

Both layouts are new runs of the flow from the mended RTL. No change in metal or ECO was made on
the layouts of release 1.7, and none of release 1.7's scripts became unused. The base splits a
local clock group of more than 48 registers over two buffers (``local_split_registers`` in
``flow/pacc_slice/plan.tcl``), since with the new netlist the write-behind group of 63 registers
could meet the tuning's slew limit only on one buffer of the fastest flavour, where it stood
10.7 and 13.0 ps ahead of the loop gates of banks 0 and 1 at SS. The squares keep the split at 64
registers, and the released square's layout is the same with either setting.

The figures of the release run beside those of release 1.7, timing at SS from the sign-off command
unless named:

.. list-table::
   :header-rows: 1
   :widths: 30 18 13 13 13 13

   * - figure
     - limit
     - base, 1.7
     - base, 1.8
     - square, 1.7
     - square, 1.8
   * - setup at 888.8 and 800 ps
     - >= 0
     - +116.6, +30.5 ps
     - +117.3, +31.2 ps
     - +114.6, +28.5 ps
     - +118.1, +32.0 ps
   * - hold at SS, TT, FF
     - >= 0
     - +31.4, +16.0, +8.6 ps
     - +17.4, +12.7, +8.8 ps
     - +23.2, +12.5, +5.4 ps
     - +25.8, +15.2, +10.7 ps
   * - hold buffers
     - at most 1,750
     - 1,147
     - 1,370
     - 1,474
     - 1,235
   * - clk_core skew at SS and FF
     - at most 40 and 30 ps
     - 26.3, 18.1 ps
     - 24.8, 19.1 ps
     - 21.4, 16.4 ps
     - 23.4, 20.6 ps
   * - latest clk_core sink at SS
     - at most 330 ps
     - 316.8 ps
     - 313.8 ps
     - 301.1 ps
     - 302.9 ps
   * - loop and write-behind gates of a bank, SS and FF
     - within 10 ps
     - 5.8, 6.8 ps
     - 7.6, 6.8 ps
     - 7.8, 7.6 ps
     - 7.5, 5.4 ps
   * - SRAM lead at SS
     - 10 ps planned
     - 7.2 to 11.6 ps
     - 7.4 to 16.5 ps
     - 8.9 to 12.1 ps
     - 8.1 to 12.5 ps
   * - standard-cell power at full load, 1.125 and 1.25 GHz
     - base 6.642, 7.338 mW; square 6.66, 7.36 mW
     - 6.390, 7.058 mW
     - 6.596, 7.288 mW
     - 6.479, 7.158 mW
     - 6.293, 6.953 mW
   * - idle share of full load, 1.125 and 1.25 GHz
     - at most 15%
     - 11.72%, 11.19%
     - 11.27%, 10.76%
     - 11.26%, 10.74%
     - 11.72%, 11.20%
   * - SLVT share
     - at most 35%
     - 5.09%
     - 4.98%
     - 5.47%
     - 4.44%
   * - utilization
     - 51 to 55%
     - 53.7%
     - 53.9%
     - 53.6%
     - 53.5%
   * - synthesized and placed cells
     - about 50,000
     - 36,989, 42,306
     - 37,170, 42,692
     - 36,989, 42,968
     - 37,170, 42,914

The worst hold at FF of both layouts is a ring input (ring_in_data) to the first register of the
ring node, a port path without logic that the flow mends to its 3 ps hold floor. The worst setup
at 800 ps is a bank's accumulate loop on the base and the divider's output to the rotator on the
square. The base's hold buffers rose by 223, most of
them between the router and the banks (341 against 139), and its full-load power by 0.206 mW,
with the new netlist's clock trees and hold repair. Both stay within the release targets.


What a chip sees change
-----------------------

- The lane behaviour above. Software that writes lane_enable outside drains and outside the last
  cycles of a bank clear sees no difference.
- The netlist, with new clock trees and hold buffers, on both layouts.
- The Liberty timing models, the constraints written after the tree and the GDS.
- The scan order. The chains keep their ports and clocks, while the flops' order and the
  inversion counts change. A test program must take the chain list
  (``6_final_scan_chains.tsv``) with the netlist that it was written for.

What does not change:

- The abstract, which ``make lef-compare`` holds to the release 1.5 digests on both layouts,
  supply straps included.
- The pins and the pin files, the supplies and the M9 straps, the outlines, the ports, the clocks,
  the resets and the ring.

Held layouts
------------

``make signoff`` builds the base and the released square side by side and holds each to the
digests of its final DEF and netlist of release 1.8 (``tests/base/base_release_1_8.sha256`` and
``tests/base/square_1250_release_1_8.sha256``), taken from a build of 3690e3c at THREADS=4 in an
empty folder (``make release-digests``). A DEF with one digit changed and a missing netlist fail
that check on each layout. Where the base's digests differ, ``make base-compare`` builds release
1.8 in a folder of its own and the sign-off command's frozen check lists what moved. The square
built against 888.8 ps (layout pacc_slice_square) stays buildable and is neither built nor held
by ``make signoff``.

Pictures
--------

The routed layouts of release 1.8, with the four regional clock gates (white rings), the local
gates (yellow rings) and the port gates (magenta squares) marked (``make gates-picture``):

.. image:: ../runs/final.png
   :width: 360px
   :alt: routed pacc_slice of release 1.8, with its clock gates marked

.. image:: ../runs/final_square.png
   :width: 300px
   :alt: routed pacc_slice_square_1250 of release 1.8, with its clock gates marked

Release 1.7: the square at both grades
======================================

Release 1.7 signs off the square derivative at 1.25 GHz as well as at 1.125 GHz. The released
square is now built against 800 ps as layout pacc_slice_square_1250
(``flow/pacc_slice_square_1250/layout.mk``), into ``build/square_1250/`` with its views under
``build/square_1250/flow/``. The same GDS is signed off at 888.8 ps under
``signoff/pacc_slice_square.toml``, whose build variable now defaults to ``build/square_1250``,
and at 800 ps under ``signoff/pacc_slice_square_1250.toml``, which holds the locked limits of the
1.25 GHz grade with the square's die goal of 19,111 um2. The release run is ``make signoff`` of
commit 384b429 (run record Sign-off of release 1.7), whose square is byte-identical to attempt 1's.

At release 1.7 the square built against 888.8 ps (layout pacc_slice_square) was the square of
release 1.6, which builds from commit e307491.

Closing 800 ps
--------------

Timed at 800 ps before any change, the release 1.6 square had 196 failing endpoints, the worst at
-53.2 ps in bank 0's accumulate loop by the router's timing (run record The square at the 1.25 GHz
grade, ``make endpoint-classes``). Every failing class was one of the base's, which meets 800 ps
with the same RTL, because the square had been synthesized and sized against 888.8 ps.

One attempt closed it. The square was built against 800 ps, with the synthesis and layout
constraints of the 1.25 GHz grade and the base's layout constraints
(``constraints/pacc_slice.flow.sdc``), while its outline, pins, supply grid, macro plan, trunk and
hold floor stayed as they were. The synthesized netlist is byte-identical to the base's, and the
layout meets both grades. No macro moved, no shared script or setting changed, and no attempt was
made on the clock tree alone. The bank loop class rose from -53.2 to +29.5 ps by the router's
timing.

The figures of attempt 1 (run record The square at the 1.25 GHz grade) beside those of the release
1.6 square, timing at SS from the sign-off command unless named:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - release 1.6 square, built against 888.8 ps
     - attempt 1, built against 800 ps
   * - setup at 888.8 ps
     - >= 0
     - +38.4 ps
     - +114.6 ps
   * - setup at 800 ps
     - >= 0
     - -53.2 ps (router)
     - +28.5 ps
   * - hold at SS, TT, FF
     - >= 0
     - +29.0, +17.7, +9.6 ps
     - +23.2, +12.5, +5.4 ps
   * - hold buffers
     - at most 1,750
     - 1,412
     - 1,474
   * - clk_core skew at SS and FF
     - at most 40 and 30 ps
     - 21.5, 16.9 ps
     - 21.4, 16.4 ps
   * - latest clk_core sink at SS
     - at most 330 ps
     - 297.9 ps
     - 301.1 ps
   * - loop and write-behind gates of a bank, SS and FF
     - within 10 ps
     - 9.3, 7.4 ps
     - 7.8, 7.6 ps
   * - standard-cell power at full load, 1.125 and 1.25 GHz
     - 6.66 and 7.36 mW
     - 6.470 mW, not measured
     - 6.479, 7.158 mW
   * - idle share of full load, 1.125 and 1.25 GHz
     - at most 15%
     - 11.09%, not measured
     - 11.26%, 10.74%
   * - SLVT share
     - at most 35%
     - 4.41%
     - 5.47%
   * - utilization
     - 51 to 55%
     - 53.4%
     - 53.6%

The worst hold at every corner is the scan_in[9] port to the first flop of its chain. No logic lies
on that path, so the sizing for 800 ps does not spend it, and it is mended to the hold floor of
3 ps like every other path.

What a chip sees change
-----------------------

- The grade. The square serves 1.125 GHz and 1.25 GHz, as the base has since release 1.3.
- The netlist, sized for 800 ps, with new clock trees and hold buffers.
- The Liberty timing models, one per corner (SS, TT and FF), written from the functional
  constraints at 800 ps as the base's are, since the arcs do not depend on the period. The mean
  clk_core arrival at the registers, from which the port delays count, moved from 293.0 to
  295.2 ps at SS (mean of the regions' figures in the trunk report, weighted by their flops).
- The constraints written after the tree, now for func_1250, func and shift
  (``6_final_func_1250.sdc``, ``6_final_func.sdc`` and ``6_final_shift.sdc``).
- The GDS.
- The scan order. The chains keep their ports and clocks, while the flops' order and the
  inversion counts change. A test program must take
  ``build/square_1250/flow/6_final_scan_chains.tsv`` with the netlist that it was written for.

What does not change:

- The abstract, which ``make lef-compare`` holds to the release 1.5 digest of the square, supply
  straps included.
- The pins and the pin file (``flow/pacc_slice_square/pins_release_1_4.tsv``).
- The supplies and the M9 straps, which ``make strap-check`` keeps over every macro flush with an
  edge.
- The outline, the ports, the clocks, the resets and the ring.

The abstract can take the place of release 1.6's as it stands.

The base
--------

The base of release 1.7 is byte-identical to that of release 1.6. ``make signoff`` of commit
88915a6 held the base and both squares to their releases by the digests of their final DEF and
netlist and gave SIGNOFF PASS under all four configurations in 7,577 s (run record Sign-off at
the head with three layouts held to their releases).

Picture
-------

The routed square built against 800 ps, with the four regional clock gates (white rings), the
local gates (yellow rings) and the port gates (magenta squares) marked (``make gates-picture``):

.. image:: ../runs/final_square_1_7.png
   :width: 300px
   :alt: routed pacc_slice_square_1250 of release 1.7, with its clock gates marked

Release 1.6: clock balance and hold recovery
============================================

Release 1.6 aims the input and banks regions' clock trees at one latency and orders the scan
chains by clock group, with the RTL, function, ports, pins, supplies, outlines, grades and power of
release 1.5 (specification, sections Clock tree and Scan). clk_core now reaches its sinks in 290.4
to 316.8 ps at SS on the base (skew 26.3 ps, 18.1 ps at FF) and in 276.4 to 297.9 ps on the square
(21.5 and 16.9 ps), against 283.3 to 335.1 ps (51.8 and 32.4 ps) and 277.6 to 340.0 ps (62.4 and
38.8 ps) in release 1.5. Hold buffers fell from 2,239 to 1,147 on the base and from 2,103 to 1,412
on the square (run record Sign-off of release 1.6).

Before any layout change, the hold buffers of both release 1.5 and both release 1.4 layouts were
classed at the stage that inserted them, on that stage's parasitics (run record Hold buffers by
cause in releases 1.4 and 1.5, ``make hold-classes``). Of the base's rise of 634 over release 1.4,
460 were scan links joining registers of two gates and 253 were read and write-behind registers
feeding later loop groups. The fixes followed those classes:

- The scan chains take the flops of one clock group after another, so the clk_core chains join
  two groups 64 times instead of about 2,300. The hand-off's chain list is written from the final
  netlist and checked against its scan inputs (``make scan-chain-check``, with its failing cases).
- The input and banks regions are aimed at one latency at SS. Each region's root is padded below
  its gate, and every leaf of ungated registers and every local gate is tuned by pads and by the
  size and threshold voltage of its buffer, again on the global routes and, by threshold voltage
  alone, after routing. Each SRAM clock pin aims 10 ps ahead of the registers that launch its
  inputs, the one planned offset. The padding of a bank's loop gates up to the latest of them is
  gone (specification, section Clock tree).

The latest clk_core sink moved from 335.1 to 316.8 ps on the base and from 340.0 to 297.9 ps on
the square, and standard-cell power at full load and idle fell a little on both layouts. The run,
its compare table of release 1.5 and release 1.6 and the way the fixes were chosen are in the run
record Sign-off of release 1.6, and the trunk report's excerpts in runs/trunk_release_1_6.rst.

What a chip sees change:

- The netlist: the tuning pads and buffers of the clock trees, fewer hold buffers, and the scan
  order.
- The Liberty timing models, whose clock-to-output and setup and hold arcs come from the new
  trees. The mean clk_core arrival at the registers, from which the port delays count, moved from
  310.6 to 304.0 ps at SS on the base and from 303.6 to 293.0 ps on the square (mean of the
  regions' figures in the trunk reports, weighted by their flops).
- The GDS, built again from the RTL.
- The scan order. Each chain holds other flops in another order, and its inversion count changes.
  A test program must take the new chain list, ``6_final_scan_chains.tsv``, which is now written
  from the final netlist (section Scan).

What does not change: the abstract of each layout, with every signal and supply pin's name, layer
and shape, the obstructions and the outline, which ``make lef-compare`` holds to digests of the
release 1.5 abstracts (1,580 rows on the base and 1,411 on the square, supply straps included).
The ten chains keep their ports and clocks, and the clocks, periods, resets and ring are those of
release 1.5. The abstract of either layout can take the place of release 1.5's as it stands.
``make lef-compare-cases`` sees the comparison fail on a moved supply strap and on a moved pin.

Pictures
--------

The routed layouts of release 1.6 mark the four regional clock gates (white rings), the 60 local
gates (yellow rings) and the 16 port gates (magenta squares), the 1.5:1 layout first
(``make gates-picture``). The base is also that of release 1.7, and the square is the one built
against 888.8 ps:

.. image:: ../runs/final_1_6.png
   :width: 360px
   :alt: routed pacc_slice, 1.5:1, with its clock gates marked

.. image:: ../runs/final_square_1_6.png
   :width: 300px
   :alt: routed pacc_slice_square of release 1.6, with its clock gates marked

The clk_core sinks of each layout, coloured by their arrival at SS, release 1.5 beside release 1.6
(``make sink-picture``), the 1.5:1 layout first:

.. image:: ../runs/sinks_pacc_slice_1_6.png
   :width: 640px
   :alt: clk_core sinks of pacc_slice by arrival at SS, release 1.5 beside release 1.6

.. image:: ../runs/sinks_pacc_slice_square_1_6.png
   :width: 640px
   :alt: clk_core sinks of pacc_slice_square by arrival at SS, release 1.5 beside release 1.6

Release 1.5: clock gates at full load
=====================================

Release 1.5 gates the clocks of the data registers and the bank SRAM ports that idle at full
load, with the function, throughput, latency, ports, protocols, port budgets and outlines of
release 1.4, on both layouts and at both grades. 76 local and port gates stand under the input
and banks gates (specification, section Local and port gates). Standard-cell power at full load
fell from 11.695 to 6.642 mW on the base at 1.125 GHz, from 12.953 to 7.338 mW at 1.25 GHz, and
from 11.670 to 6.631 mW on the square (typical corner, workload window, run record Sign-off of
release 1.5).

What a chip sees change:

- The netlist, with 80 clock gate cells in place of 4, and the tree around them.
- The Liberty timing models, whose clock-to-output and setup and hold arcs come from the new
  tree, and the power that the models and the sign-off command report.
- The GDS, built again from the RTL.
- The supply pins. The M9 straps stand at a 9.18 um pitch in place of 10.8 um, so that every
  macro flush with an edge has a VDD and a VSS strap over it (section Power for the base, section
  Routing layers and power for the square). The chip's grid must meet the straps where they now
  stand. IR drop on VDD fell to 0.89% on the base at 1.125 GHz (0.96% at 1.25 GHz) and 0.80% on
  the square, from 1.81%, 1.87% and 2.15%.
- The base no longer equals release 1.3. Its routed fix-up takes the square's settings (hold
  mended to 3 ps after the extraction is read), and ``make base-compare`` stays as a target that
  compares a base with the build of a named release.

What does not change: every signal pin's name, layer and shape, the obstructions and the outline
of both abstracts, which ``make lef-compare`` holds to digests of the release 1.4 abstracts
(1,543 rows on the base and 1,381 on the square), the supply pins' layer, the ten scan chains,
the clocks and their periods, the resets and the ring. The abstract of either layout can take
the place of release 1.4's once the chip's grid meets the new straps.

Insertion delay grows at the registers behind the local gates: clk_core now reaches its sinks in
283.3 to 335.1 ps at SS on the base (skew 51.8 ps) and 277.6 to 340.0 ps on the square (62.4 ps),
against 291.0 to 323.2 ps and 291.4 to 315.0 ps in release 1.4 (section Clocks). Port delays
still count from the mean clock arrival at the slice's registers.

Release 1.4: the square derivative
==================================

Release 1.4 adds pacc_slice_square, the same slice in a square outline for a camera that places
the 16 slices in a 4 x 4 grid. It has the RTL, ports, scan chains, ring and protocols of release
1.3. Up to release 1.6 it served the 1.125 GHz grade alone, built against 888.8 ps into
``build/square/flow/`` by ``make gds views LAYOUT=pacc_slice_square``, with the functional
constraints of that grade (``6_final_func.sdc``) and of shift (``6_final_shift.sdc``) and timing
models written from the 888.8 ps constraints. From release 1.7 the released square is built
against 800 ps and serves both grades (section Release 1.7: the square at both grades). Its views
are built into ``build/square_1250/flow/`` by ``make gds views LAYOUT=pacc_slice_square_1250``,
under the same file names as the base's (section Hand-off views), and its trunk report is
``build/square_1250/flow/reports/trunk_6_final.rpt``. The 1.5:1 layout of release 1.3 is unchanged
and stays the one for a chip that abuts the slices in a 1.5:1 grid (run record The base against
release 1.3).

Outline
-------

The die is 138.240 x 138.240 um (19,110.3 um2), 80 periods of 1.728 um, and the core
136.620 x 137.160 um in 508 rows, with the base's margins of 0.81 um at the west and east and
0.54 um at the north and south. The four bank pairs stand in the corners and the two tables flush
with the north edge between the north pairs (specification, section Square derivative).

Pins
----

The pins have the base's names, layers, edges and order along each edge, and each keeps its
offset from the middle of its edge. They were written once from the square's first accepted
routed layout into ``flow/pacc_slice_square/pins_release_1_4.tsv``, which the floorplan places
them from and the floorplan check holds them to.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 48

   * - edge
     - layer
     - ports
     - position (um)
   * - west
     - M4
     - clk_core
     - y = 69.132, the middle of the core
   * - west
     - M4
     - clk_fab, clk_ring
     - 1.2 below and 1.2 above clk_core
   * - west
     - M4
     - ring_in_valid, ring_in_data[0] to ring_in_data[7]
     - y = 71.052, then 71.532 to 74.892 in steps of 0.48
   * - west
     - M4
     - rst_core_n, rst_fab_n, rst_ring_n, scan_en, scan_in, scan_out
     - y = 63.132 to 73.596
   * - east
     - M4
     - ring_out_valid, ring_out_data[0] to ring_out_data[7]
     - at the heights of the matching ring_in bits
   * - north
     - M5
     - photon0_*
     - x = 65.820 to 69.084, between the tables, west of the middle (69.120)
   * - north
     - M5
     - photon1_*
     - x = 71.100 to 75.132, east of the middle
   * - south
     - M5
     - axis_*
     - x = 49.212 to 84.828
   * - top
     - M9
     - VDD, VSS
     - straps over the whole core height

ring_out lies at the height of the same bit of ring_in, so square slices placed edge to edge join
their ring by abutment, as the base's do. A chip cannot mix the two outlines in one row of
abutted slices, because the pins of the two lie at different heights and offsets.

Routing layers and power
------------------------

The die width is a whole number of 1.728 um periods, so the reserved M7 tracks lie at
x = 0.016 + 0.192k um from the slice's west edge, in the same phase as the base's, and the
floorplan check finds no shape on any of the 720 reserved tracks and a blockage over each. Signals
use M1 to M7 and M8 and M9 carry power alone. The supply pins are 1.6 um M9 straps over the height
of the core: from release 1.5, VSS centred at x = 2.56 + 9.18k um and VDD at x = 7.15 + 9.18k um
(k = 0 to 14), in release 1.4 VSS at 2.81 + 10.8k um (k = 0 to 12) and VDD at 8.21 + 10.8k um
(k = 0 to 11). The chip's grid connects to these straps, and the limit of 3% static IR drop per
rail applies from them, as for the base.

Timing and hold
---------------

The port budgets, clocks, resets and scan are those of the base (sections Clocks, Port timing and
Scan), at 1.125 GHz and, from release 1.7, at 1.25 GHz as well. The square's routed fix-up mends
hold to 3 ps in place of the base's 9 ps, where the causes of the gap between the router's timing
and sign-off's act (run record Hold margin of the routed fix-up).

Release 1.3
===========

Release 1.3 adds the 1.25 GHz grade. The layout is built against a clk_core period of 800 ps and
signed off twice, under ``signoff/pacc_slice.toml`` at 888.8 ps and under
``signoff/pacc_slice_1250.toml`` at 800 ps, with the port budgets unchanged in ps. The hand-off
carries the functional constraints of both grades, and the chip picks the file of its grade.

The outline, the pins and the function are those of release 1.2. Every signal pin keeps its name,
layer and shape (section Outline and pins), so the abstracts of releases 1.2 and 1.3 can be
swapped at the chip without routing the slices again. The pins stay put in later releases too.

Two units changed inside, for timing at 800 ps. The bank engine decides its saturation drop one
cycle ahead, and the classifier takes its cross product in two parts. Neither adds a cycle, so the
port-to-bank latency (largest 9 cycles in the release run, limit 10), the credit loop and the drain
figure (1,036 cycles) are as in release 1.2, and the pixel words follow the same rules. At 1.125
GHz the release 1.3 layout costs 1.9% more standard-cell area and a fifth more leakage than release
1.2, and has +110.0 ps of setup in place of +34.6 ps (run record Closing the 1.25 GHz grade). A
chip at 1.125 GHz may take either. Release 1.2 builds from commit b976d98.

Release 1.2
===========

Release 1.2 changes the RTL after its freeze, for the drain figure of the release 1.1 sign-off,
and takes in the saturated label of release 1.1. The layout is built again from the RTL at the
frozen outline, with the spare clusters. The clock and ring pins, the clock trunk and the
floorplan are as before. The other signal pins are placed by the pin placer within their edge
ranges (section Outline and pins), and 125 of the 156 pins lie elsewhere than in release 1.1, so
the chip must take their positions from the release 1.2 abstract.

Drain and result FIFO
---------------------

The result FIFO holds 20 words (40 pixels) in place of 16, so that the drain issues one pixel
every clk_core cycle while axis_tready is high, and a frame of the conflict-free workload drains
in 1,036 clk_core cycles from its later closing marker to both lanes ready again, flush included
(1,170 in release 1.1). A frame whose last photons wait on bank conflicts or table accesses takes
a few cycles more. The slot count covers the credit loop at clk_core periods down to 752 ps with
two cycles to spare (pacc_slice specification, section Frame flow). The stream, at two pixels each
1.25 ns, is faster than the drain over that range, so the chip needs no relation between the two
clocks for the rate. With clk_core slower than clk_fab the drain rate follows clk_core, and the
FIFO counts several reads between two clk_core edges (make slow-core). Backpressure and the
behaviour of each reset at the ports are as before (interface manual, sections Beats and packets
and Resets). A result stream reset with the stream held loses the frame when the beat held is
earlier than beat 491, since the FIFO then holds less than the rest of the frame.

Saturated label
---------------

A pixel whose saturated flag is set is labelled 4'hC, ahead of the dim rule and the regions,
because its phasor is biased by the dropped photons. The pixel word is that of release 1.1, and
4'hC is free at every REGIONS value. The label order is given in the pacc_slice specification,
section Classifier, and in the interface manual, section Pixel word. Software that reads the
label must take 4'hC as saturated, not as region 12. In release 1.2 the label is part of the RTL,
the reference model and the testbench.

Spare cells
-----------

The layout holds 65 clusters of 13 RVT cells each, 845 cells in all, which are 2.0% of the placed
cells. Each cluster holds two INVx1, NAND2x1, NOR2x1, two AO21x1, two OA21x2, AO22x1, XOR2x1, one
SDFHx1 and the tie cells TIELOx1 and TIEHIx1, on four rows in about 1.5 by 1.08 um. The clusters
lie on a staggered grid over every standard-cell area, so that no standard cell is more than
14.5 um (Manhattan) from the centre of a cluster (final floorplan check of the release 1.2 run,
and the picture ``runs/spares.png``). No spare is used in release 1.2.

Instances are named spare_NN_FUNCTION_N (for example spare_27_ao21_1), and each cluster's low tie
net spare_NN_tie_lo. Every gate input and every pin of the flop but its output hang on that net,
and the outputs are open. The gates and tie cells are dont_touch. The flop is not, because the
clock tree builder stops on a dont_touch flop, but its clock pin is tied, so it is neither on the
clock tree nor in a scan chain. The spares are fixed in place, and the scan shift check, the
chain cover of the floorplan check and the place-stage constrained report leave them out by name.

Changes in metal
----------------

A later change in metal uses the spares as release 1.1 did (run record Metal-only change of the
saturated label). ``make metal-change ECO_EDIT=file`` runs it on the layout's own
``6_final.odb`` into ``eco/flow/`` under the layout's build folder (``build/eco`` for pacc_slice,
``build/square_1250/eco`` for pacc_slice_square_1250 and ``build/square/eco`` for
pacc_slice_square), and
``make metal-change-gds metal-change-readback metal-change-checks metal-change-signoff`` merge
and read back its GDS, run the project's checks and reports on it and run the sign-off command's
frozen, equivalence, routing and timing checks under the change configuration of each grade at
which the layout is signed off.
``make metal-change-trial`` takes the hold-delay pair of ``flow/eco_edits/hold_delay.tcl``, two
spare inverters in series ahead of the register with the least hold slack, through all of these:

1. The edit session named by ECO_EDIT picks the cluster nearest the logic to change that still
   holds the functions needed, clears dont_touch on exactly the spares that it uses, takes their
   inputs off the tie net and connects them. It writes ``7_eco_edit.odb``, ``7_eco_edit.def`` and
   ``eco_plan.tcl``, which lists each changed net as routed whole or tapped on its kept wire.
   Spares left unused stay dont_touch. The edit of release 1.1 is ``flow/pacc_slice/label_eco.tcl``
   at commit fd7f786.
2. A scratch session routes only the changed nets on M2 to M4, with every other net made special
   and held as fixed shapes, and a splice session joins their wires to the edited database. A
   changed net with wire above M4 keeps that wire and is tapped where it comes down to M4. The
   router's wiring and rule checks stop the stage on any fault.
3. The change signs off under configurations of its own, one beside each sign-off configuration
   of the layout, whose [frozen] table starts from the layout's routed database, keeps logic,
   base_layers, ports, pins, pin_order, outline and the clock tree, and holds V4 to M9 to the
   start. They are ``signoff/pacc_slice_eco.toml`` and ``signoff/pacc_slice_eco_1250.toml`` for
   the base and ``signoff/pacc_slice_square_eco.toml`` and
   ``signoff/pacc_slice_square_eco_1250.toml`` for the released square, so that a change is timed
   at 800 ps as well as at 888.8 ps. The square built against 888.8 ps takes the first of these
   alone. A change of function drops logic from the list and points the configuration's
   synthesized netlist at the patched RTL's synthesis.

A change that clocks a spare flop connects it to a clock net, which changes the clock tree. That
flop must then be named under the frozen check's exceptions (``except``), with a reason, and its
clock pin must be balanced against the tree by hand, since the tree is not rebuilt.
``make signoff`` runs the trial pair on both released layouts side by side, each under the change
configurations of both grades (``make metal-change-trials``). Before release 1.7 the stage was
last run on the release 1.5 layouts of both outlines (run record Sign-off of release 1.5, section
Metal change on both layouts).

Release 1.1
===========

Release 1.1 is the design, scripts and checks of commit fd7f786. Its base is the release 1.0 RTL
laid out at the frozen outline with spare-cell clusters, and the saturated label is a change in
metal alone on that base, which used five spares of cluster spare_08, rerouted 11 nets on M1 to
M4 and added, removed, resized or moved no cell. Its empty-build ``make signoff`` gave SIGNOFF
PASS for the base and for the change (run record Sign-off of release 1.1).

Release 1.0
===========

Release 1.0 is the design, scripts and checks of commit c242676, and its empty-build
``make signoff`` gave SIGNOFF PASS with every project check, the final floorplan check, the trunk
and risk reports and the read-back of every view passing (run record Sign-off from an empty
build). Since the first sign-off, at commit fca18b0, these changed:

- The bridge holds a ring write that meets a core reset through the reset and applies it after,
  so that an accepted write has one outcome (design review R22, interface manual, section Core
  reset). It is the only change to the RTL after its freeze. Rule 6 of the ring master changed
  with it.
- The specification states when each regional gate opens and closes (section Gate enables), and a
  second build of the testbench checks those rules on each gate's ICG. The testbench also sweeps
  a ring write across a core reset (run reset_window).
- The floorplan check now counts routed signal wires in its reserved-track and top-layer items.
- The views gained a timing model at TT, ``make readback`` reads every view back, and
  ``make risk-report`` gives the slack of the known risks. ``make signoff`` runs both.
- The locked limits hold the frozen outline as a goal on the die area, which the release meets.

The figures of the release moved from those of the first sign-off only through the R22 change
(run record Sign-off from an empty build, section Against the record). What is known to be open
is listed below, and the requirement lines without a figure or test are listed in the run record
Requirements against figures.

Open items
==========

The following are open or limit the slice as delivered:

- The size target is out of reach. At REGIONS = 12, the largest allowed, synthesis gives 37,170
  standard cells against about 50,000 (run record Region count against the size target, and the
  release run), and the final layout holds 42,692 placed standard cells on the base and 42,914 on
  the square, 845 and 871 spares among them, with fill, decap and taps left out.
- An accepted request that the core has not yet applied when a ring reset reaches it is dropped
  (interface manual, section Ring reset), and rule 7 of the ring master covers it.
- Every figure that rests on the SRAMs' typical-only timing view is an estimate. This includes the
  timing at every macro pin in the layout's reports and in the slice's timing models.
- The timing models cover mode func alone. Shift can be timed from the netlist, the parasitics
  and the shift constraints.
- The constraints set no limit on clock-path slew, and none was measured beyond the sign-off
  clock check.
- Capture is neither timed nor simulated, and idle power was measured at the typical corner only.
- The DRC deck runs on 41 of the base's 204 windows and 40 of the square's 196 (release 1.8
  run), and markers in rules that stock blocks also break are not judged.
- Both layouts are timed at clk_core periods of 888.8 and 800 ps and at no other. The drain's rate
  at 752 ps rests on simulation of the RTL, which takes no setup time at the synchronizers.
- The worst setup path of the base at 800 ps is a bank's accumulate loop, at +31.2 ps, since the
  loop's capture gates are not padded late.
- The locked testbench saturates pixels only through the result register and puts no pixel near
  a circle far from its centre. The other forwarding sources and those labels are covered by unit
  runs of the bank engine and the classifier alone (run record Mutants, section Release 1.3).
- Mutants 15, 28 and 101 survive the sign-off command's draw of the RTL of releases 1.5 to 1.8
  (run record Mutants, section Release 1.5). The project's tests kill 15 at the bridge and 101 at
  the drain unit, and prove 28 unobservable. Mutant 101 rests at the slice's ports on an argument
  and on simulation.
- The gate activity run checks the RTL only, its idle window is empty by construction, and a port
  gate's rule is its own enable pin. The testbench's census attributes a gate by the unit that
  holds it, and the trunk report traces the gates' clocks in the routed netlists.
- The spares' largest distance to a standard cell, 14.47 um on the base and 14.45 um on the
  square, lies 0.5 um inside the limit. Checks exclude the spares by the prefix ``spare_`` alone,
  so no other cell may take that prefix. The 845 and 871 spares make 2.02% and 2.07% of the other
  cells with logic, just over the plan's 2%.
- A later change in metal must keep to M1 to M4, or the frozen check of its configuration must
  free the layers that it uses, and a change that clocks a spare flop changes the clock tree
  (section Changes in metal). The stage was not run on the layouts of releases 1.2 and 1.3, nor
  on the square of release 1.6. ``make signoff`` now runs the trial on both released layouts at
  both grades.
- Each SRAM clock pin arrives 7.4 to 16.5 ps at SS before the registers that launch its inputs in
  the release 1.8 run, not the planned 10 ps exactly, since the tuning after routing changes
  threshold voltages only. The tuning aims at FF through the early arrival, so the FF figures are
  measured but not aimed at exactly. The local gates are sized and padded against the target but
  still stand at the centre of their registers.
- Hold buffers on the SRAM inputs number 814 on the base and 839 on the square in release 1.8
  (585 and 525 in release 1.5), because every SRAM clock pin now leads the registers that launch
  its inputs by about 10 ps and no more, and the write data's 50 ps of hold takes buffers.
- The hold classes take arrival differences before the reconvergence credit, and time the global
  route stage on routes made again by OpenROAD (run record Hold buffers by cause in releases 1.4
  and 1.5).
- The sign-off command's frozen check cannot show two equal layouts equal, since it refuses a start
  file that equals the final one, so both layouts are held to release 1.8 by the digests of their
  files (``make release-digests``).
- The base's hold buffers rose from 1,147 in release 1.7 to 1,370, most of them between the router
  and the banks, and its full-load standard-cell power from 6.390 to 6.596 mW at 1.125 GHz and
  from 7.058 to 7.288 mW at 1.25 GHz, 0.046 and 0.050 mW under its release targets, with the
  clock trees and hold repair of the new netlist.
- The lane_enable cases run beside the locked testbench (``make lane-enable``), so the sign-off
  command's bench, coverage and mutant draw do not include them. The clear cases fail the RTL
  before the mend only at the sweep points that put the enable in the clear's last cycle, and
  the drain cases bound the clear after the drain from below only.
