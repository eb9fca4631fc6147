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

![routed pacc_slice, release 1.1](runs/final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Layout runs and their records are in
[runs/](runs/runs.rst).

## Status

This is release 1.1 of pacc_slice, at commit fd7f786. The commits after it add run records and
documents only. Release 1.1 labels a saturated pixel 4'hC, ahead of the dim rule and the regions,
and makes that change in metal alone on a layout that carries spare cells:

- The base is the release 1.0 RTL (locked, as at commit c242676) laid out again at the frozen
  outline with 65 spare-cell clusters, 845 RVT cells, 2.0% of the placed cells, no standard cell
  more than 14.5 um (Manhattan) from a cluster (runs/spares.rst). It signs off under
  signoff/pacc_slice.toml.
- The change is a stage after the final one, on the base's routed database. It uses five spare
  cells of cluster spare_08, reroutes 11 nets on M1 to M4 with every other net held, and adds,
  removes, resizes or moves no cell (runs/eco_stage.rst; the clusters and the cells used are
  marked in runs/eco_spares.png). Its RTL, model and testbench changes
  are the patch eco/saturated_label.patch, which make applies to a copy of the sources. It signs
  off under signoff/pacc_slice_eco.toml, whose frozen check holds V4 to M9, the cells, pins,
  outline and clock tree to the base: 18 of 18 items, cells added, removed, resized and moved 0,
  nets rerouted 11. Only M1 to M4 and the vias V1 to V3 changed.
- The hand-off views of release 1.1 are built from the change's database and read back, and the
  read-back checks that each label bit reaches its register through the spare cell used.

A fresh clone of fd7f786, with `build/` linked to an empty folder, ran `make signoff` once. It
rebuilt the base from the RTL to the filled GDS and then the change, and the sign-off command
gave **SIGNOFF PASS** for both configurations. The project's checks, the floorplan check, the
trunk and risk reports ran on both layouts and passed, as did the read-back of the views, the
REGIONS throughput test and the saturated label test (runs/signoff_release_1_1.rst). No item is
open, so there is no signoff/pending.

Release 1.0 stays buildable: `git checkout c242676` followed by `make signoff` builds it from its
own scripts (runs/signoff_clean.rst), and its views are those of `make gds views` there.

The figures below come from the release run at fd7f786, on the change's layout unless a row says
otherwise. The base's figures are the same but where runs/signoff_release_1_1.rst lists them.

| target (requirements) | limit | measured | source |
|---|---|---|---|
| clk_core period, setup slack at SS, mode func | 888.8 ps, >= 0 | +29.1 ps | sign-off slack |
| hold slack, SS, TT and FF | >= 0 | +31.4, +19.6, +10.3 ps | sign-off slack |
| mode shift, setup at SS and hold at FF | >= 0 | +479.2 ps, +10.3 ps | sign-off slack |
| throughput, photon updates per 1,000 cycles | >= 2000 | 2000 | bench workload run |
| frame drain | about 1,100 cycles | 1,170 clk_core cycles, flush included (open, 6% above) | workload run of signoff_release_1_1 (FIGURE drain_cycles) |
| throughput unchanged by REGIONS | equal figures | equal at REGIONS = 4, 8 and 12 (2000 and 1,170) | make regions-throughput in signoff_release_1_1 |
| port-to-bank write latency | <= 10 cycles | asserted in every bench run, no failure | latency monitor, risk report |
| synthesized instances | about 50,000 | 36,165 standard cells and 10 macros (REGIONS = 12), 42,109 placed with 845 spares | runs/size.rst, sign-off size and placement |
| outline | 1.5:1 at 53%, die at most 19,021 um2 | die 169.344 x 112.320 um (19,020.7 um2), 52.7% | sign-off placement and goals |
| SLVT share | <= 35% | 4.04% | project checks in make signoff |
| static IR drop per rail | <= 3% | 1.83% (12.8 mV) | sign-off ir |
| clk_core insertion at SS, gate included | <= 350 ps | 310.3 to 333.0 ps | trunk report |
| skew per domain, SS and FF | <= 80 ps | clk_core 22.8 and 20.1, clk_fab 3.0 and 2.4, clk_ring 5.8 and 5.4 ps | trunk report |
| clk_core flops behind the four gates | >= 90% | 98.8% | trunk report |
| gate enables, setup and hold at SS and FF | >= 0 | least +464.6 ps setup, +117.4 ps hold | trunk report |
| idle standard-cell power | <= 15% of full load | 6.38% | power check in make signoff |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | sign-off |
| RTL line and branch coverage | >= 90% | 99.3% lines, 97.7% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | runs/mutants.rst |
| scan | full scan | 10 chains, 9,904 scan flops, shift simulation passes, spare flops outside | project checks in make signoff |
| spare cells (release 1.1) | 1% to 2%, within about 15 um | 845 cells (2.0%), 65 clusters, largest distance 14.5 um | floorplan check |
| change in metal alone (release 1.1) | no cell added, removed or moved | 0, 0, 0 (11 nets rerouted, M1 to M4 only) | sign-off frozen and goals |
| hand-off views | built by make, each read back | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, 9 of 9 reads passed | runs/signoff_release_1_1.rst |

What stays open or limited:

- The instance estimate of the requirements is out of reach. No REGIONS value from 4 to 12 comes
  near 50,000 synthesized cells, and 12 comes nearest (runs/regions_study.rst).
- The frame drain takes 1,170 clk_core cycles in the workload run against about 1,100 in the
  requirements. The specification's own estimate from the result FIFO's credit loop is about
  1,120, and the figure includes the flush.
- The SRAM macros have one typical Liberty view, so every figure that rests on their timing or
  power is an estimate.
- Four mutants survive, 14, 24, 101 and 102, each listed with its reason in runs/mutants.rst.
  Mutant 19 is caught only by the gate checker, a second build of the testbench that the sign-off
  command runs as an extra bench and does not count at a release.
- The spares' largest distance equals the planning reach, 0.5 um inside the limit, and the 65
  clusters are more than an ideal grid of about 40 would need, because the narrow macros and the
  core's edges leave pieces of row. The checks exclude the spares by the prefix `spare_` alone.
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
    make signoff     # the base from the RTL to GDS, then the metal-only change, the sign-off
                     # command on both, the project's own checks, trunk and risk reports on both
                     # layouts, the views of release 1.1 read back, and the two tests below
    make eco-gds eco-views   # release 1.1: the change's GDS and hand-off views
    make views       # the base's views (doc/integration.rst, section Hand-off views)
    make eco-checks  # the project's checks, reports and read-back on the change's layout
    make regions-throughput  # the workload's figures at REGIONS = 4, 8 and 12, which must be equal
    make eco-label-test      # the saturated label patch of release 1.1 against two wrong variants

`build/` holds every result. The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The project needs the sign-off command `signoff`, which
makes every check named by the sign-off configurations signoff/pacc_slice.toml (the base) and
signoff/pacc_slice_eco.toml (release 1.1), and the open tools OpenROAD, OpenSTA, Verilator,
KLayout and ImageMagick.
