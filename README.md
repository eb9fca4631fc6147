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
block is implemented flat, with 10 SRAM macros, in two outlines, 1.5:1 (pacc_slice) and square
(pacc_slice_square), each signed off at both grades.

<img src="runs/final.png" width="360" alt="routed pacc_slice of releases 1.6 and 1.7, with its clock gates marked">

## Targets and results

| target (requirements) | limit | base, 888.8 ps | base, 800 ps | square, 888.8 ps | square, 800 ps | source (release 1.7 run) |
|---|---|---|---|---|---|---|
| outline | 1.5:1, die 19,021 um2; square, die at most 19,111 um2 | 169.344 x 112.320 um, 19,020.7 um2 | the same | 138.240 x 138.240 um, 19,110.3 um2 | the same | sign-off goals |
| utilization | 51 to 55% | 53.7% | the same | 53.6% | the same | sign-off figures |
| setup at SS, TT, FF, mode func | >= 0 | +116.6, +225.2, +281.3 ps | +30.5, +139.1, +195.2 ps | +114.6, +223.0, +277.9 ps | +28.5, +136.9, +191.8 ps | sign-off slack |
| hold at SS, TT, FF, and mode shift's setup at SS and hold at FF | >= 0 | +31.4, +16.0, +8.6 ps, shift +445.6, +8.6 ps | the same | +23.2, +12.5, +5.4 ps, shift +414.2, +5.4 ps | the same | sign-off slack |
| synthesized cells, placed cells | about 50,000 | 36,989 and 42,306 | the same | 36,989 and 42,968 | the same | sign-off figures |
| standard-cell area, routed wire | | 6,968.9 um2, 267,759 um | the same | 7,001.1 um2, 252,305 um | the same | sign-off figures |
| hold buffers | at most 1,750 (release target) | 1,147 | the same | 1,474 | the same | make hold-classes |
| SLVT share | <= 35% | 5.09% | the same | 5.47% | the same | project checks |
| static IR drop per rail | <= 3% | 0.89% | 0.96% | 0.80% | 0.87% | sign-off ir |
| clk_core insertion at SS | <= 350 ps (340 behind a local or port gate), latest at most 330 ps (release target) | 290.4 to 316.8 ps | the same | 279.6 to 301.1 ps | the same | trunk report |
| clk_core skew, SS and FF, SRAM lead included | <= 80 ps, at most 40 and 30 ps (release target) | 26.3 and 18.1 ps | the same | 21.4 and 16.4 ps | the same | trunk report |
| SRAM clock pins ahead of their launching registers at SS | 10 ps, the one planned offset | 7.2 to 11.6 ps | the same | 8.9 to 12.1 ps | the same | trunk report |
| loop and write-behind gates of a bank, SS and FF | <= 10 ps apart | 5.8 and 6.8 ps | the same | 7.8 and 7.6 ps | the same | trunk report |
| clk_core flops behind the gates | >= 90% | 98.8% | the same | 98.8% | the same | trunk report |
| gate enables, setup (SS) and hold (FF), every gate | >= 0 | timed at 800 ps | least +64.6 and +86.4 ps | timed at 800 ps | least +75.1 and +79.3 ps | trunk report |
| standard-cell power at full load | base: no higher than release 1.5 (6.642, 7.338 mW); square: at most 6.66 and 7.36 mW | 6.390 mW | 7.058 mW | 6.479 mW | 7.158 mW | power check |
| idle standard-cell power | <= 15% of full load | 0.749 mW, 11.72% | 0.790 mW, 11.19% | 0.730 mW, 11.26% | 0.769 mW, 10.74% | power check |
| spare cells | about 1% to 2%, within about 15 um | 845 cells (2.04%), 65 clusters, 14.50 um | the same | 871 cells (2.07%), 67 clusters, 14.45 um | the same | floorplan check |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | the same | the same | the same | sign-off |
| scan | full scan, shift through every chain | 10 chains, 10,314 flops, shift passes | the same | the same | the same | project checks |
| equivalence with the RTL | synthesized, placed, routed | equivalent | the same | equivalent | the same | make equiv, equiv-placed, equiv-routed |

