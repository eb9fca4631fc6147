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

![routed pacc_slice](runs/final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Layout runs and their records are in
[runs/](runs/runs.rst).

## Status

This is release 1.0 of pacc_slice. Its design, scripts and checks are those of commit c242676,
and the commits after it add run records and documents only. A fresh clone of c242676, with
`build/` linked to an empty folder, ran `make signoff` once from the RTL to the filled GDS, and the
sign-off command gave **SIGNOFF PASS**. The project's checks, the final floorplan check, the trunk
report, the risk report and the read-back of the hand-off views passed in the same run
(runs/signoff_clean.rst). The lock includes the frozen outline as a goal on the die area, which
the run met. No item is open, so there is no signoff/pending.

The RTL was frozen at commit 4314e5d. It changed once after the freeze, for design review R22: a
ring write that meets a core reset is now held through the reset and applied after it, so that
every accepted write has one outcome (interface manual, section Core reset). The outline stayed
as frozen. The requirements are traced line by line to their figures and tests in
runs/requirements.rst, and what changed since the first sign-off is listed in
doc/integration.rst, section Release 1.0.

The figures below come from that run at commit c242676, and from the run records named in the
last column.

| target (requirements) | limit | measured | source |
|---|---|---|---|
| clk_core period, setup slack at SS, mode func | 888.8 ps, >= 0 | +41.0 ps | sign-off slack |
| hold slack, SS, TT and FF | >= 0 | +20.4, +11.5, +4.5 ps | sign-off slack |
| mode shift, setup at SS and hold at FF | >= 0 | +468.8 ps, +4.5 ps | sign-off slack |
| throughput, photon updates per 1,000 cycles | >= 2000 | 2000 | bench workload run |
| frame drain | about 1,100 cycles | 1,170 clk_core cycles, flush included | bench workload run (drain_cycles) |
| throughput unchanged by REGIONS | equal figures | equal at REGIONS = 4, 8 and 12 | make regions-throughput |
| port-to-bank write latency | <= 10 cycles | asserted in every bench run, no failure | latency monitor, risk report |
| synthesized instances | about 50,000 | 36,165 standard cells and 10 macros (REGIONS = 12), 41,206 placed after layout | runs/size.rst, sign-off size and placement |
| outline | 1.5:1 at 53%, die at most 19,021 um2 | die 169.344 x 112.320 um (19,020.7 um2), 52.2% | sign-off placement and goals |
| SLVT share | <= 35% | 4.62% | project checks in make signoff |
| static IR drop per rail | <= 3% | 1.88% (13.1 mV) | sign-off ir |
| clk_core insertion at SS, gate included | <= 350 ps | 289.4 to 316.5 ps | trunk report |
| skew per domain, SS and FF | <= 80 ps | clk_core 27.1 and 24.7, clk_fab 1.6 and 1.6, clk_ring 6.5 and 3.9 ps | trunk report |
| clk_core flops behind the four gates | >= 90% | 98.8% | trunk report |
| gate enables, setup and hold at SS and FF | >= 0 | least +485.3 ps setup, +117.7 ps hold | trunk report |
| idle standard-cell power | <= 15% of full load | 6.29% | power check in make signoff |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | sign-off |
| RTL line and branch coverage | >= 90% | 99.3% lines, 97.7% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | runs/mutants.rst |
| scan | full scan | 10 chains, 9,904 scan flops, shift simulation passes | project checks in make signoff |
| hand-off views | built by make, each read back | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, 8 of 8 reads passed | runs/views_readback.rst |

What stays open or limited:

- The instance estimate of the requirements is out of reach. No REGIONS value from 4 to 12 comes
  near 50,000 synthesized cells, and 12 comes nearest (runs/regions_study.rst).
- The SRAM macros have one typical Liberty view, so every figure that rests on their timing or
  power is an estimate.
- Four mutants survive, 14, 24, 101 and 102, each listed with its reason in runs/mutants.rst.
  Mutant 19 is caught only by the gate checker, a second build of the testbench that the sign-off
  command runs as an extra bench and does not count at a release. The bench alone cannot observe
  a clock gate, because the command's bench check lets no bench reach inside the slice.
- The DRC deck runs on 41 of the die's 204 windows, and markers in rules that stock blocks also
  break are not judged.
- Capture mode is neither timed nor simulated, and idle power was measured at the typical corner
  only.
- Each target after the sign-off command runs the ECO stage's check again, because the unchanged
  copy of the routed database keeps an older time stamp. The check finds nothing to mend, and the
  database stays as it was.
- The requirement lines that have no figure or test are listed as open or not checked in
  runs/requirements.rst, and the limits for chip integration in doc/integration.rst, section Open
  items.

## Building and testing

    make ci          # the CI test: sign-off's lock, design, bench, coverage and mutants checks,
                     # the flow to placement with its checks, equivalence, the early sign-off
    make signoff     # every stage from the RTL to GDS, then the sign-off command, the project's
                     # own checks, the trunk and risk reports and the views read back
    make views       # the hand-off views (doc/integration.rst, section Hand-off views)
    make readback    # each view read back by a tool other than its writer
    make regions-throughput  # the workload's figures at REGIONS = 4, 8 and 12, which must be equal
    make eco-label-test      # the saturated label patch of release 1.1 against two wrong variants

`build/` holds every result. The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The project needs the sign-off command `signoff`, which
makes every check named by the sign-off configuration signoff/pacc_slice.toml, and the open tools
OpenROAD, OpenSTA, Verilator and KLayout.
