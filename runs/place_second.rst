Placement after the scan-output exception
=========================================

In ``place_first`` the layout constraints, where scan_en is free, held a path from scan_en
through the scan-output gates to scan_out[8] and scan_out[9] under the clock-crossing bound, at
-4,563.5 ps, which repair chased although no mode has it. The layout constraints now cut it with
``set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]``, for the reason given
there, and give scan_en a zero input delay, since only its buffer tree needs a budget. This run
repeated ``make check-floorplan picture`` on that and on the RTL of the time, which had changed
in the ring node, the settings registers and other units since ``place_first``. The outline
stayed the same.

.. image:: place_second.png
   :width: 720

====================================================  ==============  ==============
Figure                                                place_first     place_second
====================================================  ==============  ==============
Setup, layout constraints, worst slack                -4,563.5 ps     +57.1 ps
Setup, layout constraints, TNS                        -6,033.4 ps     0
Setup, func, worst slack                              +23.7 ps        +57.1 ps
Hold, func, ideal clocks                              +13.2 ps        +19.8 ps
Setup, shift, worst slack                             +458.3 ps       +491.6 ps
Hold, shift, ideal clocks                             +13.2 ps        +20.7 ps
Standard cells after placement                        38,502          39,306
SLVT share                                            6.6%            8.2%
Utilization                                           51.0%           51.3%
Worst 10 um density bin                               0.61            0.62
Global route overflow, first pass and final           843, 0          396, 0
Die above the detailed router's capacity              1.1%            0.6%
====================================================  ==============  ==============

With the false path, the layout constraints and mode func agree on the worst path again. It now
runs from the region centres of the settings registers into the classifier's distance
subtractors::

    57.1 | u_config.region_centre[144]$_SDFFE_PP0P_ | u_classifier.g_region[6].distance_g[11]$_DFF_P_
    59.3 | u_config.region_centre[144]$_SDFFE_PP0P_ | u_classifier.g_region[6].distance_g[10]$_DFF_P_

The rotator's partial products, the worst paths of ``place_first``, no longer lead. Part of the
gain is repair, which no longer spent its passes on the cut path, and part may come from the
netlist of the newer RTL, so the difference in func slack is not all the exception's. The
placement of the units is as before: the bank engines beside their macros, the classifier spread
from 4 to 112 um in height, and the divider and the rotator on the east side.

Not checked
-----------

As in ``place_first``: no clock tree, routing, FF corner or IR drop, and hold with ideal clocks.