The hold buffers come from `make hold-classes` on working builds whose final DEFs are
byte-identical to the release run's (the base's are release 1.6's, since the base did not move).

Throughput (2000 updates per 1,000 cycles), drain (1,036 cycles), port-to-bank latency (largest 9
cycles) and credit margin are RTL figures, the same for both layouts. Coverage is 99.6% of lines and
98.1% of branches, and the mutant draw gives 28 of 30 and 19 of 20 under all four configurations.
The sign-off command's power figure, averaged over the whole workload run with the requirements'
fixed macro powers added, is 43.415 and 46.190 mW for the base at 1.125 and 1.25 GHz and 43.380
and 46.152 mW for the square (43.340 mW for the square of release 1.6 at 1.125 GHz).

## Status

Release 1.7 (384b429) is the current release: its `make signoff` from an empty build gave
**SIGNOFF PASS** under all four configurations in 8,009 s (runs/signoff_release_1_7.rst). Its
square is built against 800 ps (layout pacc_slice_square_1250, runs/square_1250.rst); release
1.6's square, built against 888.8 ps, stays buildable as layout pacc_slice_square.

The latest run is `make signoff` of 88915a6 from an empty build: **SIGNOFF PASS** under
signoff/pacc_slice.toml, pacc_slice_1250.toml, pacc_slice_square.toml and
pacc_slice_square_1250.toml in 7,577 s, every project step passing, the base and release 1.6's
square equal to release 1.6 and the released square to release 1.7 by the digests of their final
DEF and netlist, and figures equal to release 1.7's (runs/signoff_held_layouts.rst). .ci/run
with an empty HOME passed on a clean clone of 88915a6 in 18 min 12 s.
What stays open:

- The square's worst hold at FF is +5.4 ps, 4.2 ps below release 1.6's, on a scan input to the
  first flop of its chain, a path without logic.
- No REGIONS value from 4 to 12 comes near the requirements' estimate of 50,000 instances, and 12
  comes nearest (runs/regions_study.rst).
- The SRAM macros have one typical Liberty view, so every figure that rests on them is an estimate.
- The other limits (mutant survivors, capture mode, idle corner, DRC windows, and more) are listed
  in doc/integration.rst, section Open items, and the requirement lines that have no figure or
  test in runs/requirements.rst.

## Building

    make ci                                       # the test command, which .ci/run calls
    make signoff                                  # three layouts to GDS, held to their releases, sign-off, every check
    make gds views                                # the 1.5:1 layout's views, in build/flow
    make LAYOUT=pacc_slice_square_1250 gds views  # the square's, in build/square_1250/flow
    make LAYOUT=pacc_slice_square gds             # release 1.6's square, in build/square/flow
    make release-digests                          # each built layout against its release's digests

Release 1.6's square is built and held, not signed off again. Every make target is described in
doc/integration.rst, section Make targets, the square's pictures in its sections Release 1.7 and
Release 1.6, the clock sinks by arrival in section Release 1.6, and the runs in runs/runs.rst.
[tools/README.rst](tools/README.rst) lists the tools that run each step and their versions. The
project needs the sign-off command `signoff` and the open tools OpenROAD, OpenSTA, Verilator,
KLayout, SymbiYosys and ImageMagick.

## Releases

Each release builds with `git checkout` of its commit followed by `make signoff`. Release 1.7 is
384b429, with its records in the commits that follow.

- 1.6, e307491: clock trees aimed at one latency, scan chains by clock group (runs/signoff_release_1_6.rst)
- 1.5, 9d034d4: local and port clock gates for power at full load (runs/signoff_release_1_5.rst)
- 1.4, 5782f2c: the square derivative (runs/signoff_release_1_4.rst)
- 1.3, d654aa4: the 1.25 GHz grade on the 1.5:1 layout (runs/signoff_release_1_3.rst)
- 1.2, b976d98: the drain at one pixel a cycle, the saturated label in the RTL (runs/signoff_release_1_2.rst)
- 1.1, fd7f786: spare cells and a change in metal for the saturated label (runs/signoff_release_1_1.rst)
- 1.0, c242676: the first release (runs/signoff_clean.rst)
