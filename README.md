# pacc_slice

pacc_slice is one of the 16 slices of a SPAD FLIM camera processor, in ASAP7 at 1.125 GHz. It owns a
32x32 pixel tile. Photons arrive on two valid/ready lanes, a microtime table per lane turns each
photon's TDC bin into a cosine and a sine, and eight SRAM bank engines add them into per-pixel sums
by read-modify-write with in-flight forwarding. At the end of a frame the slice drains every pixel,
divides its sums by its count, rotates the phasor by the IRF correction, labels it with one of 12
circular phasor-plot regions and sends the frame out on a 64-bit AXI4-Stream, two pixels a beat.
An 8-bit register ring loads the tables and settings. There are three asynchronous clocks, a planned
clk_core trunk with four regional clock gates, and full scan in ten chains. The block is implemented
flat, with 10 SRAM macros.

![routed pacc_slice, release 1.2](runs/final.png)

## Status

This is release 1.2 of pacc_slice, at commit b976d98. The commits after it add run records and
documents only. Release 1.2 changes the RTL after its freeze, for the drain figure of the release
1.1 sign-off, and takes in the saturated label of release 1.1:

- The result FIFO holds 20 words, 40 pixel slots, in place of 16, so the drain issues one pixel
  every clk_core cycle while axis_tready is high. A frame drains in 1,036 clk_core cycles at a
  period of 888.8 ps and at 752 ps (1.33 GHz), against 1,170 in release 1.1 (run record The drain
  at one pixel a cycle). The testbench asserts the rate on every packet streamed with axis_tready
  high, and that assertion fails on the release 1.1 FIFO.
- A saturated pixel is labelled 4'hC, ahead of the dim rule and the regions, as in release 1.1.
  The label is now in the RTL, the model and the testbench, and the metal-only stage of release
  1.1 and its second configuration have left `make signoff`. Its scripts stay as
  `make metal-change` for the next change in metal.
- The layout is built again from the RTL at the frozen outline with the 65 spare clusters, 845
  cells, no standard cell more than 14.5 um from a cluster.
- Each finding of the review of the plan (design review G1 to G5) has its fix and test. The Gray
  code is all zeros at pointer 0, the free credit is a register, the last-pair case follows the
  slot count, and the resets of the result path are tested with the FIFO full. Two changes of the
  new FIFO written by hand passed the bench, so gate rule 5 and `make slow-core` were added, and
  the FIFO's read select is defined for every index so that equivalence proves the netlists.

A fresh clone of b976d98, with `build/` linked to an empty folder, ran `make signoff` once, with
`--record` for the sign-off command. It rebuilt the layout from the RTL to the filled GDS, the
sign-off command gave **SIGNOFF PASS** under signoff/pacc_slice.toml, and its figures renewed
runs/signoff.csv, so its record check did not apply in that run. The project's checks, the
floorplan check, the trunk and risk reports, the read-back of the views and the bench tests
outside the sign-off command (REGIONS throughput, the workload at 752 ps, the credit margin and
backpressure with a slow clk_core) ran in the same `make signoff` and passed
(runs/signoff_release_1_2.rst). Two
earlier empty-build runs of release 1.2 commits, before the FIFO's read select was made defined
for every index, also passed, with the record check 21 of 21. No item is open in the sign-off, so
there is no signoff/pending.

Release 1.1 stays buildable with `git checkout fd7f786` followed by `make signoff`, which builds
its base and its change in metal (runs/signoff_release_1_1.rst), and release 1.0 the same way at
c242676 (runs/signoff_clean.rst).

The figures below come from that release run at b976d98.

