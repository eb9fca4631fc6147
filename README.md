# pacc_slice

pacc_slice is one of the 16 slices of a SPAD FLIM camera processor, in ASAP7 at 1.125 and 1.25 GHz.
It owns a 32x32 pixel tile. Photons arrive on two valid/ready lanes, a microtime table per lane
turns each photon's TDC bin into a cosine and a sine, and eight SRAM bank engines add them into
per-pixel sums by read-modify-write with in-flight forwarding. At the end of a frame the slice
drains every pixel, divides its sums by its count, rotates the phasor by the IRF correction, labels
it with one of 12 circular phasor-plot regions and sends the frame out on a 64-bit AXI4-Stream, two
pixels a beat. An 8-bit register ring loads the tables and settings. There are three asynchronous
clocks, a planned clk_core trunk with four regional clock gates and, under two of them, 76 local
and port gates on the idle data registers and the bank SRAM ports, and full scan in ten chains. The
block is implemented flat, with 10 SRAM macros, in two outlines: 1.5:1 (pacc_slice, both grades)
and square (pacc_slice_square, 1.125 GHz).

![routed pacc_slice, 1.5:1](runs/final.png) ![routed pacc_slice_square](runs/final_square.png)

The pictures mark the four regional clock gates (white rings), the 60 local gates (yellow rings)
and the 16 port gates (magenta squares) of release 1.5.

## Status

This is release 1.5 of pacc_slice, at commit 9d034d4. It gates the clocks of the data registers
and the bank SRAM ports that idle at full load, at the function, throughput, latency, ports, pins,
outlines and grades of release 1.4, on both layouts: the 1.5:1 layout (pacc_slice, built against
800 ps and signed off at 888.8 and 800 ps) and the square (pacc_slice_square, 888.8 ps).

- 76 local and port gates stand under the input and banks gates (specification, section Local
  and port gates): six on each bank engine's data stages, one on each bank's dispatch register in
  the router, one on each input skid entry, and one on each bank SRAM's rclk and wclk. Each is a
  clock_gate instance with scan_en as its test enable. Every valid, flag, counter, sweep and reset
  register stays on its regional clock, and each register's gate is enabled by the valid of the
  data that it loads.
- Standard-cell power at full load (project power check, typical corner, workload window) fell
  from 11.695 to 6.642 mW on the base at 1.125 GHz, from 12.953 to 7.338 mW at 1.25 GHz and from
  11.670 to 6.631 mW on the square, under the targets of 7.01, 7.77 and 7.00 mW (0.60 of release
  1.4). Idle is 11.63%, 11.12% and 11.47% of the new full load (limit 15%).
- The clock trees build each local gate's buffer first and the input and banks trees around them,
  with the two regional gates on the trunk end; a bank's loop and write-behind gates are padded
  together on the placement estimate and again on the global routes. The trunk report traces
  every local and port gate to its own regional gate and holds the limits of the plan's clock
  budget (run record Trunk report of release 1.5).
- The M9 straps stand at a 9.18 um pitch, so that every macro flush with an edge has a VDD and a
  VSS strap over it, and IR drop fell to 0.89%, 0.96% and 0.80%. The supply pins move with them;
  every signal pin, the obstructions and the outline equal release 1.4's (`make lef-compare`).
- The base takes the square's routed fix-up and no longer equals release 1.3. `make signoff`
  builds no earlier release, and `make base-compare` stays as a target that names the release it
  compares against.

