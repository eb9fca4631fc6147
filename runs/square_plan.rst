Macro plan of the square derivative
===================================

The square's synthesized netlist (888.8 ps constraints, 37,627 cells with 10,314 registers, area
8,645.3 um2 by the synthesis estimate) was taken to global route under three macro plans by
``make plan-candidates``, each in a folder of its own. The outline (138.240 x 138.240 um, 508
rows), the pins moved from the base's pin file, the grid, the trunk rule and the spares were the
same in all three. runs/plan_candidates.tsv holds the rows that the target wrote, and the
specification (section Square derivative, Macro fit) derives the fits.

Candidates
----------

Stacked pairs. Two pairs on each side, one above the other, with 32 um channels and the 14 um
gap at mid-height under a soft keep-out, the tables flush with the north edge in the 39.2 um
centre column.

.. image:: square_candidate_stacked.png
   :width: 480

Pairs in the corners, tables in the middle band. The base's 35 um channels, the tables just below
the north pairs, with the gates at the core's centre between them.

.. image:: square_candidate_corners_middle.png
   :width: 480

Pairs in the corners, tables at the north edge. 32 um channels, the tables flush with the north
edge between the north pairs, the middle band open.

.. image:: square_candidate_corners_north.png
   :width: 480

Figures
-------

The placement figures come from scripts/plan_figures.tcl on each candidate's clock tree stage,
the rest from its global route log. The setup slack is the global route's estimate at SS with
888.8 ps.

================  ==========  ==========  ==========  ========  ======  ========  ========  ========
candidate         HPWL        global      overflow,   overflow  setup   trunk     regional  engine to
                              route wire  first       at end    SS      reach     reach     macro pins
================  ==========  ==========  ==========  ========  ======  ========  ========  ========
stacked           212,927 um  337,601 um  4,541       23        +18.1   73.7 um   122.7 um  49.6 um
corners, middle   230,657 um  356,649 um  2,887       34        +25.4   73.7 um   130.0 um  50.3 um
corners, north    216,454 um  337,356 um  843         0         +14.8   73.7 um   130.0 um  22.3 um
================  ==========  ==========  ==========  ========  ======  ========  ========  ========

Each placement passed the floorplan check with the macro items of its own plan (utilization
52.6 to 52.7% at placement, spare reach 14.39 to 14.55 um).

The first run of the middle-band plan failed the check's pairing items: the check took each
bank's partner as the nearest bank at its height, which across a 33.2 um centre column is the
inner bank of the other side. The check now pairs banks on the same side of the centre line only,
and the base's check still passes.

Choice
------

The plan is the corners with the tables north, for the reasons in the specification: the
cleanest global route (no overflow at the end, a third of the next plan's first overflow), the
shortest wire, equal with the stacked pairs, and engines at half the distance from their macro
pins of the other plans. Its global-route setup estimate is the lowest of the three by 3.3 ps.

A run of the stacked plan to the end, before the choice, routed with no violation and gave
+33.7 ps setup at SS and +14.4 ps hold at FF on the layout tool's timing, so that plan also
closes. The chosen plan's layout is recorded in runs/signoff_release_1_4.rst.

Not done
--------

The candidates were judged at global route. Only the stacked plan and the chosen plan were routed
in detail, and only the chosen one was signed off.
