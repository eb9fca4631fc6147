First placement of the full netlist
===================================

The synthesized netlist at REGIONS = 12 (35,860 standard cells, 9,904 registers and the ten SRAM
macros) was taken through the floorplan, the power grid, the scan swap, placement, stitching and
placement repair by ``make check-floorplan picture``. Placement ran at the SS corner with clk_core
at 888.8 ps on the layout constraints, in which scan_en is free. Each mode was then timed on its
own with ideal clocks and wires estimated from the placement, and a trial global route gave the
congestion.

.. image:: place_first.png
   :width: 720

Outline
-------

The core was sized from the synthesized cell area, as the specification prescribes until the
outline is frozen.

======================================================  ===========================
Item                                                    Value
======================================================  ===========================
Synthesized standard-cell area                          5,589 um\ :sup:`2`
Growth allowed for scan, hold buffers and the tree      1.24
Macro area                                              2,949 um\ :sup:`2`
Core area wanted, (5,589 x 1.24 + 2,949) / 0.53         18,642 um\ :sup:`2`
Rows of 0.27 um                                         413, so 111.510 um
Die width, 1.5 x 112.590 um to a multiple of 1.728 um   169.344 um
Core                                                    167.724 x 111.510 um (1.504)
Die                                                     169.344 x 112.590 um (1.504)
======================================================  ===========================

Both bank blocks are 51.72 um wide (two macros and a 35 um channel), the centre column 64.28 um,
and the gap between the pairs 14.16 um.

Results
-------

=============================================  =================
Figure                                         Value
=============================================  =================
Setup, func, worst slack                       +23.7 ps
Setup, func, TNS                               0
Hold, func and shift, ideal clocks             +13.2 ps
Setup, shift, worst slack                      +458.3 ps
Standard cells after placement                 38,502
SLVT share                                     6.6%
Utilization (cells, taps and macros)           51.0%
Worst 10 um density bin                        0.61
Global route overflow, first pass and final    843 tracks, 0
Die above the detailed router's capacity       1.1%
Global route wire length                       321,648 um
=============================================  =================

The density map is even at the placer's target of 0.60 wherever logic sits, and the corners of
the die beyond the bank blocks stay nearly empty. The tightest gcells lie at the pin edge of
u_bank6's macro (119.7, 39.9 um), at 117% of what detailed routing can fill.

The bank engines sit beside their macros, seven of them in their pair's channel. u_bank1's
registers spread east from the channel into the centre column. The result FIFO and the stream
output lie at the south edge under their pins, and the lanes lie between the tables. The divider
and the rotator were drawn to the north-east, the ring node to the middle of the die, and the
classifier's 1,893 registers spread over most of the die's height. A run that seeded every unit
in its region of the plan (``place_seeded``) gave longer wires and no better timing, so the
placement follows the netlist's connections inside the floorplan.

The four clock gates are locked 4 um from the middle of the core towards their regions, each with
its enable register 2 um to the west. The ten chains hold 1,120 or 1,121 clk_core registers each,
96 on clk_fab and 845 on clk_ring, and the floorplan check traced all of them.

Worst paths
-----------

All are in clk_core and meet with ideal clocks.

=======  ============================================================  =====================================
Slack    Path                                                          Logic
=======  ============================================================  =====================================
+23.7    ``u_config.irf_b[12]`` to ``u_rotator.b_g_low[20]``           fan-out of 18, four full adders
+37.9    ``u_divider.out_s[10]`` to ``u_rotator.b_s_high[20]``         rotator partial products
+40.2    ``u_bank7.stored_word[12]`` to ``u_bank7.result_word[35]``    forwarding select and 24-bit add
+43.2    ``u_bank7.stored_word[36]`` to ``u_bank7.result_word[59]``    forwarding select and 24-bit add
+47.5    ``u_rotator.out_g[1]`` to ``u_classifier.g_region[5]...``     fan-out to twelve regions
=======  ============================================================  =====================================

The worst path spends 140 ps in the buffers of irf_b's fan-out before its adders::

    1  0.7  23.4  52.5   52.5 v u_config.irf_b[12]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   18 17.5  59.4  45.6   98.1 v rebuffer2179/Y (BUFx3_ASAP7_75t_L)
    6  9.9 113.2  74.1  172.2 ^ rebuffer263/Y (INVx1_ASAP7_75t_SL)
   ...
                          -41.3  820.8   library setup time
                                  23.7   slack (MET)

The scan flop's setup time (41 ps) is about 16 ps longer than that of the plain flop it replaced.

Scan output gates
-----------------

Each scan_out is driven by an AND of its chain's last register and scan_en, which holds the port
low in operation. On the layout constraints, where scan_en is free, that made a combinational
path from scan_en to scan_out, and for the clk_fab and clk_ring chains it falls under the
crossing bound of one clk_core period less the port's output delay::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: scan_out[9] (output port clocked by clk_ring)
                          888.8  888.8   max_delay
                         -5000.0 -4111.2   output external delay
                                -4563.5   slack (VIOLATED)

Neither mode has this path, since each holds scan_en constant, and the figures above are those
of the modes. The layout constraints are to take a false path from scan_en to the scan outputs,
so that repair no longer chases it.

Not checked
-----------

Hold is taken with ideal clocks and is not repaired before the tree. The FF corner, the clock
tree, routing, DRC and IR drop were not run here. The SRAM timing rests on their typical-only
Liberty and is an estimate.
