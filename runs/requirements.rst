Requirements against figures
============================

Every line of the block's requirements that states a requirement is listed here in its section,
with the figure or the test that shows it. Testbench runs are named by their +test plusarg.

The figures come from run signoff_release_1_3, the ``make signoff`` of release 1.3 from an empty
build folder at commit d654aa4, except in section Square derivative, whose figures come from the
release 1.4 run. Release 1.3 adds a grade at clk_core 1.25 GHz. One layout, built
against a clk_core period of 800 ps, is signed off at 800 ps under
``signoff/pacc_slice_1250.toml`` and at 888.8 ps under ``signoff/pacc_slice.toml``, with the
function, ports, pins and outline of release 1.2. Release 1.3 changed the RTL after freeze,
because the routed layout of release 1.2, timed at 800 ps, missed setup at SS on
|release 1.2 at 800 ps|. The bank engine now decides its saturation drop one cycle ahead, so the
adders of the accumulate loop no longer wait on the count, and the classifier takes each region's
cross product in two six-by-three parts. No stage was added, so the photon latency, the credit
loop and the drain figure are unchanged. The layout was rebuilt from that RTL on the frozen
outline with the spare-cell clusters, and its pins were placed from the pin file written from the
release 1.2 layout.

The run signed off both configurations on the same GDS with ``--record``, so the sign-off
command wrote both rows of runs/signoff.csv from this design and its record check did not apply.
It also ran the project's checks, with the power check at both grades, the final floorplan check,
the trunk and risk reports at 800 ps, the read-back of the views and seven tests of the bench
(``make regions-throughput``, ``make drain-fast``, ``make credit-margin``, ``make slow-core``,
``make latency-figure``, ``make bank-saturation`` and ``make region-edges``). Where a figure
differs between the grades, both are given. Each figure is written once, as a substitution at the
end of the source of this record, and the tables refer to it.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - requirement
     - evidence
     - source
     - status
   * - two valid/ready photon lanes of 19 bits (pixel, microtime, end of frame)
     - photon0 and photon1 ports with 10-bit pixel, 8-bit microtime and eof, driven in every
       bench run
     - interface manual, section Ports; bench
     - met
   * - a 256x32 SRAM per lane with 12-bit cosine and sine for 256 bins
     - two fakeram7_256x32 macros, full tables loaded and read back with no photon traffic,
       results checked against the model
     - specification, section Microtime tables; runs ring and workload
     - met
   * - router from 2 lanes to 8 banks by the low pixel bits, a same-bank pair holds one lane a
       cycle, a same-pixel pair merges
     - same-bank and same-pixel pairs for 600 cycles, then full rate with conflicts left in
     - run conflicts
     - met
   * - eight bank engines on 128x64 two-clock 1R1W SRAMs with both ports on clk_core
     - eight fakeregfile_128x64 macros, |bank clock pins| SRAM clock pins on the banks region
       of clk_core
     - trunk report, signoff_release_1_3
     - met
   * - one pixel a word, 12-bit saturating count, 24-bit sums, 4 flag bits
     - |saturation test|. The drop is now decided a cycle ahead from each forwarding source, and
       ``make bank-saturation`` brings every word of one bank close to 4095 and updates it from
       every source, with |bank saturation|
     - specification, section Bank word; run saturation; ``make bank-saturation``,
       signoff_release_1_3
     - met, with three flags in use and the fourth bit written as zero
   * - read-modify-write, in-flight updates of one pixel merged
     - the same pixel again 1, 2, 3 and 4 cycles later on every bank, from one lane and across
       lanes
     - run conflicts
     - met
   * - drain reads and clears one pixel a cycle
     - every frame of every run leaves whole and matches the model, and the next frame starts
       from cleared words. The bench asserts that the sweep issues a pixel at every clk_core edge
       on every packet streamed with axis_tready high, |drain rate|. The drain holds
       |credit slots|. On the layout at 800 ps the credit paths have setup |credit setup| and
       hold |credit hold|
     - bench, all runs at both grades; ``make drain-fast``, ``make credit-margin`` and
       ``make slow-core``; risk report; specification, section Frame flow
     - met
   * - 1,024 pixels drain in about 1,100 cycles
     - |drain cycles| clk_core cycles from the later closing marker to both lanes ready again,
       flush included (FIGURE drain_cycles), at clk_core periods of 0.8888, 0.8 and 0.752 ns,
       against the locked goal bench_drain_cycles of at most 1,100
     - run workload and goals check at both grades, signoff_release_1_3; ``make drain-fast``;
       run record The drain at one pixel a cycle
     - met
   * - sums divided by the count and rotated by the IRF phase and modulation
     - bit-exact comparison with the model, IRF constants at their limits
     - runs workload and saturation
     - met
   * - circular phasor-plot regions, a dim label below a count threshold
     - |region count| regions, region edges where d2 = R matches and d2 = R + 1 does not, empty
       and dim pixels. The saturated label (4'hC), ahead of dim and the regions, is in the RTL,
       the model and the bench, and a pixel that merged pairs stop at 4094 is labelled 4'hC with
       DIM_THRESHOLD = 4095. The cross product now taken in two parts is checked by
       ``make region-edges`` on |region edges|
     - specification, section Classifier; run saturation; ``make region-edges``,
       signoff_release_1_3
     - met
   * - results on a 64-bit AXI4-Stream, two pixels a beat
     - 512 beats a frame, stream stalled in mid-packet and at beat |stall beat|, the beat derived
       from the 20 words so that the last pair is issued alone. The classifier gate passes every
       edge while the result FIFO holds a frame's last word (gate rule 5), checked by the build
       of the bench with the gate checker, which passed |gate checker runs|. The number of edges
       that rule 5 judged is not printed, so it was not measured in this run
     - runs workload and backpressure; coverage check at both grades, signoff_release_1_3;
       specification, section Gate enables
     - met
   * - 8-bit daisy-chained register ring loads tables, IRF constants and regions
     - enumeration, writes, reads, broadcasts, table loads and committed settings
     - run ring
     - met
   * - two photon updates a cycle without bank conflicts
     - |throughput| at clk_core periods of 0.8888 and 0.8 ns, and also at 0.752 ns
     - run workload and goals check at both grades, signoff_release_1_3; ``make drain-fast``
     - met
   * - about 50,000 instances and 10 SRAM macros
     - |synthesized cells| synthesized standard cells and 10 macros, |placed cells| placed
     - size and placement checks, signoff_release_1_3; run record Region count against the size
       target
     - open, no region count from 4 to 12 comes near the estimate
   * - region count from 4 to 12, planned at 8
     - |region count|, the value nearest the size estimate
     - run record Region count against the size target
     - met
   * - throughput independent of the region count
     - photon_updates_per_kcycle 2000 and drain_cycles |drain cycles| at REGIONS = 4, 8 and 12,
       equal in every run at a clk_core period of 0.8888 ns, and each drain within the locked
       1,100 cycles
     - ``make regions-throughput`` (bench only), signoff_release_1_3
     - met

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - requirement
     - evidence
     - source
     - status
   * - setup at SS (0.63 V, 100 C) with 5% OCV
     - 5% derate on cells and nets, 10% on the SRAMs, setup in mode func |setup func ss|
     - slack check at both grades, signoff_release_1_3
     - met
   * - hold also at FF
     - hold in mode func |hold func ss| at SS, |hold func tt| at TT, |hold func ff| at FF, the
       same at both grades
     - slack check at both grades, signoff_release_1_3
     - met
   * - clk_core at 1.125 GHz, photon lanes synchronous to it
     - 888.8 ps under ``signoff/pacc_slice.toml``, and 800 ps (1.25 GHz) under
       ``signoff/pacc_slice_1250.toml`` on the same layout, lane ports timed on clk_core, setup
       as above
     - constraints of mode func at both grades; slack check, signoff_release_1_3
     - met
   * - clk_fab at 800 MHz, asynchronous, drives the result stream
     - 1,250 ps, every crossing listed and found, |crossing items| at each grade
     - crossings check, signoff_release_1_3; run reset_crossing
     - met
   * - clk_ring at 100 MHz, asynchronous to both
     - 10 ns, crossings as above
     - crossings check, signoff_release_1_3; run ring
     - met
   * - setup uncertainty 3% of each period, hold uncertainty 8 ps
     - 26.7 ps at 888.8 ps and 24 ps at 800 ps on clk_core, 37.5 ps on clk_fab and 300 ps on
       clk_ring for setup, 8 ps for hold on each clock
     - sdc check at both grades, signoff_release_1_3; locked limits
     - met
   * - modes func and shift, shift at 100 MHz
     - all three clocks at 10 ns in shift, setup |setup shift ss| at SS, hold |hold shift ff| at
       FF
     - slack check, signoff_release_1_3
     - met
   * - full scan
     - |scan chains|
     - scan shift check, signoff_release_1_3
     - met
   * - every clock gate transparent in shift
     - scan_en drives the test enable of the four ICGs, and the shift simulation passes through
       the gated flops of all four regions
     - scan shift check, signoff_release_1_3
     - met

Interfaces
----------

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - requirement
     - evidence
     - source
     - status
   * - photon lanes on the north edge, input delay 400 ps, ready output delay 400 ps
     - |pins off side| ports off their side, constraints at 400 ps at both grades, port
       registers of clk_core within |port skew core| of the mean arrival
     - final floorplan check and clocks check at both grades, signoff_release_1_3
     - met
   * - AXI4-Stream on the south edge, output delay 500 ps of clk_fab, tready input delay 500 ps
     - pin sides as above, constraints at 500 ps, port registers of clk_fab within
       |port skew fab|
     - final floorplan check and clocks check, signoff_release_1_3
     - met
   * - ring input and all three clock pins on the west edge at mid-height
     - clk_core |clock pin offset| from the middle of the west edge, the other west pins within
       6 um of it, |pin file|
     - final floorplan check, signoff_release_1_3; integration notes, section Outline and pins
     - met
   * - ring output on the east edge to the next slice, ring delays 5 ns
     - ring_out bits at the heights of the ring_in bits, constraints at 5 ns, port registers of
       clk_ring within |port skew ring|
     - integration notes, section Outline and pins; clocks check, signoff_release_1_3
     - met

Floorplan and power
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - requirement
     - evidence
     - source
     - status
   * - rectangle at 1.5:1
     - die |die size| (|die ratio|)
     - final floorplan check, signoff_release_1_3
     - met
   * - 53% utilization
     - |utilization| of a core of |core area|, inside the final floorplan check's band of 51 to
       55%, with the outline derived at 53%. The room left by release 1.2 was shared out before
       the first layout, the two RTL changes first
     - placement check and final floorplan check, signoff_release_1_3; run records Outline
       freeze and Closing the 1.25 GHz grade
     - met
   * - outline fixed at RTL freeze
     - die area |die area|, within the locked goal of 19,021 um\ :sup:`2`, and |pin file|.
       Release 1.3 changed the RTL after freeze in two places, the saturation drop of the bank
       engine decided one cycle ahead and the classifier's cross product in two parts. Its
       reason is the 800 ps timing of the release 1.2 layout, which missed on
       |release 1.2 at 800 ps|. Release 1.2 had changed it for the drain, which took 1,170 cycles
       at signoff_release_1_1. Both times the layout was rebuilt on the same outline
     - goals check, signoff_release_1_3; locked limits; run records Closing the 1.25 GHz grade
       and The drain at one pixel a cycle
     - met
   * - signals on M1 to M7, M8 and M9 for power alone
     - no signal net above M7, and no signal shape on M8 or M9
     - routing check, signoff_release_1_3; final floorplan check
     - met
   * - every third M7 track left to the column buses over the whole slice
     - |reserved blockages|, |reserved shapes|
     - final floorplan check, signoff_release_1_3; count of signal shapes below
     - met on this layout, with the signal routes counted outside the floorplan check
   * - SLVT at most 35% of cells
     - |slvt|, with no cell swapped to SLVT by hand
     - SLVT check, signoff_release_1_3; run record Closing the 1.25 GHz grade
     - met
   * - static IR drop at most 3% a rail, with 3 mW a bank macro and 2 mW a table macro
     - VDD |ir vdd|, VSS |ir vss|. The macro powers are those of each grade's locked limits,
       3 and 2 mW at 1.125 GHz and 3.34 and 2.23 mW at 1.25 GHz
     - ir check at both grades, signoff_release_1_3
     - met

Clock targets
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - requirement
     - evidence
     - source
     - status
   * - clk_core insertion at most 350 ps at every flop and SRAM clock pin, gate included
     - |insertion ss| at SS, |insertion ff| at FF
     - trunk report, signoff_release_1_3
     - met
   * - skew at most 80 ps in each domain
     - clk_core |skew core|, clk_fab |skew fab|, clk_ring |skew ring|, at SS and FF
     - trunk report, signoff_release_1_3
     - met
   * - four regions, each behind one gate at a trunk tap, no gate cloned below its tap
     - exactly four ICGs reached from the trunk, each alone on its own tap net, none driving
       another gate
     - trunk report, signoff_release_1_3
     - met
   * - at least 90% of clk_core flops behind the gates
     - |gated share|
     - trunk report, signoff_release_1_3
     - met
   * - every gate enable meets setup and hold at both corners
     - least setup |enable setup|, least hold |enable hold|, timed at 800 ps
     - trunk report, signoff_release_1_3
     - met
   * - idle standard-cell power at most 15% of full load
     - |idle power| at the typical corner
     - power check at both grades, signoff_release_1_3
     - met at the typical corner, the other corners not measured

Known risks
-----------

``make risk-report`` times the path group of each risk on the final layout with its extracted
parasitics and the functional constraints of the 1.25 GHz grade (800 ps), at SS and at FF in
sessions of their own. It finds the endpoints by instance name: the result registers of each bank
engine, the drain's credit against the result FIFO's free-word register, the enable register of
``u_gate_banks`` and its ICG, the trunk and tap nets, and the router's registers against the
input registers of each bank. It also gives where the result FIFO's words lie against the stream
pins. It takes the latency monitor's result from the bench logs of the 1.25 GHz configuration in
the same run and the reserved tracks from the final floorplan check. It fails on a group with no
path, a negative slack or a missing section. It was seen to fail with the router's pattern
changed to ``u_routers.*``, which matches nothing::

    FAIL
      no register matches u_routers.*
      router to u_bank0: no setup path

It also failed with no bench log given, and with a tool that does not run, where every section
was reported missing at both corners. On the layout of signoff_release_1_3 it passed at both
corners, at SS::

    u_bank5      27.6     52.1  u_bank5.select_behind1$_DFF_P_/QN to u_bank5.result_word[35]$_DFF_P_/D
    credit compare to the issue           121.1     66.4  u_result_fifo.free_words[0]$_DFF_P_/QN to u_drain.outstanding[6]$_DFF_P_/D
    enable register to the gate           409.8    270.2  u_sequencer.enable_banks$_DFF_P_/QN to u_gate_banks.u_icg/ENA
    farthest bank u_bank4, 47.3 um from the router registers, setup 439.7

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - requirement
     - evidence
     - source
     - status
   * - the accumulate with merge (select and 24-bit add) closes in one cycle
     - worst setup of the loop |loop setup|, worst hold |loop hold|, with the drop now taken
       from a register, same-pixel updates 1 to 4 cycles apart on every bank
     - risk report on the layout of signoff_release_1_3; run conflicts; run record Closing the
       1.25 GHz grade
     - met
   * - the banks' gate opens the cycle after a valid reaches the capture registers
     - single photons after idle gaps of 1 to 4 and 20 cycles on each lane are accumulated and
       match the model
     - run conflicts
     - met
   * - the banks' enable, launched at full insertion delay, reaches its gate at the trunk tap
       from terms across the block
     - enable register to gate setup |banks enable setup|, hold |banks enable hold|, with
       |banks enable clocks|, terms to the enable register setup |banks terms setup|, hold
       |banks terms hold|
     - risk report on the layout of signoff_release_1_3
     - met
   * - port-to-bank write latency at most 10 cycles without contention
     - |latency bound|, largest latency |latency largest|
     - ``make latency-figure``, signoff_release_1_3; latency monitor in the bench at both grades;
       risk report
     - met
   * - the trunk crosses the macro blocks with a third of M7 reserved
     - trunk end |trunk end| against the specification's 130 ps from pin to tap, trunk and tap
       wires |trunk wire|, banks to drain setup |return setup|, hold |return hold|, reserved
       tracks as in Floorplan and power
     - risk report on the layout of signoff_release_1_3
     - met
   * - the router fans both lanes out to banks on both sides
     - worst setup to a bank |router setup|, worst hold |router hold|, farthest bank
       |router farthest|
     - risk report on the layout of signoff_release_1_3
     - met

The ten macros cover |macro area| of the core by area. The trunk runs on M6 through the west
block's mid-height gap, and the table above gives the little of its wiring that lies on M7. The
risk report times the layout at 800 ps, and at 888.8 ps each clk_core path has 86.1 ps more for
setup (run record Closing the 1.25 GHz grade).

``make latency-figure`` binds a checker to the latency monitor. The checker keeps the largest
port-to-bank latency at every write that the monitor's bound judges, over the twelve bench runs
of the 1.25 GHz grade at a clk_core period of 0.8 ns, and prints it as a FIGURE line. In
signoff_release_1_3 it printed 9 cycles, reached in the runs |latency runs|. The other seven runs
reached 8 cycles, the run workload among them over its 14,000 writes. At 0.8888 ns the bound of
10 cycles held in every run, and the largest latency was not measured there.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - requirement
     - evidence
     - source
     - status
   * - GDS
     - ``6_final.gds`` from ``make gds``, |drc|, LVS with 7 of 7 items at each grade
     - drc and lvs checks, signoff_release_1_3
     - met
   * - netlist
     - ``6_final.v``, proved equal to the synthesized netlist and to the RTL, which holds both
       changes of release 1.3
     - equiv and rtl checks at both grades, signoff_release_1_3
     - met
   * - constraints for both modes
     - ``6_final_func.sdc`` (888.8 ps), ``6_final_func_1250.sdc`` (800 ps) and
       ``6_final_shift.sdc`` from ``make views``, read back
     - ``make readback``, signoff_release_1_3; integration notes, section Hand-off views
     - met
   * - abstract, timing models and parasitics among the hand-off views
     - ``6_final.lef``, ``6_final_ss.lib``, ``6_final_tt.lib``, ``6_final_ff.lib`` and
       ``6_final.spef``, |readback|
     - ``make readback``, signoff_release_1_3; integration notes, section Hand-off views
     - met
   * - trunk report with insertion delay and skew per region and per gate, with the idle figure
     - ``make trunk-report`` at SS and FF, timed at 800 ps, with the idle figures of both grades
     - trunk report, signoff_release_1_3
     - met
   * - done when the slice signs off at the fixed outline with every target met
     - SIGNOFF PASS under both configurations (|signoff checks|) on the fixed outline from an
       empty build, with the project's checks, reports and tests passed and the size estimate
       not reached
     - signoff_release_1_3
     - met, the size estimate excepted (section Function)
   * - test inputs written by the project in tests/cases/, outside files in tests/fixtures/
     - no test input file is kept, since the testbenches make their own stimulus
     - tests/
     - met

Verification and sign-off
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - requirement
     - evidence
     - source
     - status
   * - specification and reference model before the RTL
     - the first RTL units were committed ahead of the specification and the model
     - history of the repository
     - not checked, the history cannot show the order in which they were written
   * - self-checking testbench written from the specification by another author than the RTL's
     - every commit carries the same author name
     - history of the repository
     - not checked
   * - a sustained workload run measures throughput and gives the activity for power
     - |throughput| at both grades, and its window feeds the power check of each grade
     - run workload and power check, signoff_release_1_3
     - met
   * - testbench on the RTL and the netlists
     - |bench runs| on the RTL, |gatesim runs| on the synthesized and final netlists
     - bench and gatesim checks at both grades, signoff_release_1_3
     - met
   * - coverage
     - |coverage|
     - coverage check at both grades, signoff_release_1_3
     - met
   * - mutants
     - |mutants|, each survivor listed with its reason. Sixteen hand mutants of the changed RTL
       were all caught, by the bench or by ``make bank-saturation`` and ``make region-edges``,
       except one that is equivalent at the ports
     - mutants check at both grades, signoff_release_1_3; run record Mutants, section Release
       1.3
     - met
   * - equivalence
     - netlists proved equal with scan_en at 0, |random points| compare points of the RTL check
       on random cycles
     - equiv and rtl checks at both grades, signoff_release_1_3
     - met, with those points not proved
   * - clock-domain crossings
     - |crossing items|, mode shift not searched. The run backpressure also passed with clk_core
       at 1.5 ns, slower than clk_fab, so that several FIFO reads fall between two clk_core edges,
       and its last pair was issued alone (|slow core|)
     - crossings check, signoff_release_1_3; ``make slow-core``
     - met
   * - setup and hold in every mode at slow and fast corners, extracted parasitics, 5% OCV
     - |slack items|, setup in mode func |setup func corners|
     - slack check at both grades, signoff_release_1_3
     - met
   * - port budgets and skew at port registers
     - clk_core |port skew core|, clk_fab |port skew fab|, clk_ring |port skew ring|
     - clocks check at both grades, signoff_release_1_3
     - met
   * - slew, capacitance and fanout
     - |electrical items|, no fanout limit in the Liberty or the constraints
     - electrical check, signoff_release_1_3
     - met for slew and capacitance, fanout not checked
   * - placement, routing and antennas
     - placement 4 of 4 and routing 6 of 6 items at each grade, the kit has no antenna rules
     - placement and routing checks, signoff_release_1_3
     - met, antennas not checked
   * - power grid and static IR drop
     - grid 7 of 7 items, IR drop as in Floorplan and power
     - grid and ir checks at both grades, signoff_release_1_3
     - met
   * - DRC with no class of error beyond a stock block's
     - |drc|
     - drc check, signoff_release_1_3
     - met on the windows that the deck ran on
   * - LVS
     - 7 of 7 items, metal and vias traced to the cells' pins since the kit has no LVS deck
     - lvs check, signoff_release_1_3
     - met
   * - scan shift simulation through every chain
     - |scan chains|
     - scan shift check, signoff_release_1_3
     - met
   * - four-state simulation with no control output unknown after reset
     - |reset samples| on the RTL, the synthesized and the final netlist
     - reset check, signoff_release_1_3
     - met
   * - flat timing across a hierarchy
     - the block is one flat level
     -
     - not checked, there is no hierarchy
   * - a script for each target that the sign-off command does not measure
     - trunk report, SLVT and power checks, floorplan check, risk report, and the tests
       ``make regions-throughput``, ``make drain-fast``, ``make credit-margin``,
       ``make slow-core``, ``make latency-figure``, ``make bank-saturation`` and
       ``make region-edges``
     - signoff_release_1_3; risk report
     - met
   * - locked limits, with the outline added at RTL freeze, no target relaxed
     - lock check 3 of 3 items and goals check |goals| at each grade. The die area goal joined at
       freeze, release 1.2 added the goal bench_drain_cycles of at most 1,100, and release 1.3
       added the locked limits of the 1.25 GHz grade, which differ from the others in the
       clk_core period, its setup uncertainty and the macro powers alone. No limit was relaxed
     - lock and goals checks, signoff_release_1_3; locked limits
     - met
   * - a written reason for every timing exception
     - |exceptions|
     - exceptions check, signoff_release_1_3
     - met
   * - an ECO as a script on the frozen database with its own sign-off configuration
     - no change was asked for as an ECO in release 1.3. Its two changes went into the RTL after
       freeze with their reason, and the layout was rebuilt. The layout keeps |spares|, and the
       scripts remain as ``make metal-change ECO_EDIT=...``, not run here
     - final floorplan check, signoff_release_1_3; run records Metal-only change of the
       saturated label and Sign-off of release 1.1
     - not applicable to this release, met at signoff_release_1_1
   * - CI within about 20 minutes
     - |ci time|
     - ``.ci/run`` on a clean clone
     - met
   * - CI runs lock, design, bench, coverage and mutants, the flow to global placement with its
       checks, equivalence of its netlist, the early sign-off and the floorplan and scan check
     - ``make ci``, with the constraint and floorplan checks seen to fail. It also runs lock,
       design and bench of the 1.25 GHz configuration and the tests ``make bank-saturation`` and
       ``make region-edges``
     - run record Floorplan and constraint checks on bad inputs; README
     - met
   * - ``make signoff`` rebuilds every level from a clean checkout and runs the command and the
       scripts
     - one ``make signoff`` on a fresh clone with an empty build folder, |signoff time|
     - signoff_release_1_3
     - met
   * - each miss in signoff/pending until signed off
     - no miss at signoff_release_1_3, so there is no signoff/pending
     - signoff_release_1_3
     - met
   * - a table of runs and a record of each run that decided something
     - table in run record Runs, one record a run
     - runs/
     - met
   * - figures on the typical-only SRAM views marked as estimates
     - so marked in the README, the specification and the integration notes
     - documents
     - met
   * - the effect of a reset of one domain alone specified, no transfer into logic in reset
     - reset behaviour at the ports, and bench checks of ready and tvalid in every reset
     - interface manual, section Resets; runs reset_core, reset_fab and reset_ring
     - met
   * - each reset alone in mid-traffic, with an access in the first cycle after it
     - each reset in mid-traffic and mid-drain, then a photon or packet in the first cycle after
     - runs reset_core, reset_fab and reset_ring
     - met
   * - each reset at its minimum length, alone and together, from a random start state
     - 60 ns in every minimum-length run, all three together from random inputs
     - specification, section Reset length; runs reset_core, reset_fab, reset_ring and
       reset_all
     - met
   * - resets in each cycle of a transfer between clocks
     - one slot freed in the full result FIFO, met by a core reset, a fab reset or both at 32
       clk_fab offsets, and a table write or fetch crossing the bridge met by a core or a ring
       reset at 15 offsets
     - run reset_crossing
     - met
   * - clock-path slew measured at every corner and mode where the constraints limit it
     - the constraints set no clock-path slew limit, and sign-off reports |clock slew|
     - clocks check, signoff_release_1_3
     - not checked, no limit is set
   * - IR-drop limit shared between the levels of a hierarchy
     - the slice is one level, and the chip's own drop must share the 3%
     - integration notes, section Power
     - not checked, there is no hierarchy

Not checked
-----------

The final floorplan check walks every routed wire of every net, supply and signal, and on the
layout of signoff_release_1_3 it found |reserved shapes| and no signal shape on M8 or M9. The
sign-off routing check covers the layers above M7 as well.

The layout was timed at clk_core periods of 800 and 888.8 ps, not at 752 ps. The runs at 0.752 ns
and 1.5 ns are RTL simulations, and the simulator takes no setup time at the synchronizers, so
the credit margin at 1.33 GHz rests on the derivation in the specification. The largest
port-to-bank latency was measured at 0.8 ns alone. Idle power was measured at the typical corner
alone, and capture mode was not timed.

The locked bench never saturates a pixel through the write-behind copies or the read data, and
puts no pixel near a circle far from its centre. ``make bank-saturation`` and
``make region-edges`` cover both on the bank engine and the classifier alone, not at the slice
ports, and one hand mutant of the bank engine is equivalent at the ports (run record Mutants,
section Release 1.3).

The project's equivalence check is part of CI and not of ``make signoff``, so this run did not
repeat it. It was run on the release build afterwards, and proved the synthesized, placed and
routed netlists equivalent to the RTL (log excerpts in tools/). The scripts of the metal-only change
were not run on the release 1.3 layout. The size estimate of about 50,000 instances stays open
(section Function).

Square derivative
-----------------

Release 1.4 adds pacc_slice_square, the same RTL in a square outline at 1.125 GHz, beside the
1.5:1 layout. Its own requirements replace the 1.5:1 rectangle and the base's die goal, and every
other line of the requirements holds for it as for the base. The figures in this section come
from run signoff_release_1_4, the ``make signoff`` of release 1.4 from an empty build folder at
commit 5782f2c, which also rebuilt the 1.5:1 layout byte-identical to the build of d654aa4 and
signed it off again at both grades with its record checks passing (21 of 21 each), so the
figures above stand for release 1.4 as well.

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - requirement of the derivative
     - evidence
     - source
     - status
   * - square outline on the row grid and the 1.728 um period
     - die 138.240 x 138.240 um (1.000), 80 periods, core 136.620 x 137.160 um in 508 rows
     - final floorplan check, signoff_release_1_4; specification, section Square derivative
     - met
   * - die area at most 19,111 um\ :sup:`2` (the derivative's locked goal)
     - 19,110.3 um\ :sup:`2`
     - goals check, signoff_release_1_4
     - met
   * - the RTL of release 1.3, the same ports on the same edges, in the same order
     - 154 of 154 pins as in its own pin file, 0 of 154 off their side, photon pins between the
       tables and stream pins at the south centre
     - final floorplan check, signoff_release_1_4; lock check
     - met
   * - 53% utilization, band 51 to 55%
     - 53.8% of 18,738.8 um\ :sup:`2`
     - final floorplan check, signoff_release_1_4
     - met
   * - setup at SS and hold at SS, TT and FF in func and shift, at 888.8 ps
     - setup +27.9, +186.4 and +260.5 ps at SS, TT and FF; hold +31.9, +18.6 and +8.9 ps;
       shift setup +418.1 ps at SS and hold +8.9 ps at FF
     - slack check, signoff_release_1_4
     - met
   * - signals on M1 to M7, no shape on a reserved M7 track, power on M8 and M9
     - 720 of 720 reserved tracks blocked, no M7 shape on one, no signal shape on M8 or M9
     - final floorplan check and routing check, signoff_release_1_4
     - met
   * - SLVT at most 35%, IR at most 3% with 3 mW a bank and 2 mW a table
     - 3.80% (1,669 of 43,927 cells); VDD 2.15%, VSS 0.78%
     - SLVT check and ir check, signoff_release_1_4
     - met
   * - clk_core insertion at most 350 ps at SS, skew at most 80 ps at SS and FF in each domain
     - 291.4 to 315.0 ps; clk_core 23.6 and 18.7 ps, clk_fab 1.5 ps at SS, clk_ring 4.1 ps at SS
     - trunk report, signoff_release_1_4
     - met
   * - at least 90% of clk_core flops gated, gate enables met at SS and FF
     - 98.8% (9,260 of 9,369); enables at least +490.9 ps setup at SS and +113.0 ps hold at FF
     - trunk report, signoff_release_1_4
     - met
   * - idle at most 15% of full load
     - 6.57% (0.766 of 11.670 mW) at 1.125 GHz
     - power check, signoff_release_1_4
     - met
   * - full scan, shift through every chain
     - 10 chains of 10,314 scan flops, 67 spare flops outside the chains, shift passes
     - scan check and floorplan check, signoff_release_1_4
     - met
   * - spares of 1 to 2% within about 15 um
     - 871 cells (2.02%) in 67 clusters, every standard cell within 14.45 um of one
     - final floorplan check, signoff_release_1_4
     - met
   * - DRC and LVS clean
     - drc and lvs pass, 0 router violations; the deck ran on 40 of 196 windows
     - drc and lvs checks, signoff_release_1_4
     - met, with the window sampling noted
   * - synthesized, placed and routed netlists equal to the RTL
     - EQUIVALENT for all three, and the sign-off command's equiv and rtl checks pass
     - make equiv, equiv-placed and equiv-routed in signoff_release_1_4
     - met
   * - throughput, latency, drain and credit margin as measured on the RTL
     - 2000 updates per 1,000 cycles, largest latency 9 cycles, drain 1,036 cycles, margin 3
       cycles; the same RTL and bench as the base
     - bench and project tests, signoff_release_1_4
     - met
   * - the base's layout unchanged
     - DEF and netlist of the base built at 5782f2c equal to those built from d654aa4
     - make base-compare in signoff_release_1_4
     - met

.. figures of run signoff_release_1_3 (commit d654aa4) at both grades, of the risk and trunk
   reports on its layout and of the tests of the bench that make signoff runs after the
   sign-off command

.. |release 1.2 at 800 ps| replace:: 148 of 21,012 endpoints, the worst by 51.5 ps
.. |bank clock pins| replace:: 16
.. |saturation test| replace:: 5,000 photons on one pixel with merged pairs across 4094
.. |bank saturation| replace:: 263,048 updates, 821 of them dropped by the model, 18 of 18 source cases met, the registered drop equal to the rule and no drained word different from the model
.. |region count| replace:: REGIONS = 12
.. |region edges| replace:: 20,000 pixels over the whole range, each on one region's circle and one step outside the eleven others, with no error
.. |throughput| replace:: 2000 photon updates per 1,000 cycles
.. |drain cycles| replace:: 1,036
.. |drain rate| replace:: 121 packets of the 12 runs at 0.8888 ns, 120 at 0.8 ns, 4 at 0.752 ns and 1 at 1.5 ns, whose beat times less two clk_core periods a beat spread over at most 1.2496, 1.2000, 1.2480 and 1.0000 ns, under the limit of 1.2510 ns (one clk_fab period)
.. |credit slots| replace:: at most 36 of its 40 slots at an issue at 0.8888, 0.8 and 0.752 ns, a margin of 3 cycles against the 2 required, with no cycle waited on credit
.. |credit setup| replace:: +121.1 ps at SS
.. |credit hold| replace:: +24.1 ps at FF
.. |stall beat| replace:: 490
.. |gate checker runs| replace:: its 12 runs at each grade
.. |slow core| replace:: beat 511 53.750 ns after the release, at least 44.500 ns
.. |synthesized cells| replace:: 37,685
.. |placed cells| replace:: 43,965, 845 spare cells among them
.. |spares| replace:: 65 spare clusters of 845 cells, every standard cell within 14.50 um of one
.. |setup func ss| replace:: +23.9 ps at 800 ps and +110.0 ps at 888.8 ps
.. |setup func corners| replace:: +23.9, +132.6 and +189.0 ps at SS, TT and FF at 800 ps, and +110.0, +218.8 and +275.1 ps at 888.8 ps
.. |hold func ss| replace:: +32.6 ps
.. |hold func tt| replace:: +21.0 ps
.. |hold func ff| replace:: +12.7 ps
.. |setup shift ss| replace:: +443.9 ps
.. |hold shift ff| replace:: +12.7 ps
.. |crossing items| replace:: 10 of 10 items
.. |scan chains| replace:: 10 chains of 10,314 scan flops, no plain flop, 65 spare flops outside the chains, shift passes
.. |pins off side| replace:: 0 of 154
.. |pin file| replace:: 154 of 154 pins as in the pin file written from the release 1.2 layout, none differing
.. |port skew core| replace:: 8.3 ps (at most 40.0 ps at 800 ps and 44.4 ps at 888.8 ps)
.. |port skew fab| replace:: 1.0 ps (at most 62.5 ps)
.. |port skew ring| replace:: 2.9 ps (at most 500 ps)
.. |clock pin offset| replace:: 0.012 um
.. |die size| replace:: 169.344 x 112.320 um
.. |die ratio| replace:: 1.508
.. |die area| replace:: 19,020.7 um\ :sup:`2`
.. |utilization| replace:: 54.3%
.. |core area| replace:: 18,657.6 um\ :sup:`2`
.. |reserved blockages| replace:: 882 of 882 reserved tracks blocked
.. |reserved shapes| replace:: 0 of 22,820 M7 shapes, supply and signal, on a reserved track
.. |slvt| replace:: 4.55% (2,002 of 43,965 cells)
.. |ir vdd| replace:: 1.81% (12.7 mV) under the 1.125 GHz limits and 1.87% (13.1 mV) under the 1.25 GHz limits
.. |ir vss| replace:: 0.73% (5.1 mV) and 0.76% (5.3 mV)
.. |insertion ss| replace:: 291.0 to 323.2 ps
.. |insertion ff| replace:: 165.4 to 192.5 ps
.. |skew core| replace:: 32.2 and 27.1 ps
.. |skew fab| replace:: 1.9 and 1.8 ps
.. |skew ring| replace:: 8.4 and 7.8 ps
.. |gated share| replace:: 98.8% (9,260 of 9,369)
.. |enable setup| replace:: +409.8 ps (banks gate at SS)
.. |enable hold| replace:: +110.2 ps (input gate at FF)
.. |idle power| replace:: 6.54% (0.765 of 11.695 mW) at 1.125 GHz and 6.25% (0.809 of 12.953 mW) at 1.25 GHz
.. |loop setup| replace:: +27.6 ps (u_bank5 at SS)
.. |loop hold| replace:: +15.2 ps (u_bank2 at FF)
.. |banks enable setup| replace:: +409.8 ps at SS and +588.2 ps at FF
.. |banks enable hold| replace:: +270.2 ps at SS and +138.8 ps at FF
.. |banks enable clocks| replace:: the register clocked at 312.3 ps and the gate at 119.4 ps at SS, 1.8 um apart
.. |banks terms setup| replace:: +118.5 ps at SS
.. |banks terms hold| replace:: +36.6 ps at FF
.. |latency bound| replace:: bound of 10 cycles asserted at every bank write, held in 12 of 12 runs at each grade
.. |latency largest| replace:: 9 cycles (FIGURE port_to_bank_latency_max 9, over the 12 runs at 0.8 ns)
.. |latency runs| replace:: conflicts, backpressure, ring, markers and reset_core+reset_window
.. |trunk end| replace:: 100.3 to 100.7 ps at SS
.. |trunk wire| replace:: 84.1 um on M6 and 3.0 um on M7, over 13 trunk and tap nets
.. |return setup| replace:: +125.7 ps at SS
.. |return hold| replace:: +25.8 ps at FF
.. |router setup| replace:: +337.3 ps (u_bank0 at SS)
.. |router hold| replace:: +24.0 ps (u_bank4 at FF)
.. |router farthest| replace:: u_bank4, 47.3 um from the router's registers, setup +439.7 ps
.. |macro area| replace:: 2,949 um\ :sup:`2`, 15.8%
.. |drc| replace:: DRC on 41 of 204 windows, with 31,296 markers in 12 rules that stock blocks also break left unjudged
.. |readback| replace:: 10 of 10 reads passed
.. |bench runs| replace:: 12 of 12 runs at each grade
.. |gatesim runs| replace:: 24 of 24 runs at each grade
.. |coverage| replace:: 99.6% of lines and 98.1% of branches
.. |mutants| replace:: 28 of 30 caught over all modules and 18 of 20 in control logic at each grade
.. |random points| replace:: 103 of 32,275
.. |slack items| replace:: 36 of 36 items at each grade
.. |electrical items| replace:: 13 of 13 items at each grade
.. |reset samples| replace:: 6,079 samples with no unknown
.. |exceptions| replace:: 12 exceptions, none without a reason
.. |goals| replace:: 3 of 3 items
.. |clock slew| replace:: a largest clock slew of 26.1 ps at TT
.. |signoff time| replace:: exit 0 after 3,057 s of wall time (50 min 57 s), with a CI run and a trial layout on the same machine for the first half of it
.. |signoff checks| replace:: 28 checks passed under each, with the record check not applicable because ``--record`` wrote runs/signoff.csv from this run
.. |ci time| replace:: 504 s for ``.ci/run`` with an empty HOME on a clean clone of d654aa4, the release commit, with the 1.25 GHz configuration's lock, design and bench and the two focused runs in it, while the release run shared the machine
