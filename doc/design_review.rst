====================
Design review record
====================

The plan was reviewed before design work by working concrete cases through it in ordinary operation,
at limits, errors and mode changes, and against the budgets. Every finding below held, and the plan
was changed as shown. R18 to R21 came from a second reading of the changed plan, on paper only. R22
came from a reading of the interface manual of the signed-off design, and is the reason for the one
change to the RTL after its freeze. The last column names the testbench run (by its +test plusarg)
or the layout run that covers each finding. Every testbench run checks the result stream against the
reference model, and the latency monitor in the RTL asserts the port-to-bank bound throughout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A photon captured at edge 0 after idle needs its table read at edge 1, but an enable
       registered from the capture register opens the input gate at edge 2 only, so the table
       data register keeps the previous burst's lookup.
     - serious
     - The input gate enable loads from the port valids at the same edge as the capture
       registers.
     - conflicts (single photons after idle gaps of 1 to 4 and 20 cycles, each lane)
   * - R2
     - A table load with no photons, or an IRF or region write with the drain and classifier
       gates closed, is reported as taken but never written.
     - serious
     - Every gate enable includes its region's pending ring requests, the bridge applies a
       request only on an open edge and acknowledges after it, and the staged settings live in
       clk_ring.
     - ring (table load and read-back with no photon traffic), then a frame against the model
   * - R3
     - With markers 40 cycles apart, the early lane takes up to 40 photons of the next frame,
       which are drained with the current one.
     - serious
     - Each lane closes at its own marker and reopens after the drain.
     - markers (skew of 0, 1, 3 and 40 cycles, traffic waiting on the early lane)
   * - R4
     - Updates A and C to one pixel two cycles apart with B between: C reads the SRAM before A's
       write while the result register holds B, so A is lost. At three cycles the read meets the
       write at one edge and returns X.
     - serious
     - Two write-behind registers after the result register, the newest of the three sources
       winning.
     - conflicts (same-pixel updates 1, 2, 3 and 4 cycles apart on every bank)
   * - R5
     - One same-bank stall on a lane that stays busy leaves a beat in the skid FIFO for as long
       as the traffic lasts, so the latency grows past 8 cycles.
     - minor
     - Two-entry skid FIFO, and the bound stated as 8 cycles plus the backlog, at most 10.
     - latency assertion in every run, loaded by workload and conflicts
   * - R6
     - With enables reset to 0 no gate passes an edge during the core reset, so gated flops keep
       a random state (a clear sweep starting at 77 leaves words 0 to 76 uncleared).
     - serious
     - Every gate enable includes the core reset, and the minimum reset length covers the
       enable register, the gate and one gated edge.
     - reset_all (minimum length from a random start state), the four-state reset simulation
   * - R7
     - photon ready and axis_tvalid are registers that still show 1 in the first cycle of their
       reset, and a ring write to a slice in reset is lost without notice.
     - serious
     - ready and tvalid are ANDed with the inverted reset, and every ring packet carries an
       accept bit that a slice sets only when it has taken the packet.
     - reset_core, reset_fab, reset_ring (each alone in mid-traffic, an access in the first
       cycle after)
   * - R8
     - A result stream reset in mid-drain either cuts a packet short with tlast or leaves the
       drain waiting for credit with the lanes closed. A core reset leaves the open packet
       without tlast.
     - serious
     - The drain credit and the valids after the drain reset with the FIFO write half, a cut
       frame's sweep finishes without pushing and is counted, and a core reset ends the open
       packet with a lost beat.
     - reset_core and reset_fab in mid-drain at beats 0, 1, 140 and 511, reset_crossing
   * - R9
     - An IRF phase change written as a then b, with a drain start between the writes, rotates a
       frame by (0, 0). Region centre and radius tear the same way.
     - serious
     - Staged settings in clk_ring, a commit bit, one whole copy at a drain start, and staged
       writes refused while the commit is pending.
     - ring (settings with the commit straddling a drain start, both frames against the model)
   * - R10
     - A merged pair at count 4094 puts 4,096 photons in the sums and gives g = -2048.5, sums
       wrap at the 4,097th photon, and a pixel with count 0 reaches the divider.
     - minor
     - An update that would pass 4095 is dropped whole and sets the saturated flag, count 0
       gives g = s = 0 and the dim label, and the divider clamps.
     - saturation (5,000 photons on one pixel with merged pairs across 4094, empty pixels)
   * - R11
     - The tables are not reset and scan shift writes them, so photons that arrive before the
       reload use random values.
     - minor
     - A lane enable bit, cleared by the core reset and set once the tables are loaded.
     - reset_core (photons offered after the reset are refused until lane_enable is set)
   * - R12
     - Eight banks in one row leave 103 um of a 170 um core for four channels of 32 um, so the
       row needs 194 um, and the die centre falls on a macro.
     - serious
     - Two bank blocks at the side edges, each as two facing pairs across a 35 um channel with a
       14 um gap at mid-height, and a centre column for input, drain and classifier.
     - first placement's density and congestion maps and the layout picture
   * - R13
     - A far bank flop arrives at 320 ps and an ungated enable register near its gate at about
       190 ps, a skew of 130 ps.
     - serious
     - Every clk_core sink between 270 and 350 ps at SS, branch means measured at each corner
       and short taps padded, SRAM clock pins on the register trees.
     - trunk report at both corners, per region and per gate
   * - R14
     - About 440 settings bits on the ungated tree take idle power to 16 to 18% of full load.
     - serious
     - Staged settings in clk_ring, the active set behind the drain and classifier gates, about
       130 ungated flops.
     - idle and workload power of the final netlist at the typical corner
   * - R15
     - An outline frozen on the synthesized area routes at 56 to 63% once hold buffers, scan and
       the tree are added.
     - serious
     - Instance count taken on the synthesized netlist, and the outline frozen from a routed
       trial of the frozen RTL at 53%.
     - routed trial area report, outline derived in the specification
   * - R16
     - Counted to the last write, or across a drain or a same-bank pair, the throughput is always
       below 2000.
     - minor
     - Photons taken at both ports per 1,000 cycles over a fixed window of conflict-free traffic
       within one frame, a merged pair counting two, with ready high throughout.
     - workload (FIGURE line)
   * - R17
     - With M6 and M8 both horizontal the mesh reaches M6 only through M7 between reserved
       tracks, where a pad is at most 0.08 um wide.
     - minor
     - M8 straps over M6 straps at a common pitch, joined by single-column V6, M7 and V7 stacks
       on free tracks. The M7 check covers power shapes.
     - M7 reserved-track check on the routed DEF, seen to fail once on a shape on a reserved
       track
   * - R18
     - After a core reset alone the two lanes can stay one frame apart for good, because a
       marker carries no frame identity.
     - serious
     - A 2-bit frame tag in the marker's pixel field. After lane enable each lane discards up to
       its marker and both align on equal tags, and a mismatched frame is flagged and counted.
     - markers (tag mismatch), reset_core
   * - R19
     - One accept bit cannot report a broadcast that only some slices took, so settings are torn
       across slices.
     - serious
     - For a broadcast the master sends accept = 1 and every slice that does not take the packet
       clears it. A repeated commit that is already pending counts as taken.
     - ring (broadcast refused by a pending commit)
   * - R20
     - The ring has no packet boundary, so a reset in mid-packet misaligns every later node.
     - serious
     - valid stays high through a packet and falls for at least one cycle between packets.
       Nodes drop a cut packet, and after a reset ignore bytes until valid has been low.
     - reset_ring (reset in mid-packet on the ring, then a packet in the first cycle after)
   * - R21
     - The next drain can start, and copy new settings, while pixel 1023 of the previous frame is
       still in the divider, rotator or classifier.
     - serious
     - A drain starts, and copies the settings, only when no pixel of the previous frame remains
       between the drain and the result FIFO.
     - ring (an empty frame right behind a full one with a commit pending between their drains,
       both frames against the model; seen to fail on a sequencer that starts the second drain
       before the result path is empty)
   * - R22
     - A CONTROL write that sets lane_enable, with its header passing in the up to 20 ns before
       clk_ring sees a core reset, is reported as taken, but the reset clears the request in
       both halves of the bridge, so the lanes stay closed. Software sees one accepted write
       with two possible outcomes.
     - serious
     - A core reset no longer clears the request handshake. The core half holds a request that
       it has not applied through the reset and applies it after the reset ends, so every
       accepted write is applied once. A busy bridge refuses further writes meanwhile.
     - reset_window, in the run +test=reset_core+reset_window (header at each clk_ring cycle
       across the window, CONTROL and TABLE_DATA, and a write in the first clk_ring cycle after
       the ring sees the reset end); seen to fail on the RTL before the change, where a write
       accepted in the window left lane_enable at 0