| target (requirements) | limit | measured | source |
|---|---|---|---|
| clk_core period, setup slack at SS, mode func | 888.8 ps, >= 0 | +34.6 ps | sign-off slack |
| hold slack, SS, TT and FF | >= 0 | +23.1, +11.8, +4.1 ps | sign-off slack |
| mode shift, setup at SS and hold at FF | >= 0 | +411.4 ps, +4.1 ps | sign-off slack |
| throughput, photon updates per 1,000 cycles | >= 2000 | 2000 | bench workload run |
| frame drain, one pixel a cycle | about 1,100 cycles (goal at most 1,100) | 1,036 clk_core cycles, flush included, at 888.8 and 752 ps; one pixel a cycle asserted | workload run (FIGURE drain_cycles), make drain-fast |
| throughput unchanged by REGIONS | equal figures | equal at REGIONS = 4, 8 and 12 (2000 and 1,036) | make regions-throughput |
| port-to-bank write latency | <= 10 cycles | asserted in every bench run, no failure | latency monitor, risk report |
| synthesized instances | about 50,000 | 37,118 standard cells and 10 macros (REGIONS = 12), 42,963 placed with 845 spares | runs/size.rst, sign-off size and placement |
| outline | 1.5:1 at 53%, die at most 19,021 um2 | die 169.344 x 112.320 um (19,020.7 um2), 53.6% | sign-off placement and goals |
| SLVT share | <= 35% | 4.21% | project checks in make signoff |
| static IR drop per rail | <= 3% | 1.81% (12.7 mV) | sign-off ir |
| clk_core insertion at SS, gate included | <= 350 ps | 292.4 to 316.1 ps | trunk report |
| skew per domain, SS and FF | <= 80 ps | clk_core 23.7 and 19.1, clk_fab 2.6 and 2.1, clk_ring 4.7 and 3.9 ps | trunk report |
| clk_core flops behind the four gates | >= 90% | 98.8% | trunk report |
| gate enables, setup and hold at SS and FF | >= 0 | least +464.5 ps setup, +110.3 ps hold | trunk report |
| idle standard-cell power | <= 15% of full load | 6.19% | power check in make signoff |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | sign-off |
| RTL line and branch coverage | >= 90% | 99.6% lines, 98.1% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | runs/mutants.rst |
| scan | full scan | 10 chains, 10,178 scan flops, shift simulation passes, spare flops outside | project checks in make signoff |
| spare cells | 1% to 2%, within about 15 um | 845 cells (2.0%), 65 clusters, largest distance 14.5 um | floorplan check |
| hand-off views | built by make, each read back | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, 8 of 8 reads passed | runs/signoff_release_1_2.rst |

What stays open or limited:

- The instance estimate of the requirements is out of reach. No REGIONS value from 4 to 12 comes
  near 50,000 synthesized cells, and 12 comes nearest (runs/regions_study.rst).
- The layout is timed at 888.8 ps only. The drain's rate at 752 ps rests on simulation of the RTL,
  which takes no setup time at the synchronizers, so the last cycle of the credit loop's margin at
  1.33 GHz is derived, not simulated.
- The SRAM macros have one typical Liberty view, so every figure that rests on their timing or
  power is an estimate.
- Four mutants of the sign-off command's draw survive, 14, 24, 101 and 102, each listed with its
  reason in runs/mutants.rst. Mutant 19 is caught only by the gate checker, a second build of the
  testbench that the sign-off command runs as an extra bench and does not count at a release.
  Mutants of the new FIFO written by hand are listed there too.
- The spares' largest distance equals the planning reach, 0.5 um inside the limit, and the checks
  exclude the spares by the prefix `spare_` alone. The metal-change stage has not been run on the
  release 1.2 layout.
- The DRC deck runs on 41 of the die's 204 windows, and markers in rules that stock blocks also
  break are not judged.
- Capture mode is neither timed nor simulated, and idle power was measured at the typical corner
  only.
- The requirement lines that have no figure or test are listed as open or not checked in
  runs/requirements.rst, and the limits for chip integration in doc/integration.rst, section Open
  items.

## Building and testing

    make ci          # the CI test: sign-off's lock, design, bench, coverage and mutants checks,
                     # the flow to placement with its checks, equivalence, the early sign-off
    make signoff     # the layout from the RTL to GDS, the sign-off command, the project's own
                     # checks, trunk and risk reports, the views read back, and the tests below
    make gds views   # the GDS and the hand-off views (doc/integration.rst, section Hand-off views)
    make regions-throughput  # the workload's figures at REGIONS = 4, 8 and 12, which must be equal
    make drain-fast          # the workload at a clk_core period of 0.752 ns
    make credit-margin       # the slots the drain holds at an issue, at both periods
    make slow-core           # backpressure with clk_core slower than clk_fab
    make metal-change ECO_EDIT=file  # a change in metal on the routed layout, with every other net held

`build/` holds every result. The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The project needs the sign-off command `signoff`, which
makes every check named by the sign-off configuration signoff/pacc_slice.toml, and the open
tools OpenROAD, OpenSTA, Verilator, KLayout and ImageMagick.
