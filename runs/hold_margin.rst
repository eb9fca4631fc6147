Hold margin of the routed fix-up
================================

Release 1.3 mends hold over its whole routed layout up to a floor of 9 ps, because a first trial
at 800 ps read the scan input of chain 0 at +2.3 ps in the flow and at -1.0 ps at sign-off. That
trial's layout is no longer in the build, so the gap was measured again on the release 1.3 build
of d654aa4, before its fix-up (5_2_route) and after it (6_final), at FF. Each side was timed in
scratch sessions of OpenROAD from its DEF, and one ingredient at a time was swapped between them.
The flow's timing of each path matched its own reports and fix-up log, and the sign-off side
matched the sign-off command's own figures of the release run.

Cause
-----

The port's driver and load model and the minimum input delay are not causes. Every mode's
constraints give the inputs the same BUFx4 driver, the same minimum input delay of 0 ps, the same
8 ps of uncertainty and the same derate, and swapping them moved no path. Two causes remain, each
worth about 1 ps on this path.

The port budgets take their reference register, the one nearest the clock's mean arrival, when
the constraints are read. The flow reads its constraints before its extraction and so chooses
the register on unloaded wires, while sign-off reads the extraction first. The offset is the same
for every port of one clock and takes either sign: +1.07 ps for clk_core, +0.26 ps for clk_fab and
-1.25 ps for clk_ring on 6_final, and -0.28 ps for clk_core on 5_2_route.

The router's extraction has about 10% more capacitance than sign-off's (43.2 pF against 39.1 pF
in total), with the resistance within 2%. The flow's data paths are therefore slower, which reads
as extra hold slack. This acts on every short path, not only on the ports.

scan_in[0] into u_result_fifo.memory[12][18] on 6_final at FF, in ps:

=========================================  =======  =======================  ========
component                                  flow     flow, extraction first   sign-off
=========================================  =======  =======================  ========
launch, clock latency at the reference     158.345  157.278                  157.319
port driver                                5.495    5.495                    5.426
data wires                                 1.390    1.390                    1.264
data cells                                 59.325   59.325                   58.345
capture clock at the flop                  185.247  185.247                  185.182
library hold time                          9.355    9.355                    9.191
slack                                      21.953   20.887                   19.982
=========================================  =======  =======================  ========

Reading the extraction first takes 1.07 ps off the flow's figure, and sign-off's extraction a
further 0.91 ps, which together give sign-off's figure to the femtosecond. The reverse swaps on
sign-off's side give the flow's. Over the 4,189 register-to-register hold endpoints that the flow
reads under 25 ps on 6_final, the flow reads +0.44 ps more than sign-off on average and +2.83 ps
at most. A margin confined to the scan ports would therefore not cover the extraction.

What the floor costs
--------------------

On the release 1.3 layout only one endpoint lay under 9 ps before the fix-up (scan_in[0] at
+4.3 ps, the next at +11.2 ps), and sign-off read +3.56 ps there, so the layout met hold without
the floor. The router's hold repair still buffered pins with up to +25.8 ps of slack. The fix-up
log of the release run::

    eco: before, setup 21.8 ps, hold 4.3 ps
    eco: 964 nets routed again
    eco: after, setup 21.8 ps, hold 12.8 ps

The square's routed fix-up reads the extraction first and mends hold to 3 ps, which covers the
largest extraction gap found. Each layout's fix-up was also run in a scratch folder with the
other's settings, from the same routed database:

================================  =============================  =============================
layout                            9 ps floor, constraints first  3 ps, extraction first
================================  =============================  =============================
1.5:1 (release 1.3)               hold +4.3 ps before; 386       hold +4.6 ps before; nothing
                                  buffers, 100 cells resized,    to mend, no cell
                                  +31.1 um2, 964 nets rerouted
square                            hold +8.5 ps before; 388       hold +9.1 ps before; nothing
                                  buffers, 81 cells resized,     to mend, no cell
                                  +30.5 um2, 918 nets rerouted
================================  =============================  =============================

The base keeps its floor, since its layout must not move. The square takes the second column,
and its routed fix-up copies the routed database unchanged.

Not checked
-----------

The earlier trial's +2.3 and -1.0 ps could not be measured again. The scratch sessions that
swapped the ingredients ran in OpenROAD, whose database format the layout tool's newer one
replaces, so they read the DEFs. A repair timed on sign-off's own extraction was not tried.
