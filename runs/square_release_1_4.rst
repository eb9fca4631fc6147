Closing the square derivative
=============================

pacc_slice_square takes the RTL of release 1.3 into a square outline of 138.240 x 138.240 um at
1.125 GHz. It was synthesized against the 888.8 ps constraints, laid out under the plan chosen in
the run record Macro plan of the square derivative, and signed off under
``signoff/pacc_slice_square.toml``. Setup closed on the first layout. Three things did not: the
power grid of the first stacked plan, the floorplan check on the corner plans, and the IR drop of
the first sign-off. The hold margin was set from its causes before sign-off (run record Hold
margin of the routed fix-up).

Synthesis
---------

At 888.8 ps synthesis gave 37,627 cells (37,617 by the sign-off command's count) with 10,314
registers and an area of 8,645.3 um2 by its own estimate, and met the clock by its estimate.
Against 800 ps it had given 37,695 cells and 8,647.8 um2 and missed by 30 ps by the same
estimate. The longer clock saves 68 cells and 2.5 um2 at synthesis. The placed and routed figures
of both layouts are compared in runs/signoff_release_1_4.rst.

Power grid of the stacked plan
------------------------------

With 16 um between the tables, the first floorplan of the stacked plan stopped on the grid check::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 29 part(s) with 3629 cell and 10 block
      pins. ... (50.652, 95.040) - (51.624, 95.580) um, 4 cell and 0 block pins; ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

The 39.2 um column leaves 3.2 um on each side of the tables and their lane gap. The keep-outs of
the bank and the table take 2.2 um of it, and the 1 um strip of rows between them, which held only
end caps and taps, lies between two M5 straps. A lane gap of 18.4 um lets the two keep-outs meet,
and the floorplan passed. The chosen plan keeps that gap.

Floorplan check on the corner plans
-----------------------------------

The check failed twelve macro items on the corner plan with 35 um channels, because it paired each
bank with the nearest bank at its height, the inner bank across the centre column. It now pairs
banks on the same side of the centre line (run record Floorplan and scan check, section Targets of
the layout's own plan).

IR drop
-------

The first layout took the grid's offsets moved by the square's shift of the clock pin row and the
centre line (M6 and M8 at 3.366 um, M9 at 8.048 um). Its first full sign-off passed every check
but the record, which had no row yet, and this one::

    FAIL  ir           1 of 2 items passed, 1081 s
            fail drop/VDD: 3.009 % (at most 3), 21.1 mV at u_bank0.u_ram.u_macro (4.99, 120.912)

The worst point was the north-west bank, flush with the west edge. With the moved M9 offset, the
first VDD strap stood at x = 14.26 um, 5 um east of that macro. The west and south macros stand flush with those edges in both plans, so the grid took the
base's offsets from the core's south-west corner again, which put a VDD strap at x = 8.21 um over
the west banks. The drop fell to 2.15% at the same powers (``--only ir,timing,grid``), while setup at SS moved
from +28.8 to +27.9 ps and hold at FF from +10.4 to +8.9 ps. The worst point is now the north-east
bank, flush with the east edge, which has no VDD strap over it, as the base's worst point (an east
bank, 1.81%) has none.

Setup by class
--------------

``make endpoint-classes CLASS_SLACK_MAX=60 LAYOUT=pacc_slice_square`` on the final layout at
888.8 ps, timed at SS by the layout tool::

    endpoints: 141 with setup slack under 60 ps
    u_bank* -> u_bank* (reg)                 27      22.4  u_bank0.select_behind2 -> u_bank0.result_word[57]
    u_config -> u_classifier (reg)            7      23.2  u_config.region_radius[103] -> u_classifier.match[4]
    u_classifier -> u_classifier (reg)        8      27.2  u_classifier.g_region[11].cross_lower_s[0] -> ...square_s[23]
    u_rotator -> u_classifier (reg)          65      30.9  u_rotator.out_g[0] -> u_classifier.g_region[1].distance_g[11]
    u_divider -> u_rotator (reg)             22      35.2  u_divider.out_g[10] -> u_rotator.b_g_high[20]
    u_config -> u_rotator (reg)               4      37.0  u_config.irf_b[10] -> u_rotator.b_s_low[20]
    top -> u_input* (reg)                     8      46.1  photon0_valid -> u_input0.capture_microtime[0]

These are the classes of the base at 800 ps, in another order, with the photon inputs last at
+46.1 ps. No class needed a fix. The sign-off command's worst setup on this layout is +27.9 ps.

Hold
----

The square's fix-up reads the extraction first and mends hold to 3 ps. Its log::

    eco: before, setup 20.8 ps, hold 9.1 ps

It had nothing to mend and copied the routed database. Sign-off read +8.9 ps at FF on the same
layout, 0.2 ps under the fix-up's figure, within the 2.8 ps that the margin allows for.

Beside the base
---------------

The table is in runs/signoff_release_1_4.rst, from the release run.

Not checked
-----------

Only the chosen plan was signed off. The stacked plan was routed in detail but not signed off.
