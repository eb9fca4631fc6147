Runs
====

One row for each layout run that decided something. Its record, named in the first column, gives
the cause, the fix and the figures before and after. Slacks are at the SS corner in ps, setup in
mode func, and before the clock tree they are taken with ideal clocks. Overflow is that of the
global router, and the area is the core's with its utilization (cells, taps and macros).

====================  ================  ========  ========  ========  ========  =====  ======================
Run                   Stage reached     WNS       TNS       Hold      Overflow  DRC    Area (um\ :sup:`2`)
====================  ================  ========  ========  ========  ========  =====  ======================
place_first           placement         +23.7     0         +13.2     0         --     18,703 (51.0%)
place_seeded          placement         +22.7     0         +2.5      0         --     18,703 (51.0%)
place_second          placement         +57.1     0         +19.8     0         --     18,703 (51.3%)
place_ports           placement         +45.5     0         +22.5     0         --     18,703 (51.3%)
route_bank_pins       detailed route    --        --        --        0         589    18,703 (51.0%)
trunk_first           GDS               +30.9     0         +18.6     0         0      18,703 (52.4%)
sram_clock_lead       GDS               +34.8     0         +19.0     0         0      18,703 (52.5%)
outline_freeze        GDS               +20.2     0         +21.8     0         0      18,658 (52.5%)
signoff_first         sign-off          +26.4     0         +20.7     0         0      18,658 (52.5%)
signoff_clean         sign-off          +41.0     0         +20.4     0         0      18,658 (52.2%)
spares                GDS               +15.3     0         +32.3     0         0      18,658 (53.0%)
eco_stage             GDS               +15.3     0         +32.3     0         0      18,658 (53.0%)
signoff_release_1_1   sign-off          +29.1     0         +31.4     0         0      18,658 (52.7%)
drain_release_1_2     GDS               +27.1     0         +27.0     0         0      18,658 (53.6%)
signoff_release_1_2   sign-off          +34.6     0         +23.1     0         0      18,658 (53.6%)
closure_release_1_3   sign-off timing   -51.5     -2,263    +23.1     --        --     18,658 (53.6%)
closure_release_1_3   sign-off timing   +27.7     0         --        0         0      18,658 (54.1%)
signoff_release_1_3   sign-off          +23.9     0         +32.6     0         0      18,658 (54.3%)
square_plan           global route      +18.1     0         --        23        --     18,739 (52.7%)
square_plan           global route      +25.4     0         --        34        --     18,739 (52.6%)
square_plan           global route      +14.8     0         --        0         --     18,739 (52.7%)
square_plan           GDS               +33.7     0         +39.8     0         0      18,739 (--)
square_release_1_4    sign-off          +28.8     0         +32.2     0         0      18,739 (53.8%)
signoff_release_1_4   sign-off          +27.9     0         +31.9     0         0      18,739 (53.8%)
signoff_release_1_4   sign-off          +23.9     0         +32.6     0         0      18,658 (54.3%)
gates_release_1_5     GDS               +24.9     0         +35.6     --        --     18,658 (--)
gates_release_1_5     GDS               +22.1     0         +25.7     --        --     18,739 (--)
signoff_release_1_5   sign-off          +23.8     0         +33.8     0         0      18,739 (53.8%)
signoff_release_1_5   sign-off          +37.5     0         +34.0     0         0      18,658 (54.1%)
signoff_release_1_6   sign-off          +38.4     0         +29.0     0         0      18,739 (53.4%)
signoff_release_1_6   sign-off          +30.5     0         +31.4     0         0      18,658 (53.7%)
square_1250           sign-off          +28.5     0         +23.2     0         0      18,739 (53.6%)
signoff_release_1_7   sign-off          +28.5     0         +23.2     0         0      18,739 (53.6%)
signoff_release_1_7   sign-off          +30.5     0         +31.4     0         0      18,658 (53.7%)
signoff_held_layouts  sign-off          +28.5     0         +23.2     0         0      18,739 (53.6%)
signoff_held_layouts  sign-off          +30.5     0         +31.4     0         0      18,658 (53.7%)
trunk_split_1_8       sign-off          +29.5     0         +15.9     0         0      18,658 (54.0%)
signoff_release_1_8   sign-off          +32.0     0         +25.8     0         0      18,739 (53.5%)
signoff_release_1_8   sign-off          +31.2     0         +17.4     0         0      18,658 (53.9%)
====================  ================  ========  ========  ========  ========  =====  ======================

