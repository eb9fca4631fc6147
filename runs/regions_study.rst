Region count against the size target
====================================

The size target is about 50,000 synthesized standard cells, and REGIONS (4 to 12) was to be set
to the value that comes nearest. The whole top was synthesized once for each value, with every
other setting fixed. The counts are in ``size.rst``.

Result
------

No value in the allowed range comes near 50,000. REGIONS = 12 comes nearest with 36,555 standard
cells, 27% short of the target, and the design's default is set to 12. Each region adds between
840 and 1,410 cells, 1,130 on average, so the target would need about 24 regions, beyond the
allowed range and beyond the 4-bit label, whose codes D to F are reserved. Neither the function
nor the logic was padded to close the gap.

The shortfall comes from the plan's unit estimates, which the synthesized units undercut. The
units were synthesized alone at 888.8 ps to compare:

====================================================  ========  ===========
Units                                                 Plan      Synthesized
====================================================  ========  ===========
photon_input (two) and bank_router                    3,000     1,853
bank_engine (eight)                                   20,000    9,536
frame_drain, phasor_divider, phasor_rotator           12,000    5,768
region_classifier, 8 regions                          8,000     6,278
result FIFO, output, ring, bridge, settings, control  5,000     8,387
Total at REGIONS = 8                                  48,000    31,822
====================================================  ========  ===========

Unchecked
---------

The counts come from synthesis alone. The routed count, with scan, hold buffers, the clock tree
and taps, is reported by the layout runs. Timing was only estimated by synthesis, which put
clk_core between 2 and 33 ps short at every value (at most 4% of the period). No layout was run for a value other than
the one chosen.
