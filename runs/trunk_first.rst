First routed trial of the clock trunk
=====================================

The back half ran on the placed design of ``place_first``, with ``u_bank1`` and ``u_bank3``
moved 8 nm east as described in ``route_bank_pins``, through the clock stage, global and
detailed routing, the routed-timing fix-up, fill and the GDS merge. The layout took about
four minutes from the placed database to the GDS.

Clock structure as built
------------------------

clk_core runs from its pin at mid-height on the west edge through four BUFx16f buffers, about
27 um apart, along the west gap on M6 to the middle of the core. Each of the four gates hangs on
its own BUFx6f tap, and a fifth tap drives the 109 ungated registers. The trees below the gates
have three or four levels. The SRAM clock pins were taken off the trees before they were built,
and each macro got a driver of its own (BUFx4f for the banks, BUFx12f for the tables) on the
input net of its nearest leaf buffer or the net above. The taps were then padded with BUFx4f
buffers to a common branch mean at SS, by estimate:

==========  =============  ====  ============
Branch      Mean before    Pads  Mean after
==========  =============  ====  ============
input       283.5 ps       2     319.3 ps
banks       321.4 ps       0     321.4 ps
drain       286.8 ps       2     323.1 ps
classifier  303.0 ps       1     322.0 ps
ungated     189.8 ps       7     314.0 ps
==========  =============  ====  ============

Trunk report
------------

On the final layout with its extracted parasitics (``make trunk-report``), in ps:

==================================  ===============  ===============
Figure                              SS               FF
==================================  ===============  ===============
clk_core insertion, min to max      303.0 to 331.6   176.6 to 191.9
clk_core skew                       28.6             15.3
Skew in the banks region            28.6             15.2
Gate delay, largest (input)         41.7             19.0
Enable setup slack, least           460.0            662.5
Enable hold slack, least            239.4            119.9
clk_fab skew                        2.3              1.9
clk_ring skew                       3.9              3.4
==================================  ===============  ===============

8,854 of the 8,963 clk_core registers (98.8%) sit behind the four gates. The latest sinks at
SS are the SRAM clock pins, ``u_bank0.u_ram.u_macro/rclk`` at 331.6 ps.

The report was first seen to fail on two bad inputs. On the placed design, which has no tree,
it reported every gate sharing its tap net with 112 other loads and an insertion of 9,398 ps.
On a copy of the clock-stage database in which ``u_gate_drain`` was moved onto the tap net of
``u_gate_banks``, it reported::

    gate u_gate_banks shares its tap net with 1 other loads
    gate u_gate_drain shares its tap net with 1 other loads

Timing
------

Slack of the flow's own reports, one corner a session, in ps:

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup after CTS  Hold after CTS   Setup routed     Hold routed
=====  ======  ===============  ===============  ===============  ===============
func   SS      +28.1            +25.8            +30.9            +18.6
func   FF      +250.8           +2.5             +253.0           +1.9
shift  SS      +450.1           +25.8            +448.8           +18.6
shift  FF      +684.6           +2.5             +683.8           +1.9
=====  ======  ===============  ===============  ===============  ===============

No total negative slack stood at any stage. Global routing ended with no overflow (12 gcell
edges over the adjusted capacity, all with free tracks), detailed routing with no violation,
and the fix-up found nothing to repair. About 2,180 hold buffers went in, 1,443 of them after
the tree and 719 on the global routes.

Sign-off with ``--only`` on the layout, timing and deck checks passed placement, grid,
routing, parasitics, corners, slack (setup +34.0 ps, hold +5.7 ps), clocks, sdc, constrained,
exceptions, macros, drc and lvs. Electrical failed on its port buffers alone::

    fail port_buffers: 40 ports meet logic with no buffer or pad between: axis_tready, ...

The placement stage does not put buffers on the ports yet.

Faults found on the way
-----------------------

- A driver that may hang on any net from the leaf up to the gate chose the gate's own output for
  ``u_bank0``, which loaded the root of the banks tree with a wire across half the die and put the
  banks' mean at 392 ps. The choice is now held to the leaf's input and the net above it.
- The trunk's first rule asked for double width, which the router drew at the least width on
  every layer (``DRT-9973``). The rule now asks for double spacing alone, which it keeps.
- The trunk, tap and SRAM driver cells first had the names of their nets. Sign-off then found
  those 18 nets without parasitics, and they passed once the names differed.

Routed fix-up
-------------

No violation was left for the fix-up on this layout, so it was exercised once on a copy of the
routed database, timed with 30 ps more hold uncertainty than the constraints give. It found
10,826 hold misses (worst -27.5 ps), added 8,911 buffers, routed 16,231 nets again to no
violation, and left the worst hold at -4.5 ps. One round therefore need not close hold, and a
layout that still misses after it is given a second round from its own database.

Not checked
-----------

The hand-off timing views and LEF are not written yet. The constraints set no limit on
clock-path slew, so no measurement of it was made beyond sign-off's clocks check. The macro
shift that routing needed stands in a copy of the placed database only.
