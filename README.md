# pacc_slice

pacc_slice is one of the 16 slices of a SPAD FLIM camera processor, in ASAP7 at 1.125 and 1.25 GHz.
It owns a 32x32 pixel tile. Photons arrive on two valid/ready lanes, a microtime table per lane
turns each photon's TDC bin into a cosine and a sine, and eight SRAM bank engines add them into
per-pixel sums by read-modify-write with in-flight forwarding. At the end of a frame the slice
drains every pixel, divides its sums by its count, rotates the phasor by the IRF correction, labels
it with one of 12 circular phasor-plot regions and sends the frame out on a 64-bit AXI4-Stream, two
pixels a beat. An 8-bit register ring loads the tables and settings. There are three asynchronous
clocks, a planned clk_core trunk with four regional clock gates, and full scan in ten chains. The
block is implemented flat, with 10 SRAM macros, in two outlines: 1.5:1 (pacc_slice, both grades)
and square (pacc_slice_square, 1.125 GHz).

![routed pacc_slice, 1.5:1](runs/final.png) ![routed pacc_slice_square](runs/final_square.png)

## Status

This is release 1.4 of pacc_slice, at commit 5782f2c. The commits after it add run records,
documents, the testbench's clock-gate census and the power breakdown (below), and change neither the
RTL nor the layouts. Release 1.4 adds **pacc_slice_square**, the same slice in a square outline for a
camera that places the 16 slices in a 4 x 4 grid: the RTL of release 1.3 (REGIONS = 12), the same
ports on the same edges, the 1.125 GHz grade alone, with its own floorplan, pins, clock trunk,
power grid and hold margin (signoff/pacc_slice_square.toml). The 1.5:1 layout of release 1.3 is
built unchanged beside it and signed off again at both grades.

- One flow, two outlines. Each layout's settings stand in its own folder
  (flow/pacc_slice/layout.mk and plan.tcl, flow/pacc_slice_square/layout.mk and plan.tcl): build
  folder, grade, outline, pin file, macro plan, grid offsets, trunk spacing, hold margin and the
  floorplan check's targets. Synthesis, scan, placement, the tree, routing, the fix-up, fill and
  the views are shared scripts.
- Outline 138.240 x 138.240 um (80 periods of 1.728 um, 508 rows), frozen from the start. Three
  macro plans that fit were placed and routed globally (runs/square_plan.rst, runs/plan_candidates.tsv
  and the pictures runs/square_candidate_*.png). The plan has the four bank pairs in the corners
  with 32 um channels and the tables at the north edge between the north pairs: no overflow at the
  end of global routing and the engines half as far from their macro pins as in the other plans
  (specification, section Square derivative).
- Pins keep the base's edges, layers and order, each at its offset from the middle of its edge,
  and were written once from the first accepted routed layout into
  flow/pacc_slice_square/pins_release_1_4.tsv.
- The grid keeps the base's layers, pitches and offsets from the core's south-west corner, after
  offsets moved with the square's centre left the north-west bank at 3.01% of IR drop.
- Hold margin (design review L1): the gap between the router's timing and sign-off's has two
  causes of about 1 ps each, the port budgets' reference register and the router's extraction
  (runs/hold_margin.rst). The square's routed fix-up reads the extraction first and mends hold to
  3 ps. The base keeps its 9 ps floor, which cost it 386 buffers and 31.1 um2.
- The base does not move (M3). `make base-compare` builds release 1.3 (d654aa4) in a folder of its
  own and compares the DEF and netlist with the base built at the head. In the release run both
  were byte-identical. A base built with the hold floor at 8 ps failed it, and the sign-off
  command's frozen check then listed 812 changed connections and 386 moved cells
  (runs/base_compare.rst). The frozen check refuses two identical files, so on equal layouts the
  byte comparison stands alone.
- The floorplan check takes the aspect ratio, the macro plan's rules and the pin file from the
  layout's own settings, with the base's values unchanged; the utilization band, the reserved
  tracks and the spares' reach are the same for both. It runs on both layouts in CI and in
  `make signoff`. Held to the base's targets, the square fails 11 items
  (runs/floorplan_check.rst).
- The closure record of release 1.3 now names the five worst setup classes of the released layout
  at 800 ps (L2, runs/closure_release_1_3.rst).

