Equivalence and early constraint checks
=======================================

The synthesized netlist and the placed netlist are each proved equal to the RTL with scan_en
held at 0 and the three clocks free, so glitches and clock-domain crossings are left to other
checks. The placed netlist carries the scan flops, the stitched chains and the tap cells. Its scan
outputs are taken off both sides, because stitching drives them from the chains while the RTL
ties them low. The constraints of both modes are then read on the placed layout by the early
sign-off run.

===============================================  =========================  ==========
Netlist                                          Result                     Time
===============================================  =========================  ==========
synthesized, REGIONS = 12                        equal                      13 s
placed and stitched (``build/flow/3_place.v``)   equal, 3,332 taps dropped  20 s
routed and filled (``build/flow/6_final.v``)     equal                      15 s
synthesized with one XOR changed to XNOR         different at axis_tdata    7 min 50 s
placed from a netlist older than the RTL         no answer                  12 min
routed from a placement older than the RTL       different at ring_out      8 min
===============================================  =========================  ==========

The early sign-off run on ``build/flow/3_place.def`` passed lock, taps, constrained, exceptions
and sdc in both modes, with 41,092 timed endpoints and 12 exceptions covering 3,208 endpoints.

Cause and fix
-------------

The first placed netlist that was tried had been placed from an earlier synthesis, before the
last result FIFO change reached the RTL. The check ran for 12 minutes and ended without an
answer, not with a difference. A routed trial from a placement older than the ring output change
ended with a difference at ring_out_valid after 8 minutes. A stale netlist therefore shows as
either a missing proof or a fault, so the layout must always start from the current synthesis,
the routed netlist is proved against the RTL that it was synthesized from, and only a pass
counts.

The first early run on a stitched placement failed sdc in the functional mode, because the scan
inputs had input delays but no port limit there. Taking the delays off failed constrained
instead. A functional port budget for the scan ports in the sign-off configuration fixed both.

Unchecked
---------

The comparison covers the functional mode only, so the shift paths rest on the scan shift
simulation. The routed netlist of 16:43 was also proved against the RTL after the last ring node
change, in 14 s.
