Spare cells in the base of release 1.1
======================================

Release 1.0 had no spare cells, so no change of function could be made in metal alone. The base
of release 1.1 is the release 1.0 RTL laid out again at the frozen outline with spare-cell
clusters, created after the first global placement and locked before the port buffers, the
incremental placement and every repair (``flow/pacc_slice/spares.tcl``).

Each cluster holds 13 RVT cells on four rows, about 1.5 by 1.08 um: two INVx1, NAND2x1, NOR2x1,
two AO21x1, two OA21x2 (the kit has no OA21x1), AO22x1, XOR2x1, SDFHx1, TIELOx1 and TIEHIx1. The
kit has no MUX2. Every gate input and the flop's CLK, D, SI and SE hang on the cluster's
TIELO, and the outputs and the TIEHI output stay open. Gates and tie cells are dont_touch. The
flop is left free, because the tree builder stops on a dont_touch flop, and since its clock pin
is tied it is neither on the clock tree nor in a chain.

The grid is planned from the rows, which the floorplan already cuts at every macro halo. A
staggered lattice of 12 by 8 cells (pitch 13.98 by 13.90 um) is fitted to the core, with points
at every other crossing, so that each point reaches a diamond of 14.5 um that meets its
neighbours'. Points that fall on a macro, on the clock trunk's line from the clk_core pin or on
the locked clock gates move to the free spot within reach that covers the most of what is still
open. Sample points every 0.5 um on every row stand for the cells to be reached, and any left
open get a cluster of their own.

Run: the base flow at 4 threads on the release 1.0 RTL, from the floorplan to GDS.

.. code-block:: text

   spares: lattice 12 x 8, pitch 13.98 x 13.90 um, reach 14.5 um, 41 clusters on the lattice,
     18 moved, 0 dropped, 7 added, 1 removed, 65 in all
   INFO spares: 65 clusters, 845 cells (inv 130, nand2 65, nor2 65, ao21 130, oa21 130, ao22 65,
     xor2 65, flop 65, tielo 65, tiehi 65), 2.05% of the 41264 other cells with logic
   PASS spare_clusters: 65 clusters, 0 without the whole set, 0 spare cells not fixed
   PASS spare_reach: largest 14.50 um, from _59456_ at (81.62, 72.50) to spare_27 at
     (84.64, 83.97), limit 15.0 um

The lines come from the floorplan check on the final layout, which also runs on the placed one in
CI. The largest distance equals the planning reach, so 0.5 um is left to the limit. 65 clusters
is well above the ideal of about 40, because the narrow macros, the core's edges and the trunk's
keep-off leave pieces of row that the lattice misses.

Seen to fail
------------

The reach item was seen to fail twice on the placed design, once with the limit lowered and once
with one cluster taken out of the DEF:

.. code-block:: text

   SPARE_REACH_LIMIT=14.0:
   FAIL spare_reach: largest 14.50 um, ... to spare_27 at (84.64, 83.97), limit 14.0 um
   spare_27 deleted:
   FAIL spare_reach: largest 20.49 um, from u_bridge.captured_data\[22\]$_SDFFE_PP0P_ at
     (80.59, 79.52) to spare_62 at (74.55, 65.07), limit 15.0 um

Those runs used a placement of an earlier synthesized netlist, so their cell names differ from
the release's. Each exclusion of the spares by name was also seen to fail without it:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - without the exclusion
     - with it
   * - place-stage constrained report
     - 65 unconstrained endpoints, error
     - 0 unconstrained endpoints, 65 pins of spare cells left out
   * - floorplan check, chain cover
     - FAIL chain_cover: 9904 of 9969
     - PASS chain_cover: 9904 of 9904
   * - scan shift simulation
     - chains hold 9904 flops, the netlist has 9969 scan flops, SCAN SHIFT FAIL
     - SCAN SHIFT PASS

The constrained report also counts unclocked register pins now, since the spare flop is unclocked
rather than unconstrained and would not otherwise have shown. The release 1.0 reports list no
unclocked pin.

Before and after
----------------

Slack in ps. The release 1.0 column comes from its empty-build run, the other from the base
built here, both at 4 threads from the same synthesized netlist. Flow figures use the flow's
constraints (both modes together) or the stage reports of one mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - base of 1.1
   * - placed, setup (flow constraints)
     - +36.5
     - +44.6
   * - routed, setup and hold (flow constraints)
     - +34.6, +6.0
     - +22.4, +10.1
   * - final, func SS setup (stage report)
     - +27.8
     - +15.3
   * - final, func FF hold (stage report)
     - +6.0
     - +10.1
   * - final utilization (flow)
     - 52% (9,737 um2)
     - 53% (9,830 um2)
   * - sign-off, worst setup
     - +41.0
     - +29.1
   * - sign-off, worst hold
     - +4.5
     - +10.3

The timing fix stage found nothing to mend. Every repair call warns that the 65 tie nets, with
29 pins each, hold too many pins and are left as they are (RSZ-9918), which is what dont_touch
asks for. No spare name appears in the tree builder's or the router's logs.

Release 1.2
-----------

The layout of release 1.2 (run signoff_release_1_2) places the spares with the same script on the
new placement. The lattice and its trims came out as in release 1.1, and the final floorplan
check reports the count and the reach again::

    spares: lattice 12 x 8, pitch 13.98 x 13.90 um, reach 14.5 um, 41 clusters on the lattice, 18 moved, 0 dropped, 7 added, 1 removed, 65 in all
    INFO spares: 65 clusters, 845 cells (inv 130, nand2 65, nor2 65, ao21 130, oa21 130, ao22 65, xor2 65, flop 65, tielo 65, tiehi 65), 2.01% of the 42118 other cells with logic
    PASS spare_clusters: 65 clusters, 0 without the whole set, 0 spare cells not fixed
    PASS spare_reach: largest 14.50 um, from u_classifier.g_region\[11\].distance_s\[11\]$_DFF_P_ at (82.43, 71.69) to spare_27 at (84.64, 83.97), limit 15.0 um

The 20-word result FIFO adds 274 flops, and the largest distance stays at 14.50 um. The
clusters are marked in ``runs/spares.png``. The reach and cluster checks were seen to fail in the
release 1.1 trials above and were not made to fail again on the release 1.2 layout.
