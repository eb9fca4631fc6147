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

![placed pacc_slice](runs/place_second.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Layout runs and their records are in
[runs/](runs/runs.rst).

## Status

The RTL is frozen at commit 4314e5d. The slice has been carried from RTL to a routed, filled GDS,
and the sign-off command has been run on routed trials group by group. It is **not signed off**: no
whole `signoff run` has yet given SIGNOFF PASS. What is open stands in signoff/pending (when a run
has failed items) and in the table below.

Figures come from commit 4314e5d of the RTL and the runs named in the last column.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_core period at SS, func setup slack | 888.8 ps, >= 0 | +34.8 ps routed | runs/sram_clock_lead.rst |
| hold slack, SS and FF | >= 0 | +5.7 ps (sign-off slack check on a routed trial) | runs/trunk_first.rst |
| throughput, photon updates per 1,000 cycles | >= 2000 | 2000 | bench workload run |
| port-to-bank write latency | <= 10 cycles | asserted in every bench run, no failure | bench, latency monitor |
| synthesized instances | about 50,000 | 36,555 standard cells + 10 macros (REGIONS = 12) | runs/size.rst |
| outline | 1.5:1 at 53% | 169.344 x 112.590 um die, 52.5% routed | runs/sram_clock_lead.rst |
| SLVT share | <= 35% | 5.96% | runs/project_checks.rst |
| static IR drop per rail | <= 3% | not yet measured by sign-off | |
| clk_core insertion at SS | <= 350 ps | 303 to 332 ps | runs/trunk_first.rst |
| skew per domain | <= 80 ps | 28.6 ps clk_core at SS | runs/trunk_first.rst |
| clk_core flops behind the four gates | >= 90% | 98.8% | runs/trunk_first.rst |
| idle standard-cell power | <= 15% of full load | 6.39% | runs/project_checks.rst |
| RTL line and branch coverage | >= 90% | 99.3% lines, 97.7% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| scan | full scan, 10 chains | 9,904 scan flops, shift simulation passes | runs/project_checks.rst |

The instance target is out of reach: no REGIONS value from 4 to 12 comes near 50,000 synthesized
cells, and 12 comes nearest. The reasons are in runs/regions_study.rst.

## Building and testing

    make ci          # the CI test: sign-off's lock, design, bench, coverage and mutants checks,
                     # the flow to placement with its checks, equivalence, the early sign-off
    make signoff     # every stage from the RTL to GDS, then the sign-off command and the
                     # project's own checks

`build/` holds every result. The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The project needs the sign-off command `signoff`, which
makes every check named by the sign-off configuration signoff/pacc_slice.toml, and the open tools
OpenROAD, Verilator and KLayout.
