# pacc_slice

pacc_slice is one of the 16 slices of a SPAD FLIM camera processor, in ASAP7 at 1.125 and 1.25 GHz.
It owns a 32x32 pixel tile. Photons arrive on two valid/ready lanes, a microtime table per lane
turns each photon's TDC bin into a cosine and a sine, and eight SRAM bank engines add them into
per-pixel sums by read-modify-write with in-flight forwarding. At the end of a frame the slice
drains every pixel, divides its sums by its count, rotates the phasor by the IRF correction, labels
it with one of 12 circular phasor-plot regions and sends the frame out on a 64-bit AXI4-Stream, two
pixels a beat. An 8-bit register ring loads the tables and settings. There are three asynchronous
clocks, a planned clk_core trunk with four regional clock gates, and full scan in ten chains. The
block is implemented flat, with 10 SRAM macros.

![routed pacc_slice, release 1.3](runs/final.png)

## Status

This is release 1.3 of pacc_slice, at commit d654aa4. The commits after it add run records and
documents only. Release 1.3 adds a 1.25 GHz grade: one layout, built against a clk_core period of
800 ps, is signed off at 800 ps (signoff/pacc_slice_1250.toml) and at 888.8 ps
(signoff/pacc_slice.toml), with the function, ports, pins and outline of release 1.2.

- The release 1.2 layout misses 800 ps by 51.5 ps at SS, on 148 endpoints. Sorted by unit and
  path class, the classes are the classifier's cross product, the bank accumulate loop, the
  rotator's first products, the classifier's radius compare and centre subtraction, and a few
  smaller ones (run record Closing the 1.25 GHz grade).
- Two RTL changes after freeze, for that timing. The bank engine decides its saturation drop one
  cycle ahead, so the accumulate loop's adders no longer wait on the count. The loop stays one
  cycle and the saturation rule is unchanged. The classifier takes its cross product in two
  shallower parts. No stage was added, so the photon latency, the credit loop and the drain
  figure are unchanged.
- Synthesis maps against 800 ps, and the routed fix-up repairs hold up to a 9 ps floor. No cell
  was swapped to SLVT by hand.
- The pins are placed from a pin file written once from the routed layout of release 1.2, and the
  floorplan check fails on a pin that differs from it, so the abstracts of 1.2 and 1.3 can be
  swapped at the chip.
- The largest port-to-bank latency is measured in the release run by a checker bound to the
  latency monitor (`make latency-figure`): 9 cycles, limit 10. Hand mutants of the changed RTL led
  to two focused runs, `make bank-saturation` and `make region-edges`.
- Each finding of the review of the plan and of release 1.2 (design review J1 to J4, K1 and K2)
  has its fix and test.

A fresh clone of d654aa4, with `build/` linked to an empty folder, ran `make signoff` once, with
`--record` for the sign-off command. It rebuilt the layout from the RTL to the filled GDS, and
the sign-off command gave **SIGNOFF PASS** under signoff/pacc_slice.toml and **SIGNOFF PASS**
under signoff/pacc_slice_1250.toml on the same GDS. Its figures renewed runs/signoff.csv for both
configurations, so the record checks did not apply in that run. The project's checks, the
floorplan check, the trunk and risk reports at 800 ps, the read-back of the views and the bench
tests outside the sign-off command ran in the same `make signoff` and passed
(runs/signoff_release_1_3.rst). No item is open in the sign-off, so there is no signoff/pending.

Release 1.2 stays buildable with `git checkout b976d98` followed by `make signoff`, for a chip that
wants the 1.125 GHz layout (runs/signoff_release_1_2.rst). Release 1.1 builds the same way at
fd7f786 (runs/signoff_release_1_1.rst) and release 1.0 at c242676 (runs/signoff_clean.rst).

The figures below come from that release run at d654aa4, at both grades where they differ.