Release 1.1
===========

The plan's section on release 1.1 (spare cells and a metal-only change of the saturated label)
was read for where it would not work as written, before its scripts were written. E1 to E4 came
from that reading. F1 to F4 came from a review of release 1.0 as delivered. Each row names the
run or test that covers it, from the release 1.1 sign-off run unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO clears the label nets' wires and routes them again with M2 to M7 allowed, as the
       timing fix stage does. The router then moves neighbouring nets and the classifier's tree
       wiring, which neither fixed wires nor dont_touch prevent, and the label nets themselves
       run on M5 and M6 in the base. The frozen check on the lower layers fails, or nothing
       proves the trunk untouched, and a moved net that misses hold can't be mended without a
       cell.
     - serious
     - Only the changed nets are routed, on M2 to M4, in a scratch session where every other net
       is special with its wire as fixed shapes. A changed net with wire above M4 keeps that wire
       and loses only the branch on M1 to M4 to the pin it no longer has, and its new branch
       joins the kept via at the cut. The new wires are spliced into the edited database. The
       frozen check holds V4 to M9 to the base.
     - frozen check of the release 1.1 configuration (18 of 18 items), the router's wiring and
       rule checks in the stage (no fault)
   * - E2
     - A dont_touch spare refuses to be disconnected from its tie net or connected to a label
       net.
     - serious
     - The stage clears dont_touch on exactly the five spares that it uses, after a refused
       probe, and the other spares stay dont_touch.
     - the stage's log (ODB-0370 on the probe, five spares cleared and named)
   * - E3
     - The saturation run's merged pixel stops at count 4094, which is dim only at
       DIM_THRESHOLD = 4095, and that run uses a threshold of 0 to 3. A patch in which dim wins
       over saturated passes, and equiv, rtl and gatesim compare with the same patched RTL.
     - serious
     - The patched bench adds a frame with DIM_THRESHOLD = 4095 and a pixel saturated at 4094,
       which must be labelled 4'hC.
     - make eco-label-test: fails on the release 1.0 RTL and on a patch in which dim wins, passes
       on the real patch (run record Saturated label test)
   * - E4
     - The hand-off views and their read-back come from the base, and the read-back checks only
       the outline and macros, so views with the release 1.0 label pass.
     - serious
     - The views of release 1.1 come from the change's database, the read-back compares timing
       with the release 1.1 configuration's record, and it checks that each label bit reaches
       its register through the spare cell that the change used.
     - make readback on the release 1.1 views (4 of 4 label bits through their spares; seen to
       fail on the base's netlist)
   * - F1
     - The requirements record says that the final floorplan check finds no signal routes, which
       is no longer so, and its figures name the first sign-off's commit.
     - minor
     - The record was rewritten from the release 1.1 run.
     - run record Requirements against figures
   * - F2
     - The frame drain (1,024 pixels in about 1,100 cycles) is stated but not measured.
     - minor
     - The workload run prints FIGURE drain_cycles, defined in the specification, section Frame
       flow.
     - workload (1,170 cycles, above the estimate, listed as open)
   * - F3
     - Throughput unchanged by the region count is not checked.
     - minor
     - A test runs the workload at REGIONS = 4, 8 and 12 and requires equal figures.
     - make regions-throughput, in make signoff (seen to fail on a run at another period)
   * - F4
     - Every target after the sign-off command reruns the timing fix stage's check, because its
       copy of the routed database keeps an older date.
     - minor
     - Every layout stage after placement goes by a hash of its inputs' content, and the stage
       that copies the database touches its copy.
     - the empty-build make signoff of release 1.1, in which every layout stage ran once and the
       stage stamps, recomputed by ten later targets, did not change

Release 1.2
===========

The plan's section on release 1.2 (the drain at one pixel a cycle) was reviewed with a cycle
model of the credit loop before the RTL change, which gave G1 to G5. H1 came from the review of
release 1.1 as delivered. Each row names the run or test that covers it, from the release 1.2
sign-off run unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A clk_core buffer ahead of the FIFO, reset with the core alone, leaves stale words to lead
       the next packet after a result stream reset, and one that empties with the write half but
       keeps its credit leaves the drain's count above zero, so the flush never ends.
     - serious
     - No buffer was added: the FIFO itself was made 20 words deep, so every slot lies behind the
       write half's reset and the discard, as before. A result stream reset with the buffering
       full is tested all the same.
     - runs reset_fab, reset_core and reset_all: the stream held at beats 490 and 491 with the
       FIFO full, then a reset and a whole frame checked against the model; seen to fail on the
       release 1.1 FIFO (STATUS counts of the frame held at beat 491)
   * - G2
     - A Gray code of 40 states taken from the middle of the 6-bit reflected code encodes pointer
       0 as a non-zero value, while the synchronizers reset to zero, so the read half streams
       unwritten words after every reset.
     - serious
     - A pointer is a lap bit and a word index, coded as the lap bit above the Gray code of the
       index on the first lap and of 19 minus the index on the second. Pointer 0 is all zeros
       and one bit changes at every step, the wrap included.
     - runs reset_core, reset_fab, reset_all and reset_crossing (each reset alone and together,
       each followed by a whole frame); seen to fail with the write pointer's code forced to a
       non-zero value after a reset (unexpected beats and pixel mismatches)
   * - G3
     - With a deeper FIFO the backpressure case that stalls at beat 494 lets every pixel issue
       before the release, so the case of the last pair issued alone is lost while the test
       still passes.
     - minor
     - The stall beat is derived from the word count (beat 490 for 20 words), and the case
       checks that the words behind the held beat leave at once after the release and the last
       one only after the issue-to-beat latency.
     - run backpressure; seen to fail with the old stall beat 494 on the new FIFO
   * - G4
     - A goal of 1,100 cycles passes a slot count that still waits on credit, and the bench runs
       only at 888.8 ps.
     - minor
     - The bench holds every packet streamed with axis_tready high to one pixel a cycle (beat k
       less 2k clk_core periods spans less than one clk_fab period), and a second workload run
       at a clk_core period of 0.752 ns does the same.
     - every bench run, and make drain-fast in make signoff; seen to fail on the release 1.1
       FIFO in every run, at both periods
   * - G5
     - The room compare loses setup slack if pointers that count modulo 40 need a borrow
       correction before it.
     - minor
     - The free words are a register, stepped by each write and by the read pointer's step, so
       the drain compares two registers. The specification gives the loop's cycles and its
       margin (three cycles at 1.125 GHz, two at 1.33 GHz).
     - risk report, section Drain credit; make credit-margin (36 of 40 slots held at both
       periods; seen to fail on the release 1.1 FIFO)
   * - H1
     - The README and the run record of the metal-only change say that the label path's slack
       through the spare cells comes from the layout tool only, while the sign-off command times
       every endpoint, the label registers included.
     - minor
     - The record of release 1.1 says that the label registers' slack lies within the sign-off
       command's worst figures for that layout, and keeps the per-register table as the layout
       tool's.
     - run record Metal-only change of the saturated label

Release 1.3
===========

The plan's section on release 1.3 (the 1.25 GHz grade) was reviewed before the first change,
which gave J1 to J4. K1 and K2 came from the review of release 1.2 as delivered. Each row names
the run or test that covers it, from the release 1.3 sign-off run unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The 266 um2 left between the routed utilization of release 1.2 (53.6%) and the floorplan
       check's top of 55% is given to sizing and hold repair while RTL stages are also planned,
       so the room is spent twice. A register across the classifier after the squares takes
       about 630 flops.
     - serious
     - The room was shared out in one table before the first layout run, RTL additions first
       from the resynthesized area. No stage was added. The classifier's cross product was split
       where 144 flops cross, and the bank change saves 8, for 69 um2 at synthesis. Sizing and
       hold repair took the rest.
     - run record Closing the 1.25 GHz grade, section Area room; floorplan check on the routed
       layout (54.3%)
   * - J2
     - Splitting the router's fan-out to the eight banks gives 11 cycles to a photon that finds
       two in its skid, against the latency limit of 10.
     - serious
     - No stage was added on the photon path. The photon-path classes at 800 ps (photon valid
       into the capture registers, 11 endpoints at -10.4 ps) were closed by synthesis against
       800 ps and repair.
     - the latency monitor's bound in every bench run at both grades; make latency-figure
       (largest latency 9 cycles)
   * - J3
     - A single near-full flag cannot decide saturation for steps of one and two.
     - minor
     - The loop stays one cycle. The drop is still decided per source (count at least 4094, and
       bit 0 set or a pair), now one cycle ahead from each source's count as it will stand, and
       registered with the selects, so the rule holds exactly.
     - saturation run of the bench at both grades; make bank-saturation (every source at 4094
       and 4095 with both steps, drop against the rule and every drained word against a model);
       hand mutants in runs/mutants.rst
   * - J4
     - A register on the credit loop's return leg costs a cycle as well, which the plan's count
       left out.
     - minor
     - No register was added anywhere in the loop: the classifier keeps five stages and the
       drain, FIFO and synchronizers are unchanged. The specification's slot derivation was
       rerun for 0.8888, 0.8 and 0.752 ns and gives a round trip of at most 36 cycles.
     - make credit-margin at 0.8888, 0.8 and 0.752 ns (36 of 40 slots held, margin 3, bound 2)
   * - K1
     - 125 of 156 pins moved against release 1.1 within their edge ranges, so the chip must
       route all 16 slices again.
     - minor
     - The pins of release 1.2 were written once from its routed layout into a committed pin
       file, the floorplan places every pin from it, and the floorplan check fails on a pin that
       differs. Pins stay put from release 1.2 on (integration notes, section Outline and pins).
     - floorplan check, item pin_file (154 of 154); seen to fail on a copy with one pin moved
       three tracks
   * - K2
     - The largest port-to-bank latency in the requirements record (9 cycles) came from an
       earlier copy of the bench, not from the release run.
     - minor
     - A checker bound to the latency monitor keeps the largest latency at every write that the
       monitor's bound judges and prints it as a FIGURE line, over the twelve bench runs of the
       1.25 GHz grade.
     - make latency-figure in the release run (9 cycles)

Release 1.4
===========

The plan's section on release 1.4 (the square derivative) was reviewed before the first change,
which gave M1 to M5. L1 and L2 came from the review of release 1.3 as delivered. Each row names
the run or test that covers it, from the release 1.4 sign-off run unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Neither named arrangement fits the tables. With two stacked pairs a side, 35 um channels
       and the 14 um gap at mid-height, the centre column is 33.2 um, and the tables take
       34.9 um with their keep-outs. Lowering the bank blocks moves the gap off the middle of the
       west edge.
     - serious
     - The specification shows the fit and three arrangements that fit: stacked pairs with
       32 um channels, pairs in the corners with the tables in the middle band, and pairs in the
       corners with 32 um channels and the tables at the north edge. Each was placed and routed
       globally, and the last was chosen for its clean global route and its engines' distance
       to their macro pins.
     - make plan-candidates (run record Macro plan of the square derivative), with the
       floorplan check's macro items passing on each placement
   * - M2
     - The floorplan check is written for the base: 1.5:1, four banks above and four below
       mid-height on each side, a centred gap with its keep-outs, so the square fails it
       whatever its plan, and loosening it stops it guarding the base.
     - serious
     - The check takes the aspect ratio, the plan's channel, the table place, the keep-outs in
       the gap and the pin file from the layout's own settings, with the base's values
       unchanged. It runs on both layouts in CI and in make signoff.
     - floorplan check of both final layouts; seen to fail on the square held to the base's
       targets (11 items: aspect ratio, eight channels, gap keep-outs, pin file)
   * - M3
     - Shared scripts would move the released base, which chips integrate: a change of the hold
       floor in the shared routed fix-up alone reroutes its 964 nets.
     - serious
     - Every setting that differs, the hold margin included, lives in the layout's own plan,
       and the shared scripts take the base's values from the base's plan. The base built at
       the head is compared with the build of release 1.3 at the same thread count.
     - make base-compare: DEF and netlist equal to the build of d654aa4; seen to fail on a base
       built with the hold floor at 8 ps, where the frozen check lists 812 changed connections
       and 386 moved cells
   * - M4
     - The next square down was miscounted: with the base's margins the die is square only every
       fifth period of 1.728 um.
     - minor
     - The specification gives the rule and the neighbours, 75 periods (about 61%) and 85
       periods (about 47.5%), which leave 80.
     - specification, section Square derivative, Outline; floorplan check (aspect 1.000)
   * - M5
     - The square breaks the requirements' 1.5:1 outline without a trace, and photon pins over
       the tables would put M5 pins over the macros' M4 pin edges.
     - minor
     - The requirements record lists the square outline and its die goal of 19,111 um2 as the
       derivative's own requirements. Every pin keeps its edge and its offset from the middle
       of its edge, so the photon pins stay between the tables.
     - requirements record; floorplan check's pin sides and pin file on the square
   * - L1
     - The hold floor of 9 ps acts on the whole layout for a gap that was seen on the scan input
       ports, and its cause and cost were not given.
     - minor
     - The gap has two causes of about 1 ps each: the port budgets' reference register, chosen
       when the constraints are read before the extraction, and the router's extraction, which
       puts about 10% more capacitance on the wires than sign-off's and reads short paths up to
       2.8 ps better on hold. The square's routed fix-up reads the extraction first and mends
       hold to 3 ps. The base keeps its floor, which cost it 386 buffers, 100 resized cells,
       31.1 um2 and 964 rerouted nets.
     - run record Hold margin of the routed fix-up; the square's fix-up log and its hold at FF
   * - L2
     - The worst path at 800 ps after the fixes is not named, which is where the next speed
       step starts.
     - minor
     - The closure record names the five worst setup classes of the released layout at 800 ps.
     - make endpoint-classes CLASS_SLACK_MAX=60 (run record Closing the 1.25 GHz grade, section
       Worst classes after the fixes)

Release 1.5
===========

The plan's section on release 1.5 (power recovery at full load) was reviewed before any change,
which gave P1 to P5. N1 and N2 came from the review of release 1.4 as delivered, and S1 and S2
from the review of the release's first step (census and breakdown). The rows name the runs of
the release (run record Sign-off of release 1.5) that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Gating by load share picks control registers: a stage valid behind a gate on its own
       input's valid never clears, and a drain flag, clear sweep or synchronous reset behind a
       closed gate stops.
     - serious
     - A local group holds only data registers with no reset whose value is ignored while their
       valid is low. The register table of the power breakdown marks every valid, flag, counter,
       sweep, state and reset flop as no candidate.
     - register table (run record Power of release 1.4 at full load); the locked bench's twelve
       runs on the gated RTL; make gate-mutants (result_valid behind its own gate fails all
       twelve runs); make gate-activity; the gate-level runs from random starts of the sign-off
       command (gatesim, 24 of 24) on the release netlists
   * - P2
     - One enable for both write-behind copies loses the three-cycle forward.
     - serious
     - One enable a stage: the first copy on the write enable, the second on the first copy's
       valid, two gates in each bank engine.
     - local gate table of the power breakdown; make gate-mutants (the second copy on the write
       enable fails 11 of the twelve runs, the conflicts run among them); make gate-activity
   * - P3
     - The bench's census accepts only the four regional gates, so the first local gate fails
       every run, the mutant check and CI.
     - serious
     - The census attributes local and port gates to the region of the unit that holds them and
       still fails a second regional gate, a gate in no region and a local gate whose test
       enable is not scan_en. Changed alone, with no RTL change.
     - make census-cases (five cases, three of them the failures asked for); the release 1.4 RTL
       under the three configurations' lock, design and bench checks; make census-netlists on
       the release 1.4 netlists (run record Clock gate census); the cases rebased onto the gated
       RTL, whose census counts 12 local gates in the input region and 64 in the banks region
   * - P4
     - A bank's accumulate loop split across local gates can lose 30 ps of its 27.6 ps at 800 ps.
     - serious
     - The arrival offset between the gates of one bank's loop and chain is bounded at 10 ps at
       SS and FF and reported, with the loop's slack at 800 ps.
     - the trunk report's offsets per bank on the release layouts, at most 6.1 and 5.8 ps on the
       base and 7.2 and 6.4 ps on the square at SS and FF; the loop's worst setup at 800 ps is
       +50.2 ps by make endpoint-classes, against +27.6 ps in release 1.3
   * - P5
     - 9.36 and 9.34 mW accepted a cut of 19.97%.
     - minor
     - The target is a ratio of at most 0.80, stated as 9.35, 10.36 and 9.33 mW.
     - run record Power of release 1.4 at full load, section Against the target
   * - N1
     - The worst IR drop lies at an east bank that no M9 strap covers.
     - minor
     - The next grid change places the straps so that every macro flush with an edge has one.
     - make strap-check, which failed on both release 1.4 floorplans, passes on both release
       layouts with the M9 pitch at 9.18 um; the sign-off command's IR drop fell from 1.81%,
       1.87% and 2.15% to 0.89%, 0.96% and 0.80%
   * - N2
     - The square's metal-change path is untried.
     - minor
     - The next metal-only change is tried on both layouts.
     - make metal-change-trial on both release layouts: a hold-delay pair of spare inverters,
       routed with every other net held, passes the GDS read-back, the project's checks and the
       sign-off command's frozen, equivalence, routing and slack checks
   * - S1
     - The census attributes a gate by the unit that holds it, not by the clock that reaches it.
     - minor
     - The trunk report traces each local and port gate's clock pin in the routed netlist to its
       region's regional gate and fails otherwise.
     - the trunk report traces 76 of 76 gates on both release layouts; make trunk-report-fault
       sees it fail on gates fed from the ungated tap, the other region's gate, another local gate
       and clk_ring
   * - S2
     - The breakdown's lowest figure leaves out the rebuilt tree and the enable wiring.
     - minor
     - The target is 0.60 of release 1.4 (7.01, 7.77 and 7.00 mW), the estimate with about 0.4 mW
       for what it leaves out, and the built figure is compared with the estimate by group.
     - the power check on the release layouts reads 6.642, 7.338 and 6.631 mW against the
       estimate's 6.594, 7.287 and 6.645 mW; the compare table of the run record gives it by group
       with the causes of the differences

Release 1.6
===========

U1 came from the review of release 1.5 as delivered, and T1 to T4 from the review of the plan's
section on release 1.6 (clock balance and hold recovery) before any change. The rows name the runs
of the release (run record Sign-off of release 1.6) that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The clock trees paid for the gates: banks skew at SS rose to 51.8 ps on the base and
       62.4 ps on the square, hold buffers to 2,239 and 2,103, and the square's latest register
       behind a local gate sits at its budget of 340 ps.
     - minor
     - One latency target for the input and banks regions, the loop padding up to the latest
       gate removed, and scan chains ordered by clock group.
     - the trunk reports and compare table of the release run: clk_core skew 26.3 and 21.5 ps at
       SS, latest sink 316.8 and 297.9 ps, 1,147 and 1,412 hold buffers
   * - T1
     - A common target removes the SRAM lead that the hold counts of release 1.4 rely on.
     - serious
     - Every SRAM clock pin aims 10 ps at SS ahead of the mean arrival of the registers that
       launch the inputs it samples (read address and enable for rclk, write address, data,
       mask and enable for wclk), at the tree, on the global routes and, by threshold voltage
       alone, after routing. It is the one planned offset, and the skew and latest-sink figures
       include it.
     - the SRAM lead table of make bank-arrivals and of the trunk report on both release layouts
       (7.2 to 11.6 ps on the base, 7.2 to 14.6 ps on the square at SS); the compare table's
       macro data input class
   * - T2
     - The skew lies inside banks, between early input and read groups, padded loop groups and
       the SRAM pins, not between branches.
     - serious
     - Every local gate, every leaf of ungated registers and every SRAM pin of a bank is tuned to
       the common target, and the loop gates are no longer padded up to the latest of them.
     - the per-bank table of make bank-arrivals with all six groups, both port pins and the
       regional registers, at SS and FF on both layouts; the release targets of the trunk report
   * - T3
     - The classification of the hold buffers cannot be read from the routed databases.
     - serious
     - Each buffer is classed at the stage that inserted it and on that stage's parasitics, by
       endpoint pin and least-slack corner, with its routed slack beside.
     - make hold-classes on the release 1.4 and 1.5 layouts, committed before the first layout
       change (run record Hold buffers by cause in releases 1.4 and 1.5), and on the release 1.6
       layouts in the compare table
   * - T4
     - A reordered scan chain is not checked in the hand-off.
     - serious
     - Chains are ordered by clock group when they are stitched. The hand-off's list is written
       from the final netlist, after the last stage that adds inverters on chain nets, and is held
       to the final netlist's scan inputs with its inversion counts.
     - make scan-chain-check on both release layouts; make scan-chain-check-cases (two swapped
       flops in the list, two swapped SI connections, an unreadable line and a spare flop on a
       chain each fail); the shift simulation through every chain and the equivalence of the
       synthesized, placed and routed netlists in the release run

Release 1.7
===========

W1 and W2 came from the review of release 1.6 as released, and X1 to X9 from the review of the
plan's section on release 1.7 (the square at 1.25 GHz, the short README) before any change. The
square's figures are those of attempt 1 (run record The square at the 1.25 GHz grade), whose
layout the release run rebuilt byte for byte. The release run, ``make signoff`` of commit 384b429
(the release commit below), covers each row under the four sign-off configurations. It gave
SIGNOFF PASS under all four, and every step named below passed (run record Sign-off of release
1.7).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The README is no longer the short form that the requirements ask for. It has 197 lines,
       four pictures and a page of status and history ahead of the targets table.
     - minor
     - The README is written again in the short form, 99 lines: the design in one
       paragraph, one small picture of the base, the targets table of both layouts at both
       grades with the run behind each figure, what is open, a few build commands, the pointer to
       tools/ and one line per release with its commit. The make targets, the sink pictures and
       the release narrative moved to the integration notes and runs/.
     - README.md of release 1.7
   * - W2
     - The released layouts' readiness for a change in metal was last shown on release 1.5,
       before release 1.6 rebuilt both trees and reordered the chains.
     - minor
     - The trial change in metal runs on both released layouts in every release run, as for X5.
     - ``make metal-change-trials`` in ``make signoff`` of the release commit
   * - X1
     - Nothing in the release run shows that the base has not moved. A setting written for the
       square into a shared script would move it, and ``make signoff`` would still pass, while
       ``make base-compare`` was outside the run and named release 1.3.
     - serious
     - The digests of release 1.6's final DEF and netlist of the base (e307491, THREADS=4) are
       committed and checked in the release run. ``make base-compare`` now names release 1.6 and
       lists what moved where they differ. The square's settings are its own, and no shared
       script or setting changed.
     - ``make base-digests`` and ``make base-digests-cases`` (a DEF with one digit changed and a
       missing netlist each fail) in ``make signoff`` of the release commit
   * - X2
     - One square build folder cannot keep the square of release 1.6 released, since after three
       misses the head would build and sign off only the square built against 800 ps.
     - serious
     - The square built against 800 ps is a layout of its own, pacc_slice_square_1250, with its
       own settings and build folder (``build/square_1250``). SQUARE_LAYOUT names the released
       square. Attempt 1 met both grades, so it replaced the square built against 888.8 ps in
       ``make signoff``. That square (pacc_slice_square, ``build/square``) stays buildable.
     - ``make signoff`` of the release commit. ``make signoff SQUARE_LAYOUT=pacc_slice_square``,
       for the square of release 1.6 under its one configuration, was read with ``make -n`` only
       and not run in this release
   * - X3
     - The power limits disagreed with each other: 6.66 mW scaled by 1.1045 is 7.356 mW, above
       the plan's 7.35 mW.
     - minor
     - The square's standard-cell power at full load is at most 6.66 mW at 1.125 GHz and 7.36 mW
       at 1.25 GHz, in place of release 1.6's bound of no higher than release 1.5.
     - the power check at both grades: 6.479 and 7.158 mW in attempt 1 (6.470 mW for the release
       1.6 square), idle 11.26% and 10.74% of full load
   * - X4
     - A fourth configuration gives 16 sign-off jobs on 15 cores, release 1.6 lost a first run to
       a full disk, and the configurations' flags were picked by name.
     - minor
     - ``make signoff`` first checks the free space of ``build/`` (SIGNOFF_FREE_GB, 30 GB) and
       that the runs' jobs fit the cores. Flags are picked by layout (SIGNOFF_FLAGS_<layout>),
       and each configuration's build folder comes from its layout.
     - ``make signoff-resources`` at the start of ``make signoff`` (4 runs at -j 3 on 15 cores)
   * - X5
     - The trial change in metal never times the square at 800 ps, and the base's trial has had
       the same gap since release 1.3.
     - minor
     - Each sign-off configuration of a layout has a change configuration beside it:
       pacc_slice_eco and pacc_slice_eco_1250 for the base, pacc_slice_square_eco and
       pacc_slice_square_eco_1250 for the square. The trial runs under every one of the layout's.
     - ``make metal-change-trials`` in ``make signoff`` of the release commit, on both layouts
       side by side at both grades
   * - X6
     - Timing models at both grades would collide with the rule of the shared views.
     - minor
     - One model per corner (SS, TT and FF), written from the functional constraints at 800 ps
       as the base's, since the arcs do not depend on the period.
     - ``make readback`` on the released square's views in ``make signoff`` of the release commit
   * - X7
     - The supply straps may not move. The abstract holds them shape by shape, and a macro flush
       with an edge needs a VDD and a VSS strap of the fixed grid wholly over it.
     - minor
     - No macro moved. The square keeps its macro plan, supply grid, pins and outline.
     - ``make strap-check`` and ``make lef-compare`` (the release 1.5 digest of the square, supply
       straps included) on the square built against 800 ps
   * - X8
     - The tree cannot close the worst loop. Bank 0's loop gates already sit within 2.9 ps, and
       the loop misses by 47.7 ps at 800 ps.
     - minor
     - The release 1.6 square was timed at 800 ps and its 196 failing endpoints classed before any
       change, all in classes of the base. Attempt 1 closed them by synthesis and sizing against
       800 ps. No attempt was made on the tree alone.
     - ``make endpoint-classes`` (run record The square at the 1.25 GHz grade, runs/square_1250/):
       the bank loop class, whose worst was bank 0's loop, from -53.2 to +29.5 ps by the router's
       timing
   * - X9
     - The short README would lose its pointer to tools/.
     - minor
     - The README points to tools/README.rst for the tools that run each step and their versions.
     - README.md of release 1.7

After release 1.7
=================

Y1 and Y2 came from the review of release 1.7 as released. Release 1.7 stays declared at 384b429.
The run that covers both rows is ``make signoff`` of commit 88915a6 from an empty build folder
(run record Sign-off at the head with three layouts held to their releases).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - No run shows that the square of release 1.6 still builds as released, since release 1.7
       changed the Makefile and the square's first sign-off configuration; ``make signoff
       SQUARE_LAYOUT=pacc_slice_square`` was read with ``make -n`` only (X2). The released square
       of release 1.7 is held to nothing but its sign-off figures, while the base is held to its
       release byte for byte.
     - serious
     - The digests of the final DEF and netlist of both squares are committed: the square of
       release 1.6 (pacc_slice_square, e307491) and of release 1.7 (pacc_slice_square_1250,
       384b429), each from its release run at THREADS=4 from an empty build folder. ``make
       layout-digests`` and ``make layout-digests-cases`` hold any released layout to its digests
       through the base's comparison step. ``make signoff`` builds the square of release 1.6 in
       ``build/square`` beside the two signed-off layouts, within the space and cores check, and
       holds all three to their releases. That square is not signed off again; equal digests
       carry its release run over.
     - ``make release-digests`` in ``make signoff`` of 88915a6: all three layouts equal to their
       releases, and for each, a DEF with one digit changed and a missing netlist fail
   * - Y2
     - The square's worst hold at FF is +5.4 ps, on the scan input scan_in[9] to the first flop of
       its chain (u_ring.staged_region_radius[270]), a port path without logic that the flow mends
       to its 3 ps hold floor.
     - minor
     - No layout change. The path meets the requirements (hold at or above 0 at every corner) and
       stays listed among the open items (README, section Status, and the integration notes,
       section Open items).
     - the sign-off command's slack check under pacc_slice_square and pacc_slice_square_1250 in
       ``make signoff`` of 88915a6

Release 1.8
===========

Z1 to Z3 came from a reading of the lane rules of the interface manual against the frame
sequencer, with legal input at the photon ports and on the ring, and Z4 from the first layout of
the mended RTL. The run that covers them is
``make signoff`` of commit 99efc24 from an empty build folder (run record Sign-off of release
1.8).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - lane_enable is written 0 and then 1 while a drain sweeps. The sequencer looked at
       lane_enable only when the sweep ended, so both readies stayed 0 until then, no bank clear
       followed, and the lanes went straight to ACCUMULATE. The photons that SYNC should discard
       were accumulated, an extra packet left, and every later packet held the frame before the
       one it should.
     - serious
     - lane_enable = 1 sends both lanes to SYNC once, in whatever state of the sequencer it
       lands, and a disable seen at any point of a drain sends the sequencer to the abort and
       the bank clear when the sweep ends, even if lane_enable is 1 again by then.
     - ``make lane-enable``, cases drain and drain_stalled (axis_tready high, and low in long
       stretches)
   * - Z2
     - lane_enable is applied in the last cycle of a bank clear, after a core reset or a lane
       disable, with a marker waiting at lane 0's port. The clear ended in FRAME_CLOSED, which
       issued lane_sync a second time one cycle later and overwrote the WAITING of the marker
       that lane 0 took in that cycle. The lanes aligned one frame late and a whole frame was
       discarded with no flag or count.
     - serious
     - The clear ends in SYNC when the enable lands in its last cycle, and no other state issues
       the enable's lane_sync. Each photon lane asserts that no lane command meets a beat that
       it takes in the same cycle.
     - ``make lane-enable``, cases clear_reset and clear_disable (the enable swept across the
       clear's last cycle), and the assertion in every bench run
   * - Z3
     - The slice's testbench is locked, so cases added to it fail the sign-off command's lock
       check.
     - minor
     - The lane_enable cases are tasks in a file of their own, which ``make lane-enable`` includes
       into a copy of the bench through a patch applied with no fuzz.
     - the lock check under all four configurations in ``make signoff`` of 99efc24
   * - Z4
     - Laid out from the mended RTL, the base's write-behind gates of banks 0 and 1 stood 10.7 and
       13.0 ps ahead of their loop gates at SS, over the 10 ps release target. Their group of 63
       registers hangs on one buffer, which keeps under the tuning's 50 ps slew limit only in the
       fastest flavour.
     - serious
     - The base splits local groups of more than 48 registers over two buffers
       (``local_split_registers``), and each half takes the flavour that meets the target. The
       squares keep 64.
     - the trunk report in ``make signoff`` of 99efc24: every bank within 7.6 ps at SS and 6.8 ps
       at FF