A fresh clone of 5782f2c, with `build/` linked to an empty folder, ran `make signoff` once at four
threads, with `--record` for the square's configuration alone. It built both layouts and the
release 1.3 layout side by side, and the sign-off command gave **SIGNOFF PASS** under
signoff/pacc_slice.toml (29 passed, record 21 of 21), **SIGNOFF PASS** under
signoff/pacc_slice_1250.toml (29 passed, record 21 of 21) and **SIGNOFF PASS** under
signoff/pacc_slice_square.toml (28 passed; its record renewed the square's rows of
runs/signoff.csv). The project's checks, the floorplan check, the trunk and risk reports, the
read-back of the views (10 of 10 and 8 of 8), the equivalence of the synthesized, placed and
routed netlists of both layouts, the base comparison and the bench tests outside the command
passed in the same run (runs/signoff_release_1_4.rst). No item is open in the sign-off, so there
is no signoff/pending.

Release 1.3 builds with `git checkout d654aa4` followed by `make signoff`, release 1.2 at b976d98,
release 1.1 at fd7f786 and release 1.0 at c242676 (runs/signoff_release_1_3.rst and the records
of the earlier releases).

After release 1.4, release 1.5 (power recovery at full load) is under way. Release 1.4 remains the
release, and every figure in the table below is that of 5782f2c.

- First step, with no RTL change: the testbench's clock-gate census accepts local and port gates
  (runs/gate_census.rst), and the power of release 1.4 at full load is broken down by group, unit,
  register group and candidate gate (runs/power_release_1_4.rst). The testbench as changed then
  was locked again.
- Second step, landed in part. The RTL has 76 local and port gates under the input and banks
  gates (specification, section Local and port gates): six on each bank engine's data stages, one
  on each bank's dispatch register in the router, one on each input skid entry, and one on each
  bank SRAM's rclk and wclk. Every valid, flag, counter, sweep and reset register stays on its
  regional clock. The locked bench passes all twelve runs, with the census at 12 local gates in
  the input region and 64 in the banks region, and synthesis keeps all 80 gates once each.
- Checks of the gates, each seen to fail once: the census cases on the gated RTL
  (`make census-cases`), a checker on each bank SRAM against a read and a write of one word at
  one edge, the P1 and P2 mutants (`make gate-mutants`, killed in 12 and 11 of the 12 runs), the
  gate activity run over the workload and idle windows (`make gate-activity`,
  `make gate-activity-cases`), the abstract against release 1.4's (`make lef-compare`) and the M9
  straps over the edge macros (`make strap-check`). All run in CI or with the layout checks.
- Layout, not final. The clock trees of the gated regions are built in two passes with the input
  and banks gates on the trunk end, and the M9 straps moved to a 9.18 um pitch so that every macro
  flush with an edge has a VDD and a VSS strap over it. The first routed trials of both layouts
  (commit c1ee019) met setup and hold in the router's own timing, and on an earlier trial of the
  base with the same tree settings the sign-off command's slack and clocks checks passed at 800 ps
  (+32.7 ps setup, +12.9 ps hold; runs/gates_release_1_5.rst). The
  project's power check on those trials (typical corner, extracted wires, workload window) read
  6.559 mW of standard-cell power at full load on the base at 1.125 GHz, 7.247 mW at 1.25 GHz and
  6.628 mW on the square, against targets of 7.01, 7.77 and 7.00 mW (release 1.4: 11.695, 12.953
  and 11.670 mW), with idle at 11.73%, 11.23% and 11.44% of full load. The macros' estimate from
  their Liberty views fell from about 55.9 to 19.0 mW, since the port gates pass an edge only when
  a port is used. These are trial figures, not those of a release (runs/gates_release_1_5.rst).

The square beside the base at 888.8 ps, both from that release run:

| target (requirements) | limit | square | base (1.5:1) | source |
|---|---|---|---|---|
| outline | square, die at most 19,111 um2 (base 1.5:1, 19,021 um2) | 138.240 x 138.240 um, 19,110.3 um2 | 169.344 x 112.320 um, 19,020.7 um2 | sign-off goals |
| utilization | 51 to 55% | 53.8% | 54.3% | floorplan check |
| setup at SS, TT, FF, mode func | >= 0 | +27.9, +186.4, +260.5 ps | +110.0, +218.7, +275.1 ps | sign-off slack |
| hold at SS, TT, FF | >= 0 | +31.9, +18.6, +8.9 ps | +32.6, +21.0, +12.7 ps | sign-off slack |
| mode shift, setup at SS and hold at FF | >= 0 | +418.1, +8.9 ps | +443.9, +12.7 ps | sign-off slack |
| synthesized cells, placed cells | about 50,000 | 37,617 and 43,927 | 37,685 and 43,965 | sign-off figures |
| standard-cell area | | 7,047.8 um2 | 7,083.2 um2 | sign-off figures |
| hold buffers | | 1,593 (132.3 um2) | 1,991 (160.2 um2) | scripts/layout_figures.py |
| routed wire | | 249,875 um | 260,992 um | sign-off figures |
| SLVT share | <= 35% | 3.80% | 4.55% | project checks |
| static IR drop per rail | <= 3% | 2.15% | 1.81% | sign-off ir |
| clk_core insertion at SS | <= 350 ps | 291.4 to 315.0 ps | 291.0 to 323.2 ps | trunk report |
| clk_core skew, SS and FF | <= 80 ps | 23.6 and 18.7 ps | 32.2 and 27.1 ps | trunk report |
| clk_core flops behind the gates | >= 90% | 98.8% | 98.8% | trunk report |
| gate enables, setup (SS) and hold (FF) | >= 0 | least +490.9 and +113.0 ps | least +409.8 and +110.2 ps | trunk report |
| idle standard-cell power | <= 15% of full load | 6.57% | 6.54% | power check |
| spare cells | 1% to 2%, within about 15 um | 871 cells (2.02%), 67 clusters, 14.45 um | 845 cells (1.96%), 65 clusters, 14.50 um | floorplan check |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | the same | sign-off |
| scan | full scan, shift through every chain | 10 chains, 10,314 flops, shift passes | the same | project checks |
| equivalence with the RTL | synthesized, placed, routed | equivalent | equivalent | make equiv, equiv-placed, equiv-routed |

The base's setup of +23.9 ps at 800 ps (SS), its 6.25% idle at 1.25 GHz and its IR drop of 1.87%
at 1.25 GHz are those of release 1.3. Throughput (2000 updates per 1,000 cycles), drain (1,036
cycles), port-to-bank latency (largest 9 cycles) and credit margin (3 cycles) are RTL figures and
are the same for both layouts. Coverage is 99.6% of lines and 98.1% of branches, and the mutant
draw gives 28 of 30 and 18 of 20 under all three configurations.

What stays open or limited:

- The instance estimate of the requirements is out of reach. No REGIONS value from 4 to 12 comes
  near 50,000 synthesized cells, and 12 comes nearest (runs/regions_study.rst).
- The square was signed off at 1.125 GHz only, as asked. Its setup at SS is +27.9 ps, against
  +110.0 ps for the base, which is built against 800 ps.
- The sign-off command's frozen check cannot show two equal layouts equal, since it refuses a start
  file that equals the final one, so the base comparison rests on equal files and the frozen check
  serves only to list differences.
- Only the chosen square plan was signed off; the stacked plan was routed but not signed off, and
  the other candidate was judged at global route.
- The SRAM macros have one typical Liberty view, so every figure that rests on their timing or
  power is an estimate.
- Four mutants of the sign-off command's draw survive, 14, 24, 101 and 102 (runs/mutants.rst). The
  locked testbench never saturates a pixel through the write-behind copies or the read data, and
  never puts a pixel near a circle far from its centre; two focused runs cover these on the units
  alone.
- The spares' largest distance is 14.45 um on the square and 14.50 um on the base, within 0.6 um
  of the limit, and the checks exclude the spares by the prefix `spare_` alone. The metal-change
  stage has not been run on either layout.
- The base is timed at 800 and 888.8 ps and the square at 888.8 ps. The drain's rate at 752 ps
  rests on simulation of the RTL, which takes no setup time at the synchronizers.
- The DRC deck runs on 40 of the square's 196 windows and 41 of the base's 204, and markers in
  rules that stock blocks also break are not judged. Capture mode is neither timed nor simulated, and idle power was measured at the typical
  corner only.