A fresh clone of b5eed97, with `build/` linked to an empty folder, ran `make signoff` once at four
threads, with `--record` for all three configurations. It built both layouts side by side, and
the sign-off command gave **SIGNOFF PASS** under signoff/pacc_slice.toml,
signoff/pacc_slice_1250.toml and signoff/pacc_slice_square.toml (28 passed each; the record
renewed all three configurations' rows of runs/signoff.csv). The base's trunk report on a faulty
copy could not start, since the Makefile read its target before the back end's settings;
9d034d4 moves that include and changes nothing else. The clone was brought to 9d034d4 during the
run, so the square's layout checks and the bench tests ran there, and the base's fault step was
run again on the same build and passed. Every other step passed: the project's checks, the
floorplan check, the trunk and risk reports, the read-back of the views (10 of 10 and 8 of 8), the
equivalence of the synthesized, placed and routed netlists of both layouts, the census on their
netlists, the abstracts against release 1.4's and the M9 strap check, and the bench tests outside
the command. `make metal-change-trial` then ran on both release layouts (N2). The run took 3,627 s
(runs/signoff_release_1_5.rst, with the compare table of release 1.4 and release 1.5). A second
fresh clone, of e46fc76 (9d034d4 with the release's records), ran `make signoff` once more from an
empty build with `SIGNOFF_FLAGS="--record -j 4"`: exit 0 after 4,238 s, SIGNOFF PASS under all three
configurations and every step passing, with both layouts byte-identical to the first run's and the
same rows written to runs/signoff.csv.

Release 1.4 builds with `git checkout 5782f2c` followed by `make signoff`, release 1.3 at d654aa4,
release 1.2 at b976d98, release 1.1 at fd7f786 and release 1.0 at c242676 (runs/signoff_release_1_4.rst
and the records of the earlier releases).

Both layouts from that run, the base at 888.8 ps unless named:

| target (requirements) | limit | square | base (1.5:1) | source |
|---|---|---|---|---|
| outline | square, die at most 19,111 um2 (base 1.5:1, 19,021 um2) | 138.240 x 138.240 um, 19,110.3 um2 | 169.344 x 112.320 um, 19,020.7 um2 | sign-off goals |
| utilization | 51 to 55% | 53.8% | 54.1% | floorplan check |
| setup at SS, TT, FF, mode func | >= 0 | +23.8, +164.5, +235.9 ps | +123.6, +230.0, +285.1 ps; at 800 ps +37.5, +143.9, +199.0 ps | sign-off slack |
| hold at SS, TT, FF | >= 0 | +33.8, +20.8, +10.5 ps | +34.0, +20.0, +9.6 ps | sign-off slack |
| mode shift, setup at SS and hold at FF | >= 0 | +413.5, +10.5 ps | +431.6, +9.6 ps | sign-off slack |
| synthesized cells, placed cells | about 50,000 | 36,966 and 43,718 | 36,989 and 43,441 | sign-off figures |
| standard-cell area | | 7,039.5 um2 | 7,054.3 um2 | sign-off figures |
| hold buffers | | 2,103 (172.3 um2) | 2,239 (175.4 um2) | scripts/layout_figures.py |
| routed wire | | 244,119 um | 258,744 um | sign-off figures |
| SLVT share | <= 35% | 3.25% | 6.68% | project checks |
| static IR drop per rail | <= 3% | 0.80% | 0.89%, 0.96% at 1.25 GHz | sign-off ir |
| clk_core insertion at SS | <= 350 ps (340 behind a local or port gate) | 277.6 to 340.0 ps | 283.3 to 335.1 ps | trunk report |
| clk_core skew, SS and FF | <= 80 ps | 62.4 and 38.8 ps | 51.8 and 32.4 ps | trunk report |
| loop and write-behind gates of a bank, SS and FF | <= 10 ps apart | 7.2 and 6.4 ps | 6.1 and 5.8 ps | trunk report |
| clk_core flops behind the gates | >= 90% | 98.8% | 98.8% | trunk report |
| gate enables, setup (SS) and hold (FF), every gate | >= 0 | least +120.2 and +65.7 ps | least +75.8 and +63.3 ps (800 ps) | trunk report |
| standard-cell power at full load | <= 0.60 of release 1.4 (7.00; 7.01 and 7.77 mW) | 6.631 mW | 6.642 mW; 7.338 mW at 1.25 GHz | power check |
| idle standard-cell power | <= 15% of full load | 11.47% | 11.63%; 11.12% at 1.25 GHz | power check |
| spare cells | 1% to 2%, within about 15 um | 871 cells (1.99%), 67 clusters, 14.45 um | 845 cells (1.95%), 65 clusters, 14.50 um | floorplan check |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | the same | sign-off |
| scan | full scan, shift through every chain | 10 chains, 10,314 flops, shift passes | the same | project checks |
| equivalence with the RTL | synthesized, placed, routed | equivalent | equivalent | make equiv, equiv-placed, equiv-routed |

Throughput (2000 updates per 1,000 cycles), drain (1,036 cycles), port-to-bank latency (largest 9
cycles) and credit margin are RTL figures and are the same for both layouts. Coverage is 99.6% of
lines and 98.1% of branches, and the mutant draw gives 28 of 30 and 19 of 20 under all three
configurations. The sign-off command's power figure, which averages the whole workload run and
adds the requirements' fixed macro powers, is 43.554, 46.327 and 43.433 mW (67.322, 69.340 and
67.240 mW in release 1.4).

What stays open or limited:

- The instance estimate of the requirements is out of reach. No REGIONS value from 4 to 12 comes
  near 50,000 synthesized cells, and 12 comes nearest (runs/regions_study.rst).
- The square was signed off at 1.125 GHz only, as asked. Its setup at SS is +23.8 ps, against
  +123.6 ps for the base, which is built against 800 ps. Its latest register behind a local gate is
  at 340.0 ps, the plan's budget itself.
- Hold buffers rose to 2,239 on the base and 2,103 on the square (1,991 and 1,593 in release 1.4),
  since the banks region's registers now arrive up to 51.8 and 62.4 ps apart at SS.
- The SRAM macros have one typical Liberty view, so every figure that rests on their timing or
  power is an estimate.
- Three mutants of the sign-off command's draw survive it, 15, 28 and 101 (runs/mutants.rst,
  section Release 1.5). The project's tests kill 15 at the bridge and 101 at the drain unit, and
  prove 28 unobservable; 101 rests at the slice's ports on an argument and on simulation.
