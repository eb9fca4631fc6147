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

<img src="runs/final.png" width="360" alt="routed pacc_slice of release 1.8, with its clock gates marked">

## Targets and results

| target (requirements) | limit | base, 888.8 ps | base, 800 ps | square, 888.8 ps | square, 800 ps | source (release 1.8 run) |
|---|---|---|---|---|---|---|
| outline | 1.5:1, die 19,021 um2; square, die at most 19,111 um2 | 169.344 x 112.320 um, 19,020.7 um2 | the same | 138.240 x 138.240 um, 19,110.3 um2 | the same | sign-off goals |
| utilization | 51 to 55% | 53.9% | the same | 53.5% | the same | sign-off figures |
| setup at SS, TT, FF, mode func | >= 0 | +117.3, +226.2, +286.2 ps | +31.2, +140.1, +200.1 ps | +118.1, +233.8, +289.8 ps | +32.0, +147.7, +203.7 ps | sign-off slack |
| hold at SS, TT, FF, and mode shift's setup at SS and hold at FF | >= 0 | +17.4, +12.7, +8.8 ps, shift +397.6, +8.8 ps | the same | +25.8, +15.2, +10.7 ps, shift +393.0, +10.7 ps | the same | sign-off slack |
| synthesized cells, placed cells | about 50,000 | 37,170 and 42,692 | the same | 37,170 and 42,914 | the same | sign-off figures |
| standard-cell area, routed wire | | 7,012.7 um2, 261,734 um | the same | 6,985.9 um2, 248,246 um | the same | sign-off figures |
| hold buffers | at most 1,750 (release target) | 1,370 | the same | 1,235 | the same | make hold-classes |
| SLVT share | <= 35% | 4.98% | the same | 4.44% | the same | project checks |
| static IR drop per rail | <= 3% | 0.89% | 0.96% | 0.80% | 0.87% | sign-off ir |
| clk_core insertion at SS | <= 350 ps (340 behind a local or port gate), latest at most 330 ps (release target) | 289.0 to 313.8 ps | the same | 279.5 to 302.9 ps | the same | trunk report |
| clk_core skew, SS and FF, SRAM lead included | <= 80 ps, at most 40 and 30 ps (release target) | 24.8 and 19.1 ps | the same | 23.4 and 20.6 ps | the same | trunk report |
| SRAM clock pins ahead of their launching registers at SS | 10 ps, the one planned offset | 7.4 to 16.5 ps | the same | 8.1 to 12.5 ps | the same | trunk report |
| loop and write-behind gates of a bank, SS and FF | <= 10 ps apart | 7.6 and 6.8 ps | the same | 7.5 and 5.4 ps | the same | trunk report |
| clk_core flops behind the gates | >= 90% | 98.8% | the same | 98.8% | the same | trunk report |
| gate enables, setup (SS) and hold (FF), every gate | >= 0 | timed at 800 ps | least +58.0 and +78.1 ps | timed at 800 ps | least +80.7 and +81.8 ps | trunk report |
| standard-cell power at full load | base: no higher than release 1.5 (6.642, 7.338 mW); square: at most 6.66 and 7.36 mW | 6.596 mW | 7.288 mW | 6.293 mW | 6.953 mW | power check |
| idle standard-cell power | <= 15% of full load | 0.744 mW, 11.27% | 0.784 mW, 10.76% | 0.737 mW, 11.72% | 0.778 mW, 11.20% | power check |
| spare cells | about 1% to 2%, within about 15 um | 845 cells (2.02%), 65 clusters, 14.47 um | the same | 871 cells (2.07%), 67 clusters, 14.45 um | the same | floorplan check |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | the same | the same | the same | sign-off |
| scan | full scan, shift through every chain | 10 chains, 10,315 flops, shift passes | the same | the same | the same | project checks |
| equivalence with the RTL | synthesized, placed, routed | equivalent | the same | equivalent | the same | make equiv, equiv-placed, equiv-routed |

The hold buffers come from `make hold-classes` on working builds whose final DEFs are
byte-identical to the release run's (equal digests).