- The census attributes a gate by the unit that holds it, not by the clock that reaches it, so a
  local gate fed from the ungated clk_core or from clk_fab inside a unit of a region would pass
  it. The regional gates' test enables are not checked by the bench.
- The power breakdown's savings are estimates on the release 1.4 clock tree. They leave out the
  new gates' enable logic and the tree as it will be rebuilt, and only the workload window was
  broken down.
- Release 1.5 is not built or signed off. On the trial layouts the reworked trunk report traces all
  76 gates to their own regional gate and keeps every sink behind them within 340 ps at SS, but a
  bank's loop and write-behind gates lie up to 18.0 ps apart (bank 0 of the base) and 15.8 ps (bank
  3 of the square), over the bound of 10 ps, since the tree script pads them on the placement
  estimate. The hold settings of the base, the metal-change stage on both layouts, the full
  sign-off and the release's records are still to do.
- The sign-off command's mutant draw on the gated RTL (its mutants check on the RTL of 8f0884a, run on
  this machine) passes, but with new survivors: 15, 16 and 28 of the whole-design draw (27 of 30
  caught, 86.7% by the design's own bench alone) and 98 and 101 of the control draw (18 of 20).
  They are an inverted acknowledge toggle in a synchronizer's reset, one bank's clear_busy missing
  from the sequencer's OR, a constant bit in the divider's overflow lookup and two faults in the
  drain's low-half load. No test yet kills them.
- The requirement lines that have no figure or test are listed in runs/requirements.rst, and the
  limits for chip integration in doc/integration.rst, section Open items.

## Building and testing

    make ci          # the CI test: sign-off's lock, design, bench, coverage and mutants checks
                     # (lock, design and bench of the 1.25 GHz grade and of the square), the
                     # focused runs and census cases, both layouts' flow to placement with the
                     # floorplan check, equivalence of the placed netlists, the early sign-off of both
    make signoff     # both layouts from the RTL to GDS and release 1.3 beside them, the sign-off
                     # command under all three configurations, each layout's checks, trunk and risk
                     # reports, views read back, equivalence and the census on its netlists, the
                     # base comparison and the tests below
    make gds views   # the 1.5:1 layout's GDS and hand-off views (doc/integration.rst)
    make gds views LAYOUT=pacc_slice_square  # the square's, under build/square/flow
    make base-compare        # the base built here against the build of release 1.3
    make plan-candidates     # the square's three macro plans to global route, with figures
    make regions-throughput  # the workload's figures at REGIONS = 4, 8 and 12, which must be equal
    make drain-fast          # the workload at a clk_core period of 0.752 ns
    make credit-margin       # the slots the drain holds at an issue, at 0.8888, 0.8 and 0.752 ns
    make slow-core           # backpressure with clk_core slower than clk_fab
    make latency-figure      # the largest port-to-bank latency over the bench runs at 0.8 ns
    make bank-saturation     # saturation from every forwarding source of a bank
    make region-edges        # pixels on and next to every region's circle
    make census-cases        # the clock-gate census and the bank port checker on patched copies of the RTL
    make gate-mutants        # the P1 and P2 gate mutants over every run of the bench
    make gate-activity       # each local and port gate's open edges against its loads
    make gate-activity-cases # the activity run on an enable tied open and on a wrong enable
    make lef-compare         # a layout's abstract against its release 1.4 abstract (after make views)
    make strap-check         # the M9 supply straps over every macro flush with an edge
    make trunk-report-fault  # the trunk report on a copy with four gates fed from the wrong clock
    make census-netlists     # the bench with the gate checkers on the synthesized and final netlists
    make power-breakdown     # the workload window's power by group, unit, register and local gate
    make endpoint-classes CLASS_SLACK_MAX=ps  # setup endpoints under a slack by unit and class
    make pin-file PIN_SOURCE=def PIN_SOURCE_NAME=text  # the pin file from a routed layout
    make metal-change ECO_EDIT=file  # a change in metal on the routed layout, with every other net held

Every layout target takes `LAYOUT=pacc_slice_square` for the square. `build/` holds every result.
The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).
The project needs the sign-off command `signoff`, which makes every check named by the sign-off
configurations signoff/pacc_slice.toml, signoff/pacc_slice_1250.toml and
signoff/pacc_slice_square.toml, and the open tools OpenROAD, OpenSTA, Verilator, KLayout and
ImageMagick.