| target (requirements) | limit | measured | source |
|---|---|---|---|
| clk_core setup slack at SS, mode func | >= 0 at 800 ps and at 888.8 ps | +23.9 ps at 800 ps, +110.0 ps at 888.8 ps | sign-off slack |
| hold slack, SS, TT and FF | >= 0 | +32.6, +21.0, +12.7 ps | sign-off slack |
| mode shift, setup at SS and hold at FF | >= 0 | +443.9 ps, +12.7 ps | sign-off slack |
| throughput, photon updates per 1,000 cycles | >= 2000 | 2000 at 800 and 888.8 ps | bench workload run |
| frame drain, one pixel a cycle | about 1,100 cycles (goal at most 1,100) | 1,036 clk_core cycles, flush included, at 888.8, 800 and 752 ps | workload runs, make drain-fast |
| throughput unchanged by REGIONS | equal figures | equal at REGIONS = 4, 8 and 12 (2000 and 1,036) | make regions-throughput |
| port-to-bank write latency | <= 10 cycles | largest 9 cycles over 12 runs at 800 ps; bound asserted in every run | make latency-figure |
| credit loop margin | >= 2 cycles | 3 cycles at 888.8, 800 and 752 ps (36 of 40 slots) | make credit-margin |
| synthesized instances | about 50,000 | 37,685 standard cells and 10 macros (REGIONS = 12), 43,965 placed with 845 spares | sign-off figures, SLVT check |
| outline and pins | frozen, pins as release 1.2 | die 169.344 x 112.320 um (19,020.7 um2), 154 of 154 pins as the pin file | sign-off goals, floorplan check |
| utilization | 51 to 55% at the frozen outline | 54.3% | floorplan check |
| SLVT share | <= 35% | 4.55% | project checks in make signoff |
| static IR drop per rail | <= 3% | 1.87% at 1.25 GHz | sign-off ir |
| clk_core insertion at SS, gate included | <= 350 ps | 291.0 to 323.2 ps | trunk report |
| skew per domain, SS and FF | <= 80 ps | clk_core 32.2 and 27.1 ps | trunk report |
| clk_core flops behind the four gates | >= 90% | 98.8% | trunk report |
| gate enables, setup and hold at SS and FF | >= 0 | least +409.8 ps setup (SS), +110.2 ps hold (FF) | trunk report at 800 ps |
| idle standard-cell power | <= 15% of full load | 6.54% at 1.125 GHz, 6.25% at 1.25 GHz | power check in make signoff |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | sign-off |
| RTL line and branch coverage | >= 90% | 99.6% lines, 98.1% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | runs/mutants.rst |
| scan | full scan | 10 chains, 10,314 scan flops, shift simulation passes | project checks in make signoff |
| spare cells | 1% to 2%, within about 15 um | 845 cells, 65 clusters, largest distance 14.50 um | floorplan check |
| hand-off views | built by make, each read back | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of func at both grades and of shift, 10 of 10 reads passed | runs/signoff_release_1_3.rst |

The faster layout costs at 1.125 GHz, against release 1.2 (run record Closing the 1.25 GHz
grade): 567 more synthesized cells (37,685 against 37,118), 131.7 um2 more standard-cell area
(7,083.2 against 6,951.5 um2 by the sign-off command), utilization 54.3% against 53.6%, SLVT
4.55% against 4.21%, leakage 0.045 against 0.037 mW at TT, and idle power 6.54% of full load
against 6.19%. Setup at 888.8 ps rose from +34.6 to +110.0 ps and hold at FF from +4.1 to
+12.7 ps.

What stays open or limited:

- The instance estimate of the requirements is out of reach. No REGIONS value from 4 to 12 comes
  near 50,000 synthesized cells, and 12 comes nearest (runs/regions_study.rst).
- The layout is timed at 800 and 888.8 ps. The drain's rate at 752 ps rests on simulation of the
  RTL, which takes no setup time at the synchronizers.
- The SRAM macros have one typical Liberty view, so every figure that rests on their timing or
  power is an estimate.
- Four mutants of the sign-off command's draw survive, 14, 24, 101 and 102, each listed with its
  reason in runs/mutants.rst. Of the hand mutants of the release 1.3 RTL, one is equivalent at the
  ports. The locked testbench never saturates a pixel through the write-behind copies or the read
  data, and never puts a pixel near a circle far from its centre; the two focused runs cover these
  on the units alone, not at the slice ports.
- The spares' largest distance is 0.5 um inside the limit, and the checks exclude the spares by
  the prefix `spare_` alone. The metal-change stage has not been run on this layout.
- The DRC deck runs on 41 of the die's 204 windows, and markers in rules that stock blocks also
  break are not judged.
- Capture mode is neither timed nor simulated, and idle power was measured at the typical corner
  only.
- The requirement lines that have no figure or test are listed as open or not checked in
  runs/requirements.rst, and the limits for chip integration in doc/integration.rst, section Open
  items.

## Building and testing

    make ci          # the CI test: sign-off's lock, design, bench, coverage and mutants checks
                     # (and lock, design and bench of the 1.25 GHz grade), the focused runs, the
                     # flow to placement with its checks, equivalence, the early sign-off
    make signoff     # the layout from the RTL to GDS, the sign-off command at both grades, the
                     # project's own checks, trunk and risk reports, the views read back, and the
                     # tests below
    make gds views   # the GDS and the hand-off views (doc/integration.rst, section Hand-off views)
    make regions-throughput  # the workload's figures at REGIONS = 4, 8 and 12, which must be equal
    make drain-fast          # the workload at a clk_core period of 0.752 ns
    make credit-margin       # the slots the drain holds at an issue, at 0.8888, 0.8 and 0.752 ns
    make slow-core           # backpressure with clk_core slower than clk_fab
    make latency-figure      # the largest port-to-bank latency over the bench runs at 0.8 ns
    make bank-saturation     # saturation from every forwarding source of a bank
    make region-edges        # pixels on and next to every region's circle
    make endpoint-classes    # failing setup endpoints of a routed layout by unit and class
    make pin-file PIN_SOURCE=def PIN_SOURCE_NAME=text  # the pin file from a routed layout
    make metal-change ECO_EDIT=file  # a change in metal on the routed layout, with every other net held

`build/` holds every result. The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The project needs the sign-off command `signoff`, which
makes every check named by the sign-off configurations signoff/pacc_slice.toml and
signoff/pacc_slice_1250.toml, and the open
tools OpenROAD, OpenSTA, Verilator, KLayout and ImageMagick.