Throughput (2000 updates per 1,000 cycles), drain of the conflict-free workload (1,036 cycles),
port-to-bank latency (largest 9 cycles) and credit margin are RTL figures, the same for both
layouts. Coverage is 99.6% of lines and 98.1% of branches, and the mutant draw gives 28 of 30 and
19 of 20 under all four configurations. The sign-off command's power figure, averaged over the
whole workload run with the requirements' fixed macro powers added, is 43.507 and 46.277 mW for
the base at 1.125 and 1.25 GHz and 43.295 and 46.072 mW for the square.

## Status

Release 1.8 (99efc24) is the current release. It mends how the frame sequencer follows
CONTROL.lane_enable: a write of lane_enable = 1 puts both lanes in SYNC at once in every state,
and a drain during which lane_enable was 0 is followed by the bank clear. Both layouts are new runs
of the flow from the mended RTL, with no change in metal. Its `make signoff` from an empty build
gave **SIGNOFF PASS** under signoff/pacc_slice.toml, pacc_slice_1250.toml, pacc_slice_square.toml
and pacc_slice_square_1250.toml in 5,395 s, with every project step passing and both layouts
equal to their release digests (runs/signoff_release_1_8.rst). `make lane-enable` runs four
cases of the two faults, each of which failed on the RTL before the mend. .ci/run with an empty
HOME passed on a clean clone of 99efc24 in 13 min 14 s.

What stays open:

- The base's hold buffers rose from 1,147 to 1,370 and its full-load standard-cell power from
  6.390 to 6.596 mW at 1.125 GHz, 0.046 mW under its release target, with the new netlist's clock
  trees (runs/signoff_release_1_8.rst).
- The lane_enable cases run beside the locked testbench, so the sign-off command's bench,
  coverage and mutant draw do not include them.
- No REGIONS value from 4 to 12 comes near the requirements' estimate of 50,000 instances, and 12
  comes nearest (runs/regions_study.rst).
- The SRAM macros have one typical Liberty view, so every figure that rests on them is an estimate.
- The other limits (mutant survivors, capture mode, idle corner, DRC windows, and more) are listed
  in doc/integration.rst, section Open items, and the requirement lines that have no figure or
  test in runs/requirements.rst.

## Building

    make ci                                       # the test command, which .ci/run calls
    make signoff                                  # both layouts to GDS, held to their release, sign-off, every check
    make gds views                                # the 1.5:1 layout's views, in build/flow
    make LAYOUT=pacc_slice_square_1250 gds views  # the square's, in build/square_1250/flow
    make LAYOUT=pacc_slice_square gds             # the square built against 888.8 ps, in build/square/flow
    make release-digests                          # each built layout against its release's digests
    make lane-enable                              # lane_enable during a drain and at the end of a bank clear

Every make target is described in doc/integration.rst, section Make targets, the release's
pictures in its section Release 1.8, the clock sinks by arrival in section Release 1.6, and the
runs in runs/runs.rst. [tools/README.rst](tools/README.rst) lists the tools that run each step and
their versions. The project needs the sign-off command `signoff` and the open tools OpenROAD,
OpenSTA, Verilator, KLayout, SymbiYosys and ImageMagick.

## Releases

Each release builds with `git checkout` of its commit followed by `make signoff`. Release 1.8 is
99efc24, with its records in the commits that follow.

- 1.7, 384b429: the square built against 800 ps, signed off at both grades (runs/signoff_release_1_7.rst)
- 1.6, e307491: clock trees aimed at one latency, scan chains by clock group (runs/signoff_release_1_6.rst)
- 1.5, 9d034d4: local and port clock gates for power at full load (runs/signoff_release_1_5.rst)
- 1.4, 5782f2c: the square derivative (runs/signoff_release_1_4.rst)
- 1.3, d654aa4: the 1.25 GHz grade on the 1.5:1 layout (runs/signoff_release_1_3.rst)
- 1.2, b976d98: the drain at one pixel a cycle, the saturated label in the RTL (runs/signoff_release_1_2.rst)
- 1.1, fd7f786: spare cells and a change in metal for the saturated label (runs/signoff_release_1_1.rst)
- 1.0, c242676: the first release (runs/signoff_clean.rst)