A dash marks a figure that the run did not reach. The sign-off rows give the slack check's
figures and the placement check's utilization. The rows from spares on belong to release 1.1:
spares is the base with its spare cells, eco_stage the metal-only change on it (the stage
reports' func SS slack of both layouts is the same), and signoff_release_1_1 the empty-build run
of both. drain_release_1_2 is the layout of release 1.2 with the 20-word result FIFO and the
saturated label in the RTL, from the flow's final reports, and signoff_release_1_2 its empty-build
run. The two gates_release_1_5 rows are the trial layouts of the gated RTL, base and square, from
the flow's final reports, the base's setup at 800 ps, and the two signoff_release_1_5 rows the
release run of release 1.5, square and base. The two signoff_release_1_6 rows are the release run
of release 1.6, square and base, the base's setup at 800 ps; the layouts that chose its clock tree
and scan order are described in that run record, section Choosing the fixes. square_1250 is
attempt 1 of the square built against 800 ps (run record The square at the 1.25 GHz grade), and
the two signoff_release_1_7 rows the release run of release 1.7, square and base, both with their
setup at 800 ps. The two signoff_held_layouts rows are the empty-build run of commit 88915a6,
square and base, which also built the square of release 1.6 and held all three layouts to their
releases; both signed-off layouts equal release 1.7's, and so do their figures. trunk_split_1_8
is the base of the first empty-build run of the mended RTL (commit 486f2a8), which passed the
sign-off command and failed the trunk report's loop-gate target, and the two signoff_release_1_8
rows are the release run of release 1.8, square and base, both with their setup at 800 ps.

The rows of release 1.3 are timed at a clk_core period of 800 ps. The first closure_release_1_3
row is the release 1.2 layout timed at 800 ps without any change, which opens the run record; the
second is the first layout of release 1.3 (pins by edge ranges, before the hold floor), which met
setup and missed hold at FF by 1.0 ps. signoff_release_1_3 is the empty-build run, whose setup
at 888.8 ps is +110.0 ps.

The rows of release 1.4 from square_plan on belong to the square derivative, timed at 888.8 ps,
except the last. The three global-route rows are the candidate plans (stacked pairs, pairs in the
corners with the tables in the middle band, pairs in the corners with the tables at the north
edge), with the utilization of their placement, and the GDS row is the stacked plan routed to the
end with the layout tool's final reports. square_release_1_4 is the chosen plan's first sign-off,
which failed on IR drop (3.01%) before the grid took the base's offsets.
The first signoff_release_1_4 row is the square in the empty-build release run and the second the
1.5:1 base in the same run, at 800 ps.

Records
-------

Each record below is named in the other documents by its title. The release records hold the
empty-build ``make signoff`` of each release with its check lines, project steps and what was not
run, and the README's targets table takes its figures from Sign-off of release 1.6.

=============================  ====================================================================
File                           Record
=============================  ====================================================================
synthesis.rst                  Synthesis of the whole top
size.rst                       Synthesized size
regions_study.rst              Region count against the size target
equivalence.rst                Equivalence and early constraint checks
floorplan_check.rst            Floorplan and constraint checks on bad inputs
place_first.rst                First placement of the full netlist
place_seeded.rst               Placement seeded by the plan's regions
place_second.rst               Placement after the scan-output exception
place_ports.rst                Macro pin edges and port buffers
route_bank_pins.rst            Detailed routing at the west inner banks
trunk_first.rst                First routed trial of the clock trunk
sram_clock_lead.rst            SRAM clocks ahead of their leaves
outline_freeze.rst             Outline freeze
signoff_first.rst              First whole sign-off
project_checks.rst             Project checks
views_readback.rst             Hand-off views read back
signoff_clean.rst              Sign-off from an empty build (release 1.0)
trunk_release.rst              Trunk report of release 1.0
spares.rst                     Spare cells in the base of release 1.1
eco_label_test.rst             Saturated label test
eco_stage.rst                  Metal-only change of the saturated label
signoff_release_1_1.rst        Sign-off of release 1.1
trunk_release_1_1.rst          Clock trunk report of release 1.1
drain_release_1_2.rst          The drain at one pixel a cycle
signoff_release_1_2.rst        Sign-off of release 1.2
trunk_release_1_2.rst          Clock trunk report of release 1.2
closure_release_1_3.rst        Closing the 1.25 GHz grade
hold_margin.rst                Hold margin of the routed fix-up
signoff_release_1_3.rst        Sign-off of release 1.3
trunk_release_1_3.rst          Clock trunk report of release 1.3
square_plan.rst                Macro plan of the square derivative
square_release_1_4.rst         Closing the square derivative
base_compare.rst               The base against release 1.3
signoff_release_1_4.rst        Sign-off of release 1.4
power_release_1_4.rst          Power of release 1.4 at full load
gate_census.rst                Clock gate census for local and port gates
gates_release_1_5.rst          Local and port gates, second step of release 1.5
signoff_release_1_5.rst        Sign-off of release 1.5
trunk_release_1_5.rst          Trunk report of release 1.5
hold_classes.rst               Hold buffers by cause in releases 1.4 and 1.5
signoff_release_1_6.rst        Sign-off of release 1.6
signoff_release_1_7.rst        Sign-off of release 1.7
signoff_held_layouts.rst       Sign-off at the head with three layouts held to their releases
signoff_release_1_8.rst        Sign-off of release 1.8
trunk_release_1_6.rst          Trunk report of release 1.6
square_1250.rst                The square at the 1.25 GHz grade
mutants.rst                    Mutants
requirements.rst               Requirements against figures
=============================  ====================================================================

The other files are the sign-off command's rows of every configuration (``signoff.csv``), the
figures of the square's plan candidates (``plan_candidates.tsv``), the endpoint reports of the
release 1.6 square and base at 800 ps (``square_1250/``) and the pictures that the records show.
The routed layouts of release 1.8 with their clock gates marked (``final.png`` and
``final_square.png``) are shown in the integration notes, section Release 1.8, the square of
release 1.7 (``final_square_1_7.png``) in its section Release 1.7, and the layouts of release 1.6
(``final_1_6.png`` and ``final_square_1_6.png``) with the clk_core sinks by arrival beside release
1.5 (``sinks_pacc_slice_1_6.png`` and ``sinks_pacc_slice_square_1_6.png``) in its section Release
1.6.
