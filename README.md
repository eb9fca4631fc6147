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
and the 16 port gates (magenta squares) of release 1.6. The clk_core sinks coloured by their
arrival at SS, release 1.5 beside release 1.6:

![clk_core sinks of pacc_slice](runs/sinks_pacc_slice_1_6.png)

![clk_core sinks of pacc_slice_square](runs/sinks_pacc_slice_square_1_6.png)

## Status

This is release 1.6 of pacc_slice, at commit e307491. It balances the clock trees of both
layouts and recovers the hold buffers that release 1.5's gates cost, at the RTL, function, ports,
pins, supplies, outlines, grades and power of release 1.5: the 1.5:1 layout (pacc_slice, built
against 800 ps and signed off at 888.8 and 800 ps) and the square (pacc_slice_square, 888.8 ps).

- Before any layout change, the hold buffers of both release 1.5 and both release 1.4 layouts
  were classed at the stage that inserted them, on that stage's parasitics
  (runs/hold_classes.rst, `make hold-classes`). Of the base's rise of 634 over release 1.4, 460
  were scan links joining registers of two gates and 253 were read and write-behind registers
  feeding later loop groups.
- The scan chains take the flops of one clock group after another, so the clk_core chains join two
  groups 64 times instead of about 2,300. The hand-off's chain list is written from the final
  netlist and checked against its scan inputs (`make scan-chain-check`, with its failing cases).
- The input and banks regions are aimed at one latency at SS: each region's root is padded below
  its gate, and every leaf of ungated registers and every local gate is tuned by pads and by the
  size and threshold voltage of its buffer, again on the global routes and, by threshold voltage
  alone, after routing. Each SRAM clock pin aims 10 ps ahead of the registers that launch its
  inputs, the one planned offset. The padding of a bank's loop gates up to the latest of them is
  gone (specification, section Clock tree).
- Hold buffers fell from 2,239 to 1,147 on the base and from 2,103 to 1,412 on the square. clk_core
  skew fell from 51.8 to 26.3 ps at SS (32.4 to 18.1 at FF) on the base and from 62.4 to 21.5 ps
  (38.8 to 16.9) on the square, and the latest sink from 335.1 to 316.8 ps and from 340.0 to
  297.9 ps. Standard-cell power at full load and idle fell a little on both layouts.
- Each layout's abstract equals release 1.5's, supply straps included (`make lef-compare`, with
  `make lef-compare-cases` failing on a moved strap and a moved pin).

A fresh clone of e307491, with `build/` linked to an empty folder, ran `make signoff` once at four
threads with `SIGNOFF_FLAGS="--record -j 4"`. It built both layouts side by side, and the sign-off
command gave **SIGNOFF PASS** under signoff/pacc_slice.toml, signoff/pacc_slice_1250.toml and
signoff/pacc_slice_square.toml (28 passed each; the record renewed all three configurations' rows
of runs/signoff.csv). Every other step passed: the project's checks, the floorplan check, the trunk
and risk reports with every release target met, the read-back of the views (10 of 10 and 8 of 8),
the equivalence of the synthesized, placed and routed netlists of both layouts, the census on their
netlists, the abstracts against release 1.5's with their failing cases, the M9 strap check, the
trunk report on a faulty copy, the scan chain list and its check with their failing cases, and the
bench tests outside the command. The run ended with exit 0 after 5,387 s
(runs/signoff_release_1_6.rst, with the compare table of release 1.5 and release 1.6, and
runs/trunk_release_1_6.rst). CI (`.ci/run` with an empty HOME) passed on a clean clone of e307491
in 17 min 47 s. A first attempt of the same run stopped when the disk filled up during the
sign-off command and was thrown away.

Release 1.5 builds with `git checkout 9d034d4` followed by `make signoff`, release 1.4 at 5782f2c,
release 1.3 at d654aa4, release 1.2 at b976d98, release 1.1 at fd7f786 and release 1.0 at c242676
(runs/signoff_release_1_5.rst and the records of the earlier releases).

Both layouts from that run, the base at 888.8 ps unless named:

