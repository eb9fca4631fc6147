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

<img src="runs/final.png" width="360" alt="routed pacc_slice of release 1.6, with its clock gates marked">

## Targets and results

| target (requirements) | limit | base, 888.8 ps | base, 800 ps | square, 888.8 ps | square, 800 ps | source (release 1.6 run unless named) |
|---|---|---|---|---|---|---|
| outline | 1.5:1, die 19,021 um2; square, die at most 19,111 um2 | 169.344 x 112.320 um, 19,020.7 um2 | the same | 138.240 x 138.240 um, 19,110.3 um2 | open (release 1.7) | sign-off goals |
| utilization | 51 to 55% | 53.7% | the same | 53.4% | open | sign-off figures |
| setup at SS, TT, FF, mode func | >= 0 | +116.6, +225.2, +281.3 ps | +30.5, +139.1, +195.2 ps | +38.4, +179.3, +252.7 ps | open (release 1.6 square timed at 800 ps by the router: -53.2 ps at SS, runs/square_1250.rst) | sign-off slack |
| hold at SS, TT, FF, and mode shift's setup at SS and hold at FF | >= 0 | +31.4, +16.0, +8.6 ps, shift +445.6, +8.6 ps | the same | +29.0, +17.7, +9.6 ps, shift +400.0, +9.6 ps | open | sign-off slack |
| synthesized cells, placed cells | about 50,000 | 36,989 and 42,306 | the same | 36,966 and 42,941 | open | sign-off figures |
| standard-cell area, routed wire | | 6,968.9 um2, 267,759 um | the same | 6,969.0 um2, 250,845 um | open | sign-off figures |
| hold buffers | at most 1,750 (release target) | 1,147 | the same | 1,412 | open | make hold-classes |
| SLVT share | <= 35% | 5.09% | the same | 4.41% | open | project checks |
| static IR drop per rail | <= 3% | 0.89% | 0.96% | 0.80% | open | sign-off ir |
| clk_core insertion at SS | <= 350 ps (340 behind a local or port gate), latest at most 330 ps (release target) | 290.4 to 316.8 ps | the same | 276.4 to 297.9 ps | open | trunk report |
| clk_core skew, SS and FF, SRAM lead included | <= 80 ps, at most 40 and 30 ps (release target) | 26.3 and 18.1 ps | the same | 21.5 and 16.9 ps | open | trunk report |
| SRAM clock pins ahead of their launching registers at SS | 10 ps, the one planned offset | 7.2 to 11.6 ps | the same | 7.2 to 14.6 ps | open | trunk report |
| loop and write-behind gates of a bank, SS and FF | <= 10 ps apart | 5.8 and 6.8 ps | the same | 9.3 and 7.4 ps | open | trunk report |
| clk_core flops behind the gates | >= 90% | 98.8% | the same | 98.8% | open | trunk report |
| gate enables, setup (SS) and hold (FF), every gate | >= 0 | timed at 800 ps | least +64.6 and +86.4 ps | least +116.2 and +80.4 ps | open | trunk report |
| standard-cell power at full load | <= 0.60 of release 1.4 (base 7.01, at 800 ps 7.77, square 7.00 mW), no higher than release 1.5 (6.642, 7.338 and 6.631 mW) | 6.390 mW | 7.058 mW | 6.470 mW | open | power check |
| idle standard-cell power | <= 15% of full load, no higher than release 1.5 (base 0.773, at 800 ps 0.816, square 0.761 mW) | 0.749 mW, 11.72% | 0.790 mW, 11.19% | 0.717 mW, 11.09% | open | power check |
| spare cells | about 1% to 2%, within about 15 um | 845 cells (2.04%), 65 clusters, 14.50 um | the same | 871 cells (2.07%), 67 clusters, 14.47 um | open | floorplan check |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | the same | the same | open | sign-off |
| scan | full scan, shift through every chain | 10 chains, 10,314 flops, shift passes | the same | the same | open | project checks |
| equivalence with the RTL | synthesized, placed, routed | equivalent | the same | equivalent | open | make equiv, equiv-placed, equiv-routed |

Throughput (2000 updates per 1,000 cycles), drain (1,036 cycles), port-to-bank latency (largest 9
cycles) and credit margin are RTL figures, the same for both layouts. Coverage is 99.6% of lines and
98.1% of branches, and the mutant draw gives 28 of 30 and 19 of 20 under all three configurations.
The sign-off command's power figure, averaged over the whole workload run with the requirements'
fixed macro powers added, is 43.415, 46.190 and 43.340 mW for the base at 1.125 and 1.25 GHz and
the square (43.554, 46.327 and 43.433 mW in release 1.5).

## Status

Release 1.6 (e307491) is the current release. Its `make signoff` from an empty build gave **SIGNOFF
PASS** under signoff/pacc_slice.toml, signoff/pacc_slice_1250.toml and signoff/pacc_slice_square.toml
in 5,387 s, with every project step passing and every release target met, and CI passed in 17 min
47 s. Release 1.7 adds a square built against 800 ps (layout pacc_slice_square_1250, under
signoff/pacc_slice_square.toml and signoff/pacc_slice_square_1250.toml). Until it signs off at both
grades, the 888.8 ps square of release 1.6 stays the released one. What stays open:

- The square is not signed off at 800 ps. Timed there, the release 1.6 square has 196 failing
  endpoints, all in classes of the base, since it was sized against 888.8 ps (runs/square_1250.rst).
- No REGIONS value from 4 to 12 comes near the requirements' estimate of 50,000 instances, and 12
  comes nearest (runs/regions_study.rst).
- The SRAM macros have one typical Liberty view, so every figure that rests on them is an estimate.
- The other limits (mutant survivors, the metal-change trial, capture mode, idle corner, DRC
  windows, and more) are listed in doc/integration.rst, section Open items, and the requirement
  lines that have no figure or test in runs/requirements.rst.

## Building

    make ci                            # the test command, which .ci/run calls
    make signoff                       # both layouts to GDS, then the sign-off command and every check
    make gds views                     # the 1.5:1 layout's GDS and hand-off views, in build/flow
    make LAYOUT=pacc_slice_square gds  # the square's GDS, in build/square/flow

Every make target is described in doc/integration.rst, section Make targets, the square's picture
and the clock sinks by arrival in its section Release 1.6, and the runs in runs/runs.rst.
[tools/README.rst](tools/README.rst) lists the tools that run each step and their versions. The
project needs the sign-off command `signoff` and the open tools OpenROAD, OpenSTA, Verilator,
KLayout, SymbiYosys and ImageMagick.

## Releases

Each release builds with `git checkout` of its commit followed by `make signoff`.

- 1.6, e307491: clock trees aimed at one latency, scan chains by clock group (runs/signoff_release_1_6.rst)
- 1.5, 9d034d4: local and port clock gates for power at full load (runs/signoff_release_1_5.rst)
- 1.4, 5782f2c: the square derivative (runs/signoff_release_1_4.rst)
- 1.3, d654aa4: the 1.25 GHz grade on the 1.5:1 layout (runs/signoff_release_1_3.rst)
- 1.2, b976d98: the drain at one pixel a cycle, the saturated label in the RTL (runs/signoff_release_1_2.rst)
- 1.1, fd7f786: spare cells and a change in metal for the saturated label (runs/signoff_release_1_1.rst)
- 1.0, c242676: the first release (runs/signoff_clean.rst)
