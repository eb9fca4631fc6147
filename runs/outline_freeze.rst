Outline freeze
==============

Until the RTL was frozen, the core was sized from the synthesized cell area with 24% growth
allowed for scan, hold buffers and the clock tree. The outline is now frozen from a routed trial
of the frozen RTL (commit 4314e5d), as the plan asks: core area = (routed cells + taps +
macros) / 0.53 at 1.5:1. The trial is the ``make gds`` chain on the old outline, at 52.5%
routed utilization. Fill is left out of the count, and the layout has no decap.

Derivation
----------

The routed cells were counted on the trial's ``6_final.def`` by their LEF sizes.

======================================================  ===================================
Item                                                    Value
======================================================  ===================================
Standard cells, routed (41,698)                         6,769.6 um\ :sup:`2`
Tap cells (3,332)                                       97.2 um\ :sup:`2`
Macros (10)                                             2,949.4 um\ :sup:`2`
Together                                                9,816.2 um\ :sup:`2`
Core area wanted, 9,816.2 / 0.53                        18,521.1 um\ :sup:`2`
Core height at 1.5:1, sqrt(18,521.1 / 1.5)              111.119 um, 411.55 rows of 0.27 um
Rows, rounded                                           412, so 111.240 um
Die height, with 0.54 um margins                        112.320 um
Die width, 1.5 x 112.320 = 97.50 x 1.728 um, rounded    98 x 1.728 = 169.344 um
Core width, with 0.81 um margins                        167.724 um
Core                                                    167.724 x 111.240 um, 18,657.6 um\ :sup:`2`
Die                                                     169.344 x 112.320 um, 19,020.7 um\ :sup:`2`
======================================================  ===================================

The rounding is that of the floorplan script, to whole rows and to whole multiples of 1.728 um
in width, which hold whole sites and whole 0.192 um periods of the reserved M7 tracks. The width
falls exactly halfway between 97 and 98 periods, and the script rounds it up. The narrower die
would have given a core of 165.996 um and 53.2% on the trial's cells, and both widths lie 0.5%
from 1.5:1. The outline drops one row against the trial and keeps its width.

The frozen figures stand in ``flow/config.mk`` as ``CORE_ROWS`` and ``DIE_WIDTH``, and the
floorplan script no longer reads the synthesized area. It stops if the die width is not a
multiple of 1.728 um.

Result
------

The whole chain from the synthesized netlist to the GDS and the views was rebuilt with
``make gds views`` in 4 min 7 s, synthesis included.

============================================  ==============  ==============
Figure                                        Trial, 413      Frozen, 412
                                              rows            rows
============================================  ==============  ==============
Core (um\ :sup:`2`)                           18,703          18,658
Standard cells, routed                        41,698          41,614
Cells, taps and macros (um\ :sup:`2`)         9,816           9,800
Routed utilization                            52.5%           52.5%
Setup, func SS (ps)                           +34.8           +20.2
Hold, func SS (ps)                            +19.0           +21.8
Hold, func FF (ps)                            +5.5            +4.4
Setup, shift SS (ps)                          +481.5          +476.8
Detailed-route violations                     0               0
Worst 10 um density bin                       1.15            1.18
============================================  ==============  ==============

The final floorplan check passed every item on the rebuilt layout::

    PASS utilization: 52.5% of 18658 um2 (cells and taps 6851, macros 2949), 51 to 55% at this stage
    PASS aspect_ratio: die 169.344 x 112.320 um (1.508), core 167.724 x 111.240 um (1.508), 1.5 within 1%
    check_floorplan: 0 failed

The rebuilt layout lost 14.6 ps of setup slack in the functional mode at SS, with nearly the
same cells in a core 0.27 um lower. Its worst path now lies in the classifier::

    20.2 u_classifier.g_region[1].distance_s[9] to u_classifier.g_region[1].high_low_s[10]
    22.5 u_result_fifo.read_pointer_in_core[1] to u_drain.outstanding[6]
    23.8 u_divider.out_g[2] to u_rotator.a_g_low[19]

Slack is taken from the layout's own reports here, and sign-off's figures are in the sign-off
run records.