- The gate activity run checks the RTL only, its idle window is empty by construction, and a port
  gate's rule is its own enable pin. The census attributes a gate by the unit that holds it; the
  trunk report traces the gates' clocks in the routed netlists.
- The spares' largest distance is 14.45 um on the square and 14.50 um on the base, within 0.6 um of
  the limit. The metal-change trial on both layouts keeps the function and used spares 9.75 and
  1.00 um away, not one at the worst case.
- The base is timed at 800 and 888.8 ps and the square at 888.8 ps. The drain's rate at 752 ps
  rests on simulation of the RTL, which takes no setup time at the synchronizers.
- The DRC deck runs on 40 of the square's 196 windows and 41 of the base's 204, and markers in
  rules that stock blocks also break are not judged. Capture mode is neither timed nor simulated,
  and idle power was measured at the typical corner only.
- The sign-off command's frozen check cannot show two equal layouts equal, since it refuses a start
  file that equals the final one.
- The requirement lines that have no figure or test are listed in runs/requirements.rst, and the
  limits for chip integration in doc/integration.rst, section Open items.

## Building and testing

    make ci          # the CI test: sign-off's lock, design, bench, coverage and mutants checks
                     # (lock, design and bench of the 1.25 GHz grade and of the square), the
                     # focused runs and census cases, both layouts' flow to placement with the
                     # floorplan check, equivalence of the placed netlists, the early sign-off of both
    make signoff     # both layouts from the RTL to GDS, the sign-off command under all three
                     # configurations, each layout's checks, trunk and risk reports, views read back,
                     # equivalence and the census on its netlists, the view checks, and the tests below
    make gds views   # the 1.5:1 layout's GDS and hand-off views (doc/integration.rst)
    make gds views LAYOUT=pacc_slice_square  # the square's, under build/square/flow
    make base-compare        # the base built here against the build of a named release (release 1.3)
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
    make gates-picture       # the routed picture with the regional, local and port gates marked
    make metal-change-trial  # a metal-only change on the spares through every check of the stage
    make bridge-handshake    # the config bridge with a slow core half
    make drain-pairs         # the drain with a pair's two results apart
    make survivor-mutants    # the two focused runs on the survivors they kill
    make mutant-proofs       # the proofs that three survivors cannot be seen
    make census-netlists     # the bench with the gate checkers on the synthesized and final netlists
    make power-breakdown     # the workload window's power by group, unit, register and local gate
    make endpoint-classes CLASS_SLACK_MAX=ps  # setup endpoints under a slack by unit and class
    make pin-file PIN_SOURCE=def PIN_SOURCE_NAME=text  # the pin file from a routed layout
    make metal-change ECO_EDIT=file  # a change in metal on the routed layout, with every other net held

Every layout target takes `LAYOUT=pacc_slice_square` for the square. `build/` holds every result.
The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).
The project needs the sign-off command `signoff`, which makes every check named by the sign-off
configurations signoff/pacc_slice.toml, signoff/pacc_slice_1250.toml and
signoff/pacc_slice_square.toml, and the open tools OpenROAD, OpenSTA, Verilator, KLayout,
SymbiYosys and ImageMagick.
