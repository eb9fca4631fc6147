Macro pin edges and port buffers
================================

Two findings from the first routed trial changed the placement stage. Detailed routing stopped
with 589 markers, all on M4 beside the pins of u_bank1 and u_bank3, where an M5 track crossed the
24 nm pin edge of each macro at x = 44.172 um. The router dropped a via into the pin there, and
its M4 enclosure ran into the macro's supply rectangles. Sign-off's electrical check also failed
``port_buffers``, because 36 ports met logic with no buffer between.

The macros are now moved by the least whole nanometres that keep every M5 track at least 6 nm
clear of their pin edges, and a flush macro only away from its core edge. A buffer is put on every
port but the three clocks right after stitching, before the timing-driven placement.

========================  ====================  ====================
Macro                     Before (x, um)        After (x, um)
========================  ====================  ====================
u_bank0, u_bank2 (MY)     0.810                 0.810
u_bank1, u_bank3 (R0)     44.170                44.179
u_bank4, u_bank6 (MY)     116.814               116.819
u_bank5, u_bank7 (R0)     160.174               160.157
u_input0 (MY)             68.312                68.301
u_input1 (R0)             92.672                92.669
========================  ====================  ====================

The trial route with u_bank1 and u_bank3 moved by 8 nm had no marker. The placement with both
changes, compared with ``place_second``:

=============================================  ==============  ==============
Figure                                         place_second    place_ports
=============================================  ==============  ==============
Port buffers                                   0               64 in, 87 out
Setup, func, worst slack                       +57.1 ps        +45.5 ps
Hold, ideal clocks                             +19.8 ps        +22.5 ps
Setup, shift, worst slack                      +491.6 ps       +484.0 ps
Global route overflow, first pass and final    396, 0          399, 0
Die above the detailed router's capacity       0.6%            0.6%
Floorplan check                                passed          passed
Placed netlist against the RTL                 equivalent      equivalent
=============================================  ==============  ==============

The buffers cost 11.6 ps on the worst path. The flush banks on the east side now stand 17 nm
inside the core edge, within the check's 50 nm. Detailed routing of this placement is left to
the routing stage.