| target (requirements) | limit | square | base (1.5:1) | source |
|---|---|---|---|---|
| outline | square, die at most 19,111 um2 (base 1.5:1, 19,021 um2) | 138.240 x 138.240 um, 19,110.3 um2 | 169.344 x 112.320 um, 19,020.7 um2 | sign-off goals |
| utilization | 51 to 55% | 53.4% | 53.7% | sign-off figures |
| setup at SS, TT, FF, mode func | >= 0 | +38.4, +179.3, +252.7 ps | +116.6, +225.2, +281.3 ps; at 800 ps +30.5, +139.1, +195.2 ps | sign-off slack |
| hold at SS, TT, FF | >= 0 | +29.0, +17.7, +9.6 ps | +31.4, +16.0, +8.6 ps | sign-off slack |
| mode shift, setup at SS and hold at FF | >= 0 | +400.0, +9.6 ps | +445.6, +8.6 ps | sign-off slack |
| synthesized cells, placed cells | about 50,000 | 36,966 and 42,941 | 36,989 and 42,306 | sign-off figures |
| standard-cell area | | 6,969.0 um2 | 6,968.9 um2 | sign-off figures |
| hold buffers | at most 1,750 (release target) | 1,412 | 1,147 | make hold-classes |
| routed wire | | 250,845 um | 267,759 um | sign-off figures |
| SLVT share | <= 35% | 4.41% | 5.09% | project checks |
| static IR drop per rail | <= 3% | 0.80% | 0.89%, 0.96% at 1.25 GHz | sign-off ir |
| clk_core insertion at SS | <= 350 ps (340 behind a local or port gate); latest at most 330 ps (release target) | 276.4 to 297.9 ps | 290.4 to 316.8 ps | trunk report |
| clk_core skew, SS and FF, SRAM lead included | <= 80 ps; at most 40 and 30 ps (release target) | 21.5 and 16.9 ps | 26.3 and 18.1 ps | trunk report |
| SRAM clock pins ahead of their launching registers at SS | 10 ps, the one planned offset | 7.2 to 14.6 ps | 7.2 to 11.6 ps | trunk report |
| loop and write-behind gates of a bank, SS and FF | <= 10 ps apart | 9.3 and 7.4 ps | 5.8 and 6.8 ps | trunk report |
| clk_core flops behind the gates | >= 90% | 98.8% | 98.8% | trunk report |
| gate enables, setup (SS) and hold (FF), every gate | >= 0 | least +116.2 and +80.4 ps | least +64.6 and +86.4 ps (800 ps) | trunk report |
| standard-cell power at full load | <= 0.60 of release 1.4 (7.00; 7.01 and 7.77 mW), no higher than release 1.5 (6.631; 6.642 and 7.338 mW) | 6.470 mW | 6.390 mW; 7.058 mW at 1.25 GHz | power check |
| idle standard-cell power | <= 15% of full load, no higher than release 1.5 (0.761; 0.773 and 0.816 mW) | 0.717 mW, 11.09% | 0.749 mW, 11.72%; 0.790 mW, 11.19% at 1.25 GHz | power check |
| spare cells | about 1% to 2%, within about 15 um | 871 cells (2.07%), 67 clusters, 14.47 um | 845 cells (2.04%), 65 clusters, 14.50 um | floorplan check |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | the same | sign-off |
| scan | full scan, shift through every chain | 10 chains, 10,314 flops, shift passes | the same | project checks |
| equivalence with the RTL | synthesized, placed, routed | equivalent | equivalent | make equiv, equiv-placed, equiv-routed |

Throughput (2000 updates per 1,000 cycles), drain (1,036 cycles), port-to-bank latency (largest 9
cycles) and credit margin are RTL figures and are the same for both layouts. Coverage is 99.6% of
lines and 98.1% of branches, and the mutant draw gives 28 of 30 and 19 of 20 under all three
configurations. The sign-off command's power figure, which averages the whole workload run and
adds the requirements' fixed macro powers, is 43.415, 46.190 and 43.340 mW for the base at 1.125
and 1.25 GHz and the square (43.554, 46.327 and 43.433 mW in release 1.5).

What stays open or limited:

- The instance estimate of the requirements is out of reach. No REGIONS value from 4 to 12 comes
  near 50,000 synthesized cells, and 12 comes nearest (runs/regions_study.rst).
- The square was signed off at 1.125 GHz only, as asked. Its setup at SS is +38.4 ps, against
  +116.6 ps for the base, which is built against 800 ps.
- The worst setup path at 800 ps on the base is now a bank's accumulate loop at +30.5 ps (+37.5 ps
  for an input port path in release 1.5), since the loop's capture gates are no longer padded late.
- Hold buffers on the SRAM inputs rose to 819 and 1,009 (585 and 525 in release 1.5): every SRAM
  clock pin now leads the registers that launch its inputs by about 10 ps and no more, and the
  write data's 50 ps of hold takes buffers.
- The SRAM lead comes out between 7.2 and 14.6 ps at SS rather than 10 ps exactly, because the
  tuning after routing may change threshold voltages only. The tuning aims at FF through the early
  arrival, so the FF figures are measured but not aimed at exactly. The local gates are sized and
  padded against the target but still stand at the centre of their registers.
- The hold classes take arrival differences before the reconvergence credit, and time the global
  route stage on routes made again by OpenROAD (runs/hold_classes.rst).
- The spares make 2.04% and 2.07% of the other cells with logic, just over the plan's 2%, since
  the layouts lost 1,135 and 777 hold buffers and cells; their clusters and reach did not change.
- The SRAM macros have one typical Liberty view, so every figure that rests on their timing or
  power is an estimate.
- Three mutants of the sign-off command's draw survive it, 15, 28 and 101 (runs/mutants.rst,
  section Release 1.5). The project's tests kill 15 at the bridge and 101 at the drain unit, and
  prove 28 unobservable; 101 rests at the slice's ports on an argument and on simulation.
- The gate activity run checks the RTL only, its idle window is empty by construction, and a port
  gate's rule is its own enable pin. The census attributes a gate by the unit that holds it; the
  trunk report traces the gates' clocks in the routed netlists.
- The spares' largest distance is 14.47 um on the square and 14.50 um on the base, within 0.6 um of
  the limit. The metal-change trial ran on the release 1.5 layouts and was not run again on the
  release 1.6 layouts.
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
    make lef-compare         # a layout's abstract against its release 1.5 abstract (after make views)
    make lef-compare-cases   # the abstract check on copies with a moved supply strap and a moved pin
    make scan-chain-check    # the hand-off's chain list against the final netlist's scan inputs
    make scan-chain-check-cases  # the chain check on a swapped list, a swapped netlist and two more faults
    make bank-arrivals [ARRIVAL_STAGE=stage]  # arrivals of every bank group, port pin and SRAM lead at SS and FF
    make sink-picture        # the clk_core sinks coloured by arrival at SS (after make bank-arrivals)
    make hold-classes HOLD_BUILD=dir HOLD_COMMIT=rev  # hold buffers by stage, endpoint class and corner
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
