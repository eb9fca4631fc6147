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

The RTL is frozen at commit 4314e5d, and the outline is frozen from a routed trial of that RTL
(runs/outline_freeze.rst). `make signoff` built the routed, filled GDS and ran the whole sign-off
command, the project's own checks, the final floorplan check and the trunk report. The sign-off
run with `--record` gave **SIGNOFF PASS**, and every project check passed in the same run
(runs/signoff_first.rst). The run before it failed only `record`, because runs/signoff.csv did not
yet exist. No item is open, so there is no signoff/pending.

That `make signoff` reused the build folder's synthesis and layout stages, which had been rebuilt
from the committed scripts shortly before by `make gds views`. A single `make signoff` from an
empty build folder has not been run. CI rebuilds synthesis and placement from an empty folder on
every landing.

The figures below come from that sign-off run on the layout built from commit fca18b0, from the
project's checks and trunk report in the same `make signoff`, and from the run records named in
the last column.

| target (requirements) | limit | measured | source |
|---|---|---|---|
| clk_core period, setup slack at SS, mode func | 888.8 ps, >= 0 | +26.4 ps | sign-off slack |
| hold slack, SS, TT and FF | >= 0 | +20.7, +11.2, +4.0 ps | sign-off slack |
| mode shift, setup at SS and hold at FF | >= 0 | +481.6 ps, +4.0 ps | sign-off slack |
| throughput, photon updates per 1,000 cycles | >= 2000 | 2000 | bench workload run |
| port-to-bank write latency | <= 10 cycles | asserted in every bench run, no failure | latency monitor |
| synthesized instances | about 50,000 | 36,555 standard cells and 10 macros (REGIONS = 12), 41,614 placed after layout | runs/size.rst, sign-off placement |
| outline | 1.5:1 at 53% | die 169.344 x 112.320 um, 52.5% | runs/outline_freeze.rst, sign-off placement |
| SLVT share | <= 35% | 4.34% | project checks in make signoff |
| static IR drop per rail | <= 3% | 1.87% (13.1 mV) | sign-off ir |
| clk_core insertion at SS, gate included | <= 350 ps | 296.7 to 328.6 ps | trunk report |
| skew per domain, SS and FF | <= 80 ps | clk_core 31.9 and 22.7, clk_fab 1.2 and 1.6, clk_ring 6.5 and 6.4 ps | trunk report |
| clk_core flops behind the four gates | >= 90% | 98.8% | trunk report |
| gate enables, setup and hold at SS and FF | >= 0 | least +489.4 ps setup, +107.1 ps hold | trunk report |
| idle standard-cell power | <= 15% of full load | 6.14% | power check in make signoff |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | sign-off |
| RTL line and branch coverage | >= 90% | 99.3% lines, 97.7% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | runs/mutants.rst |
| scan | full scan | 10 chains, 9,904 scan flops, shift simulation passes | project checks in make signoff |

What stays open or limited:

- The instance estimate of the requirements is out of reach. No REGIONS value from 4 to 12 comes
  near 50,000 synthesized cells, and 12 comes nearest (runs/regions_study.rst).
- The SRAM macros have one typical Liberty view, so every figure that rests on their timing or
  power is an estimate.
- Four mutants survive with no test that reaches them, each listed with its reason in
  runs/mutants.rst.
- A core-side ring write accepted up to 20 ns before the ring domain sees a core reset can still be
  lost, because the accept bit is decided at the header (interface manual, section Core reset).
- The limitations for chip integration are listed in doc/integration.rst, section Open items.

## Building and testing

    make ci          # the CI test: sign-off's lock, design, bench, coverage and mutants checks,
                     # the flow to placement with its checks, equivalence, the early sign-off
    make signoff     # every stage from the RTL to GDS, then the sign-off command and the
                     # project's own checks

`build/` holds every result. The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The project needs the sign-off command `signoff`, which
makes every check named by the sign-off configuration signoff/pacc_slice.toml, and the open tools
OpenROAD, Verilator and KLayout.
