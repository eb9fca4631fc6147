Floorplan and constraint checks on bad inputs
=============================================

The floorplan check (``scripts/check_floorplan.tcl``, run by ``make check-floorplan``) and the
constraint checks of the timing reports (``flow/report.tcl``) were each run once on an input
made wrong on purpose, to see them fail. The bad inputs were scratch copies and are not kept.

Floorplan check
---------------

A copy of the placed DEF of ``place_first`` was edited in two places. u_bank1's macro was turned
from N to FN, so that its pins face away from its partner, and a VDD strap on M7 was added at
x = 76.816 um, which is reserved track 400. The check then failed on both, and on nothing else::

    FAIL bank_facing: u_bank0.u_ram.u_macro faces east, partner u_bank1.u_ram.u_macro faces east
    FAIL bank_facing: u_bank1.u_ram.u_macro faces east, partner u_bank0.u_ram.u_macro faces east
      VDD special shape at 76.8 10.0
    FAIL reserved_tracks: 1 of 16948 M7 shapes on a reserved track
    check_floorplan: 3 failed

It exited with 1. On the unedited DEF it passes all items and exits with 0.

That test moved a special wire only. The routed wires of signal nets were not seen at all,
because the loop over a net's wire asked for shapes without first stepping to a path, so the
items signal_layers and reserved_tracks counted pins and supply shapes alone (16,926 M7 shapes
on the final layout of the first sign-off). The loop now steps through every path of each wire.
On the final DEF of the layout with design review R22 in, the check counts 22,160 M7 shapes and
none on a reserved track. In a copy of that DEF, one routed M7 segment of net ``_00217_`` was
moved from x = 50.064 um to 50.128 um, which is a reserved track, and the check failed on it
alone::

      _00217_ wire at 50.112 75.072
    FAIL reserved_tracks: 1 of 22160 M7 shapes on a reserved track
    check_floorplan: 1 failed

Constraint checks
-----------------

A constraint file that sources the functional constraints and adds
``set_false_path -from [get_ports photon2_valid]`` failed on the query that matches nothing::

    constraints: 1 object queries, 1 empty
    constraints: matches nothing: build/pnr/scratch/bad/bad.sdc: get_ports photon2_valid

A constraint file with clk_core alone, and no clk_fab, clk_ring or port delays, failed on 11,888
endpoints without a timed path, the first of them ``axis_tdata[0]``. Both runs exited with 1.

Pin file
--------

The pin_file item compares every signal pin with the pin file written from the routed layout of
release 1.2. In a copy of a floorplan DEF built from the file, pin photon0_pixel[3] was moved by
three M5 tracks, from x = 83.964 um to 84.108 um, and the check failed on it alone::

    FAIL pin_file: 153 of 154 pins as in pins_release_1_2.tsv, 1 differing, 0 listed but absent,
      0 not listed, 0 lines unread {photon0_pixel[3] INPUT M5 (84.096 112.236 84.120 112.320)
      against INPUT M5 (83.952 112.236 83.976 112.320)}
    check_floorplan: 1 failed

It also failed on copies of the pin file with the file missing, a row with a coordinate that is
not an integer, a row for a port that does not exist and the row of scan_out[9] removed. On the
unedited floorplan, on the final layout of release 1.2 and on that of release 1.3 it passes with
154 of 154 pins.

Targets of the layout's own plan
--------------------------------

From release 1.4 the check takes the aspect ratio, the plan's bank channel, the place of the
tables, the count of keep-outs in the bank gaps and the pin file from the layout's own settings
(``flow/pacc_slice/plan.tcl`` and ``flow/pacc_slice_square/plan.tcl`` with their layout.mk). Held
to the base's targets, the final layout of the square failed 11 items::

    FAIL aspect_ratio: die 138.240 x 138.240 um (1.000), core 136.620 x 137.160 um (0.996), 1.5 within 1%
    FAIL bank_channel: u_bank0.u_ram.u_macro channel 31.99 um, 30 to 40 and 35.0 within 0.1
      (and the same for the seven other banks)
    FAIL gap_blockage: 0 soft blockages across mid-height in the bank blocks, 2 in the plan
    FAIL pin_file: 0 of 154 pins as in pins_release_1_2.tsv, 154 differing, ...
    check_floorplan: 11 failed

Under its own targets the same layout passed every item, and the base's final layout still
passes under the base's. The first run of the candidate with the pairs in the corners and the
tables in the middle band also showed that the check paired each bank with the nearest bank at
its height, which across a 33.2 um centre column is the inner bank of the other side. The check
now pairs banks on the same side of the centre line only.
