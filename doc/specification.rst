========================
pacc_slice specification
========================

pacc_slice is one of the 16 slices of the SPAD FLIM camera processor and owns a 32x32 tile of the
128x128 array. Photons arrive on two lanes from the readout aggregator. Each photon's microtime is
turned into a cosine and a sine by its lane's lookup table, and the pair is added into the
photon's pixel in one of eight SRAM banks. At the end of a frame the slice drains every pixel,
divides its sums by its count, corrects the phasor for the instrument response (IRF), labels the
pixel with a phasor-plot region and sends the result on a 64-bit AXI4-Stream. An 8-bit register
ring loads the tables and the settings.

The kit is ASAP7. Setup is timed at SS (0.63 V, 100 C) and hold also at FF. The block is
implemented flat as one level, pacc_slice, with 10 SRAM macros and about 50,000 instances. The
ports, the lane and ring protocols, the register map and the reset behaviour seen at the ports are
given in the pacc_slice interface manual. This manual gives the rest.

Units
=====

One module per file. Every SRAM, clock gate and synchronizer stands behind a wrapper
(table_ram, bank_ram, clock_gate, sync_bit, reset_sync).

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - unit
     - count
     - function
   * - photon_input
     - 2
     - capture and ready registers on the ungated clock, lane state, two-entry skid FIFO, table
       lookup
   * - table_ram
     - 2
     - fakeram7_256x32 microtime table
   * - bank_router
     - 1
     - merges a same-pixel pair, holds one lane on a same-bank pair, sends each bank at most one
       update a cycle
   * - bank_engine
     - 8
     - read-modify-write of one pixel word a cycle with forwarding, clear sweep, drain read and
       clear
   * - bank_ram
     - 8
     - fakeregfile_128x64, rclk and wclk both on the banks' gated clk_core
   * - frame_sequencer
     - 1
     - lane commands, frame state (accumulate, flush, drain, clear), STATUS counters, gate
       enables
   * - frame_drain
     - 1
     - sweeps pixels 0 to 1023 one a cycle, collects the read data, issues the clears, holds the
       credit for the result FIFO
   * - phasor_divider
     - 1
     - g and s from the sums and the count, pipelined at one pixel a cycle
   * - phasor_rotator
     - 1
     - IRF correction by the constants a and b
   * - region_classifier
     - 1
     - REGIONS circles and the dim threshold give the label
   * - result_fifo
     - 1
     - asynchronous FIFO from clk_core to clk_fab, 20 words of 64 bits, Gray pointers
   * - axis_output
     - 1
     - AXI4-Stream master on clk_fab, lost beat after a core reset
   * - ring_node
     - 1
     - byte ring on clk_ring with a fixed latency, enumeration, writes, reads, the accept bit,
       the staged settings
   * - config_bridge
     - 1
     - request and acknowledge handshakes between clk_ring and clk_core for table words,
       CONTROL, STATUS and the commit
   * - config_registers
     - 1
     - active settings in clk_core, loaded as one set at a drain start, and CONTROL

REGIONS sets the region count from 4 to 12 and is planned at 8. It is fixed at the first
synthesis to the value that brings the synthesized instance count nearest to 50,000. The count is
taken on the synthesized netlist (every standard cell, before scan, hold buffers, the clock tree
and taps), and the routed count is reported beside it. The first synthesis of every value is recorded in the
run record Region count against the size target. No value comes near 50,000, and REGIONS = 12
comes nearest with 37,037 standard cells, because the units synthesize smaller than the estimates
in the table below. Throughput does not depend on REGIONS, and the workload run must give the
same throughput and drain figures at REGIONS = 4, 8 and 12.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - units
     - instances (estimate)
   * - photon_input x2 and bank_router
     - 3,000
   * - bank_engine x8
     - 20,000
   * - frame_drain, phasor_divider, phasor_rotator
     - 12,000
   * - region_classifier, 8 regions
     - 8,000
   * - result_fifo, axis_output, ring_node, configuration
     - 5,000
   * - total at REGIONS = 8
     - 48,000

Photon pipeline
===============

A photon moves through the slice on clk_core edges, counted from the edge that takes it at the
port.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - stage
     - notes
   * - 0
     - capture register
     - ungated, loads the beat and sets the input gate enable at the same edge
   * - 1
     - table read
     - input gate, one lookup a lane a cycle
   * - 2
     - table data register
     - cosine and sine of the photon
   * - 3
     - router decision register
     - same-pixel merge, same-bank hold
   * - 4
     - bank input register
     - the long fan-out to the banks on both sides
   * - 5
     - bank SRAM read
     - banks gate
   * - 6
     - read-data register
     -
   * - 7
     - accumulate result register
     - select, 24-bit add, count saturation
   * - 8
     - SRAM write
     -

The skid FIFO in each photon_input holds up to two beats that arrived while the lane was held by
a same-bank pair or a table access. Port to bank write therefore takes 8 cycles plus the lane's
backlog, at most 10 cycles without contention, and an assertion in the RTL checks every photon
against that bound. The throughput figure counts the photons taken at both ports per 1,000
clk_core cycles over a fixed window of conflict-free traffic within one frame with no ring
writes, a merged pair counting two, with ready high throughout. It must be at least 2000.

Router
------

The router looks at the two table data registers. Two photons for one pixel merge into one
update of count 2, with the cosine and sine summed into 13-bit signed values and both lane flags
set. Two photons for different pixels of one bank cannot both go, so one lane is held for a
cycle. Lane 0 goes first at the first such conflict after a core reset, and after that the lane
held last time goes first. A table access stalls its lane's lookup for one cycle in the same way.

Forwarding
----------

An update U that reads the SRAM one, two or three cycles after an older update V to the same word
cannot find V in the array, because the array holds V only from the edge after V's write. U
therefore takes V's result from one of three registers:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - distance of U behind V
     - source at U's accumulate
   * - 1 cycle
     - accumulate result register
   * - 2 cycles
     - first write-behind register, loaded at V's write edge
   * - 3 cycles
     - second write-behind register, loaded one cycle later
   * - 4 cycles or more
     - SRAM read data

When more than one source matches, the newest wins. The selects come from address compares made
one cycle ahead, so the one-cycle loop is the result register, a 4-way select, the 24-bit add
and the register again. The saturation decision is made one cycle ahead as well. Each source's
count as it will stand at the accumulate gives a drop flag, and the flag of the source that the
compares pick is registered with the selects, so the adders never wait on the count. The
decision follows the saturation rule below exactly. The design never relies on a read and a write of
one word at one edge, and the bank model returns X in that case.

Bank word
=========

Each bank holds 128 words of 64 bits, one for each pixel whose pixel[2:0] is the bank number,
at address pixel[9:3]. The write mask is tied high, since every write is a whole word.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - use
   * - [11:0]
     - count
     - photons accumulated, unsigned, held to 4095
   * - [35:12]
     - cosine sum
     - signed 24-bit sum of the table cosines
   * - [59:36]
     - sine sum
     - signed 24-bit sum of the table sines
   * - [60]
     - saturated
     - an update was dropped, copied to result bit 28
   * - [61]
     - lane 0
     - lane 0 contributed a photon, copied to result bit 29
   * - [62]
     - lane 1
     - lane 1 contributed a photon, copied to result bit 30
   * - [63]
     - unused
     - written as zero

An update carries a count of 1 or 2, a cosine and a sine (13-bit signed for a merged pair) and
its lane flags. If the stored count plus the update count exceeds 4095, the update is dropped
whole and only the saturated flag is set. Otherwise count, sums and lane flags are updated. Count
and sums therefore always agree, and since every table value lies in -2048 to 2047, a sum is at
most 4095 x 2048 in magnitude and never overflows 24 bits.

A merged pair that meets a stored count of 4094 is dropped with both photons, although the same
two photons one at a time would leave 4095. The final count at saturation is thus 4094 or 4095,
and the reference model, which applies photons one at a time, can differ from the RTL there. A
testbench that checks a saturated pixel bit for bit gives all of its photons one microtime, so
that g and s do not depend on the count.

The banks are cleared by a sweep of 128 cycles after a core reset ends, and after a lane disable
once the updates in flight are written. The drain clears each word it reads.

Microtime tables
================

Each lane has one fakeram7_256x32 behind table_ram, addressed by the microtime. A word holds the
cosine in [11:0] and the sine in [23:12], both signed Q1.11 (-2048 to 2047), and [31:24] is
written as zero. The tables are not reset, and scan shift changes their contents, so the lanes
stay closed after a core reset until software has loaded the tables and set lane_enable.

Frame flow
==========

The lane states, markers and frame tags are given in the pacc_slice interface manual, section
Lane states. A frame is complete when both lanes wait at their markers after ACCUMULATE. The
sequencer then lets every update in flight reach its SRAM write (flush). The drain of the frame
starts once the flush is done and no pixel of the previous frame remains between the drain and
the result FIFO, so that settings copied at the drain start can never reach a pixel of the
previous frame. At the drain start the active settings are loaded from the staged copy if a
commit is pending, and the frame_mismatch flag of the frame is fixed.

The drain sweeps pixels 0 to 1023, one a cycle. Consecutive pixels lie in consecutive banks, so
each bank is read every eighth cycle and has its word written to zero one cycle after the read,
through its write port. The drain issues a pixel only when the result FIFO has room for it and for
every pixel ahead of it in the divider, rotator and classifier, so backpressure on axis_tready
never drops a pixel and the pipeline after the drain never stalls. When the sweep has issued
pixel 1023, both lanes reopen.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - drain step
     - edge, pixel issued at e
   * - bank samples the read request
     - e+1
   * - read word in the drain's collect register
     - e+4
   * - divider output (14 stages)
     - e+18
   * - rotator output (4 stages)
     - e+22
   * - classifier output (5 stages)
     - e+27
   * - FIFO write of the word that holds the pixel
     - e+28

The stream carries two pixels every 1.25 ns, 1.6 pixels a nanosecond, against 1.125 for the drain
(1.25 at 800 ps and 1.33 at a clk_core period of 0.752 ns), so the stream never holds the drain back while
axis_tready stays high. The credit must instead cover the round trip of a pixel slot, from the
edge e that issues a pixel to the edge that can issue into its slot again. The slot returns with
the pixel's word, so the even pixel of a word holds its slot one cycle longer than the odd one.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - step of the loop
     - clk_core cycles
   * - issue to the FIFO write of the word, write pointer's Gray register loaded
     - 28
   * - write pointer through the two-flop synchronizer into clk_fab, and the pop into the
       output register, which loads the read pointer: the first clk_fab edge after the write
       and two more, 2.5 to 3.75 ns (3 to 5 cycles at 0.8888 ns, 4 to 5 at 0.8 and 0.752 ns)
     - 3 to 5
   * - first synchronizer stage in clk_core, at the first edge after the pop, then the second
     - 1 + 1
   * - free-word register stepped by the read pointer's step
     - 1
   * - issue into the freed slot
     - 1
   * - round trip L at most, 0.8888, 0.8 or 0.752 ns
     - 36

At one pixel a cycle the drain holds at most L slots when it issues, so it needs L + 1 slots. The
count is taken as 20 words, 40 slots, which lets the loop grow by three cycles before the rate
drops. At 0.752 ns the clk_fab part of the loop comes within 10 ps of five clk_core cycles, and a
first synchronizer stage that misses the earlier edge adds one, so two cycles of that margin remain
at 1.33 GHz. At 0.8 ns the clk_fab part ends 250 ps or more before the fifth clk_core cycle does,
so a late first stage adds no cycle and the three cycles remain. A checker bound to the drain finds
at most 36 slots held at an issue at 0.8888, 0.8 and 0.752 ns (make credit-margin). The count holds
for the RTL of release 1.3, which adds no register to the loop: the classifier keeps its five
stages and the drain, FIFO and synchronizers are unchanged, so the table above stands as it is.
Release 1.1 had 32 slots and drained a frame in 1,170 cycles. The release 1.2 sweep issues a pixel
at every edge while axis_tready is high, and a frame drains in 1,036 cycles, the flush included
(workload run at 0.8888, 0.8 and 0.752 ns).

A deeper FIFO was chosen over a clk_core buffer in front of the 16-word FIFO. Both add four words
of 65 bits, but the buffer would also need its own pointers, its output select, its discard on a
result stream reset and a second term in the credit. The pointers count 40 positions, a lap bit
and a word index 0 to 19. A pointer's Gray code is the lap bit above the 5-bit Gray code of the
index on the first lap and of 19 minus the index on the second, so one bit changes at every step,
the wrap included, and pointer 0 is all zeros, the value that both synchronizers reset to. The
free words are a register in the write half, stepped down by each write and up by the read
pointer's steps as its synchronizer shows them, and the drain compares that register with its
own count of pixels between the drain and the FIFO. The step is the distance along the laps from
the last read position seen, so reads that fall between two clk_core edges are all counted.

The workload run prints the drain time as FIGURE drain_cycles. It is the longest, over the run's
frames, of the clk_core cycles from the edge that takes a frame's later closing marker to the
first edge at which both lanes show ready again, with axis_tready held high, and so includes the
flush.

While the core sees the result stream reset at the drain start or at any time until the frame's
last pixel has been written, the drain runs in discard mode. It sweeps and clears every pixel at
one a cycle, ignores the credit and writes nothing more to the FIFO. A frame whose every word was
written before the reset was seen is not lost in the core, and is cut in the FIFO instead.

Drain arithmetic
================

Every pixel is processed by the following integer operations, which the RTL and the reference
model compute bit for bit. Here N is the count, C and S are the cosine and sine sums, and
clamp() limits a value to -2048..2047.

Divider
-------

If N = 0, then g = s = 0. Otherwise g = clamp(C / N) and s = clamp(S / N), where the quotient is
truncated toward zero. For example C = -5, N = 2 gives g = -2. Because count and sums agree, the
quotient always lies in range and the clamp never acts on a word written by the banks.

Rotator
-------

The IRF constants a and b are signed 16-bit Q3.12 values, a = cos(-phase)/modulation and
b = sin(-phase)/modulation. With exact integer products,

    g' = clamp((a*g - b*s + 2048) >>> 12)

    s' = clamp((b*g + a*s + 2048) >>> 12)

where >>> is an arithmetic shift, so the result is rounded half up. For example, with a = 0x1000
and b = 0 the rotator passes (g, s) unchanged, and with a = 0x0800, g = -3 gives
(-6144 + 2048) >>> 12 = -1.

Classifier
----------

Region r (0 to REGIONS-1) has a signed 12-bit centre (gc, sc), an unsigned 25-bit squared radius
R and an enable bit. For an enabled region,

    d2 = (g' - gc)^2 + (s' - sc)^2

is computed exactly as an unsigned value. Each difference lies in -4095..4095, so d2 is at most
33,538,050 and fits 25 bits. The region matches if d2 <= R, so a point exactly on the circle
matches. The label is the first of the following that applies.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - order
     - label
   * - 1
     - 4'hC (saturated) if the saturated flag (bank word bit 60) is set
   * - 2
     - 4'hE (dim) if N = 0 or N < DIM_THRESHOLD
   * - 3
     - the lowest index of an enabled region that matches
   * - 4
     - 4'hF (none)

A saturated pixel has a count of 4094 or 4095, so its label does not depend on which of the two
the order of its updates left. The regions use 4'h0 to 4'hB at most, so 4'hC is free at every
REGIONS value. 4'hD is used only in the lost beat. g' and s' are sent for every pixel, dim and
saturated ones included. Release 1.0 had no saturated label and put the dim rule first. Release
1.1 made the change in metal on spare cells, and release 1.2 holds it in the RTL.

Result word
-----------

The fields of the result word and the beat packing are given in the pacc_slice interface manual,
section Result stream. Bits 28 to 30 copy the bank word flags, and bit 31 is set in every pixel of
a frame whose two closing tags differed.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - clock
     - period
     - setup uncertainty
     - loads
   * - clk_core
     - 888.8 ps or 800 ps
     - 26.7 ps or 24 ps
     - lanes, tables, router, banks, drain, classifier, FIFO write half, core half of the bridge
   * - clk_fab
     - 1250 ps
     - 37.5 ps
     - FIFO read half, axis_output
   * - clk_ring
     - 10 ns
     - 300 ps
     - ring_node, staged settings, ring half of the bridge

The three clocks are asynchronous to each other. Hold uncertainty is 8 ps on each. clk_core has
two grades, 1.125 GHz (888.8 ps) and 1.25 GHz (800 ps), with a setup uncertainty of 3% of the
period. One layout, built against the 1.25 GHz grade, is signed off at both. Nothing else differs
between the grades, and the port budgets keep their values in ps. In mode shift all three clocks
run at 10 ns with scan_en held at 1.

Clock gating
------------

clk_core reaches its sinks through four regional gates and one ungated tap. Each gate is a
clock_gate around an ICG cell whose test enable is scan_en.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - region
     - contents
   * - input
     - tables, skid FIFOs, table data registers, router, core half of the bridge, CONTROL
   * - banks
     - bank engines and bank RAMs
   * - drain
     - frame_drain, divider, rotator, active IRF constants
   * - classifier
     - region_classifier, FIFO write half, active regions and dim threshold
   * - ungated
     - capture and ready registers, gate enable registers, reset and request synchronizers,
       sequencer state, about 130 flops

The ungated flops are under 10% of the clk_core flops, so at least 90% sit behind the gates.

Each enable is a register on the ungated clock. It is the OR of the valids of all work that needs
the region's next edge (its own stages, the skid FIFOs and the stages feeding it), the region's
pending ring requests, the drain or clear state, and the core reset, so every gate is open while
the core is in reset and no timer has to be sized. The input enable loads from the port valids at
the same edge as the capture registers, so the table read one edge later is clocked. The banks'
enable rises the cycle after a valid reaches a capture register. A ring request is applied only
on an open edge of its gate and acknowledged after it. Each enable is launched at full insertion
delay and must reach its gate, which is clocked at the trunk tap, within one cycle, so every
enable register is placed next to its gate.

Gate enables
------------

Edges are clk_core rising edges. A gate passes edge n when its enable register, loaded at edge
n - 1, is 1: the ICG's latch is open in the low phase before n. A photon handshake at edge k is a
lane's valid and ready both high at edge k, markers included. "The core sees a reset" means the
output of that reset's synchronizer in clk_core, which rises at the second edge after its pin
falls and falls at the second edge after its pin rises.

Each enable register loads, at every edge, the OR of the terms in the table. While the core sees
rst_core_n low, all four load 1 instead.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - gate
     - terms of its enable
   * - input
     - a photon handshake at this edge on either lane; a capture register holding a photon; a lane
       busy (skid FIFO not empty, table read in flight or table data register valid); the router
       holding an update; a ring request open in the core half of the bridge (from the edge its
       synchronizer sees the request until the edge that applies it); the core seeing rst_ring_n low
   * - banks
     - a capture register holding a photon; a lane busy; the router holding an update; a bank
       engine holding an update in its read-modify-write pipeline; a bank clear in progress; the
       sequencer entering or staying in a clear or a drain; the drain waiting for bank reads
   * - drain
     - the sequencer entering or staying in a drain; the drain sweeping or waiting for bank reads;
       a pixel between the drain and the result FIFO (divider, rotator and classifier stages
       included); the core seeing rst_fab_n low
   * - classifier
     - the drain terms; the write half of the result FIFO holding a beat; the core seeing
       rst_fab_n low

In cycles, from the ports:

- Input gate. A photon handshake at edge k opens it for edge k + 1. A photon that the lane
  accumulates, with no other work, keeps it open through its lookup and update, edges k + 1 to
  k + 5, and it is closed from k + 6. A marker, or a photon that the lane discards, needs no
  table read, and the gate closes at an edge from k + 2 to k + 5. A core-side ring
  request (a write to CONTROL or TABLE_DATA, or a read of CONTROL, STATUS or TABLE_DATA that
  starts a fetch) opens it from the third edge after the ring half toggles the request, which
  is 14 to 16 clk_core cycles after ring_in_valid falls at the end of the packet, until the edge
  after the request is applied: one edge for CONTROL and STATUS, and the edge that the lane's
  table port is granted for TABLE_DATA. Without photon traffic the gate is closed again within
  20 clk_core cycles of the packet's end. While the core sees rst_core_n or rst_ring_n low, the
  gate passes every edge.
- Banks gate. A photon that the lane accumulates, handshaken at edge k, opens it for edge
  k + 2, and it stays open while the update is in the lanes, the router and the bank engines.
  Markers and discarded photons do not open it. It passes every edge of a clear and of a
  drain, from the edge after the sequencer enters the drain until the drain's last bank read
  returns. A clear takes 128 cycles and follows a core reset, and a CONTROL write that clears
  lane_enable, where it starts about 48 clk_core cycles after the packet ends, or after the
  drain then under way.
- Drain gate. It passes every edge from the edge after the sequencer enters a drain until the
  last pixel of the frame has entered the result FIFO, and every edge while the core sees
  rst_fab_n low. A drain that a result stream reset turns into a sweep without pushing keeps
  the drain, classifier and banks gates open until it has swept all 1,024 pixels, up to about
  1,050 clk_core cycles after the pin falls. The drain starts once both lanes' end-of-frame
  markers have passed the pipeline and no pixel of the previous frame is left between the drain
  and the FIFO. When the previous frame has left, that is 3 to 9 clk_core cycles after the later
  marker's handshake, one cycle later for each cycle that the frame's last photons waited on a
  same-bank pair or a table access, and at most 16 cycles after it.
- Classifier gate. It passes every edge that the drain gate passes, and also every edge while
  the write half of the result FIFO holds a beat, so it closes after the frame's last beat has
  left the FIFO for the output register and the write half has seen it.

The testbench checks these rules in every run, at every clk_core edge, on the enable pin of each
gate's ICG. The sign-off command's bench check runs the testbench without reaching inside the
slice, so the rules are checked by a second build of the same testbench in which a checker is
bound to the ICG cell. The command runs that build for coverage and mutants.

1. Reset: all four gates pass every edge from the fourth edge after rst_core_n falls to the third
   edge after it rises.
2. Photons: the input gate passes edge k + 1 after every photon handshake at edge k, and the
   banks gate passes edge k + 2 after every such handshake of a photon that the lane accumulates.
3. Drain: for every frame that leaves whole, the drain and classifier gates pass every edge from
   the handshake of its first beat on the result stream to the handshake of its 480th beat (of
   512). The FIFO and the output register hold at most 21 beats, so the drain is still sweeping
   then.
4. Idle: no gate passes an edge while the slice is idle, that is when no photon handshake was
   taken in the last 16 edges, every frame expected on the stream has had its last beat taken at
   least 160 clk_core cycles ago, no ring packet ended in the last 200 clk_core cycles, every
   reset pin is high and none moved in the last 1,200 clk_core cycles. The windows cover the
   clear after a lane disable, which may follow the last beat of a drain then under way, and the
   sweep after a result stream reset.
5. FIFO: for every frame that is alone on the result stream when both lanes reopen at edge r
   after its sweep, the classifier gate passes every edge from r + 30 to the handshake of the
   frame's 511th beat (of 512), as long as no reset pin moves. The frame's last word is written by
   edge r + 28 and stays in the FIFO until that handshake, so the window is empty while
   axis_tready keeps the stream flowing.

Rules 1 and 4 together fix when every gate closes: a gate held open, or one that opens with no
work, fails rule 4; a gate that misses its work fails rules 1 to 3, rule 5 or the data checks.

The same checkers take a census of the clock gate cells. The four regional gates are known by
their instance names and must stand exactly once each. Any other gate cell is a local or port
gate and belongs to the region of the unit that holds it:

==================  =========================================================
Region              Units
==================  =========================================================
input and tables    u_input0, u_input1, u_router
banks               u_bank0 to u_bank7
drain and rotation  u_drain, u_divider, u_rotator
classifier          u_classifier, u_result_fifo
==================  =========================================================

A gate cell in any other unit fails, and so does a local or port gate whose test enable does not
follow scan_en. The testbench raises scan_en once, from 0.02 to 0.06 ns, before any clock edge,
and holds it low afterwards. Local and port gates must not take a regional gate's name
(u_gate_banks and the like), which would count as a second regional gate.

Local and port gates
--------------------

Inside the input and banks regions, data registers that idle at full load take their clock
through local gates, and each bank SRAM port through a port gate. Every one is a clock_gate
instance under its regional gate, with scan_en as its test enable, so it is transparent in shift.
A local group holds only data registers with no reset whose value is ignored while their valid is
low. Every valid, drain or clear flag, counter, address sweep and reset flop stays on the regional
clock, so a reset, a clear after an abort and the drain's flags act at every regional edge. Each
register's gate is enabled by the valid of the data that it loads at that edge.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - gates (instances)
     - enable
     - registers (flops per gate)
   * - u_input0 and u_input1, skid[i].u_local_entry (4)
     - skid_push with the write pointer at entry i
     - skid entry i (18)
   * - u_router, dispatch[b].u_local_dispatch (8)
     - take0[b] or take1[b]
     - bank b's dispatch register (36)
   * - u_bank<b>.u_local_input (8)
     - update_valid or drain_valid
     - update and drain addresses, pair, cosine, sine, lanes (43)
   * - u_bank<b>.u_local_read (8)
     - input_valid or drain_input_valid
     - read stage payload (36)
   * - u_bank<b>.u_local_read_data (8)
     - access_valid or access_drain
     - read-data stage: payload, forwarding selects, drop, SRAM read word (104)
   * - u_bank<b>.u_local_result (8)
     - accumulate_valid
     - result register (72)
   * - u_bank<b>.u_local_behind1 (8)
     - write_enable
     - first write-behind copy (71)
   * - u_bank<b>.u_local_behind2 (8)
     - behind1_valid
     - second write-behind copy (63)
   * - u_bank<b>.u_ram.u_port_read and u_port_write (16)
     - read_enable and write_enable
     - the bank SRAM's rclk and wclk

The second write-behind copy loads at the edge after the write, when write_enable has fallen,
so it takes the first copy's valid. An update and a drain read never reach a bank engine
together, so one gate serves both of its input addresses. The read enable includes the 7-bit
compare that keeps a read off the word being written, so its path to the port gate is timed. The
tables read at every edge at full load and the drain and classifier stages load in nearly every
cycle of a drain, so they stay on their regional clocks. The synthesized netlist must hold the 76
gates once each.

With rclk and wclk on separate gates, the SRAM model no longer sees a read of the word being
written at the same edge, so a checker bound to each bank SRAM fails when one edge reads and
writes the same word. The gate activity run counts, for each local and port gate over the
workload and idle windows and the whole conflicts run, the edges at which it opens and those at
which its registers must load: after which the stage's valid is high, for the second write-behind
copy each edge at which the first copy's valid was high, for a skid entry each edge that moves
the write pointer off it, and for a port each edge at which its enable pin is high. A gate closed
at such an edge fails, and so does a gate whose open share exceeds its valid share by more than
0.02 of the clk_core cycles, which is above the only excess that the RTL shows (0.007, the first
write-behind copy at reset edges, where the clear sweep writes while its valid is held low).

Clock tree
----------

clk_core enters at the middle of the west edge. A trunk of large buffers on M6 with a non-default
rule runs east through the west bank block's mid-height gap to the centre column. The drain and
classifier gates each hang on a tap buffer of their own, a fifth tap drives the ungated sinks, and
the input and banks gates take the trunk's end directly, since their local gates add a stage
below them. No gate is cloned below its tap. The tree under each gate is built on that gate's net
alone, with the table SRAM clock pins on the register tree.

Each local gate stands at the centre of its registers and drives one buffer, or two for a group
of more than 64 registers, which drive them all. The local trees are built before the input and
banks trees. Each port gate stands beside its SRAM pin with a driver of its own.

The input and banks regions are then aimed at one latency at SS, the target. It is the latest
mean of a local gate's registers as the tree builder left them, or of the drain or classifier
region if that is later, and at least 300 ps on the placement estimate. Each region's root takes
pads below its gate until its latest local gate lands on the target, so the pads do not switch
while the region is closed. Every leaf of ungated registers and every local gate is then tuned to
the target by up to two pads in front of its clock pin and by the size and threshold voltage of
its buffer, aiming at FF at the classifier region's mean there. Each SRAM clock pin is aimed
10 ps ahead of the mean arrival of the registers that launch the inputs it samples (the read
address and enable for rclk, the write address, data, mask and enable for wclk, every input for
a table's clk). This lead is the one planned offset between clk_core sinks, and the skew and
latest-sink figures include it. The same tuning runs again on the global routes, aimed at the
mean arrival of all clk_core registers, where each point keeps, loses or gains one pad. After
routing, each point's pads and buffers take the threshold voltage that brings it nearest, which
leaves every wire as routed because the flavours of a cell share its footprint and pins.

Insertion is at most 340 ps at SS at every sink behind a local or port gate, and the four gates
of a bank's accumulate loop and write-behind chain (read_data, result, behind1, behind2) arrive
within 10 ps of one another at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part of the path, SS
     - budget
   * - trunk, pin to tap
     - 130 ps
   * - gate
     - 40 ps
   * - regional tree
     - 150 ps
   * - margin
     - 30 ps
   * - insertion delay at most
     - 350 ps

Skew within each domain is at most 80 ps with gated and ungated sinks together, so every clk_core
sink must arrive between 270 and 350 ps at SS, and within a window of the same width at FF. Once
the regional trees are built, the drain and classifier regions are padded below their gates up to
the target, and the ungated registers at their tap. The port registers lie within 5% of the period
(44 ps) of the mean arrival. clk_fab and clk_ring are small ungated trees, clk_fab near the south
edge and clk_ring near the west edge with the ring output register at the east edge, each with its
own skew limit of 80 ps.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - crossing
     - scheme
   * - ring to core, table words and CONTROL
     - request toggle through a two-flop synchronizer, data held until the acknowledge toggle
       returns
   * - ring to core, staged settings
     - held stable while a commit is pending, copied at a drain start, qualified by the
       synchronized pending bit and by the core's view of the ring reset
   * - core to ring, read data, commit done and acknowledge
     - toggle through a two-flop synchronizer, data held
   * - core to fab, result words
     - Gray pointers through two-flop synchronizers, words qualified by them
   * - each reset pin
     - a two-flop reset synchronizer in each domain that uses it

Every synchronizer input comes straight from a register of the launching domain, and data held
across a handshake stays stable from before its toggle is launched until the acknowledge returns.

Resets
======

Every flop has a synchronous reset from its domain's reset synchronizer, because the kit's scan
flops have no asynchronous reset. Each domain samples the pins that concern it with its own
reset_sync, a chain of two flops that asserts its output 1 to 2 periods after the pin falls and
releases it 1 to 2 periods after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 20 28 26 26

   * - pin
     - clk_core sees it
     - clk_fab sees it
     - clk_ring sees it
   * - rst_core_n
     - yes, clears the core
     - yes, drops the FIFO, lost beat
     - yes, refuses core access, clears the ring half of the bridge
   * - rst_fab_n
     - yes, closes lanes, discard drain, FIFO write half
     - yes, clears the FIFO read half and axis_output
     - no
   * - rst_ring_n
     - yes, clears the core half of the bridge, blocks the settings copy
     - no
     - yes, clears the node and the staged settings

A reset of one domain clears that domain and both halves of every crossing it touches, since
each crossing also sees the other side's reset through its own synchronizer. The drain's FIFO
credit and the valids after the drain reset with the FIFO's write half, which reports no room
while either side is in reset. The effect of each reset at the ports is given in the pacc_slice
interface manual, section Resets.

Reset length
------------

A reset must be long enough for every domain that sees it to enter reset, to clear its
registers (through a gate where there is one), and to clear its half of every handshake before
the other half leaves reset. The worst case in each domain is:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - step
     - clk_core
     - clk_fab
     - clk_ring
   * - reset_sync asserts (2 periods)
     - 1.78 ns
     - 2.50 ns
     - 20 ns
   * - gate enable register loads the reset (1 period)
     - 0.89 ns
     - none
     - none
   * - one edge clears the registers (1 period)
     - 0.89 ns
     - 1.25 ns
     - 10 ns
   * - domain cleared after the pin falls
     - 3.56 ns
     - 3.75 ns
     - 30 ns
   * - result FIFO half holds its pointer, then clears (4 + 1 periods after the synchronizer)
     - 6.22 ns
     - 8.75 ns
     - none

clk_ring is the slowest clock and sets the length. The bridge handshakes are the case that binds.
A core reset alone does not clear the request handshake: the core half holds a request that it
has not applied and applies it after the reset (pacc_slice interface manual, section Core reset),
so both halves keep their toggles and stay in step. A ring reset alone clears both halves of the
request handshake: the core half is cleared within 3.6 ns of the pin's fall and the ring half
within 30 ns, and the core half leaves reset at least one clk_core period after the pin rises and
then samples the ring half's toggle, which must already be cleared, or the core would apply a
request that the reset was meant to drop. So the pin must stay low for at least 30 ns. The commit
handshake is cleared by either reset, and the same bound holds for it and for the acknowledge
toggles in the other direction, which the fast side clears first. Each half of the result FIFO holds its own pointer for four of its cycles
after it enters reset and only then clears it, so that the other half is already in reset when
the pointer jump reaches its synchronizer. That takes at most 8.75 ns, in clk_fab.

The minimum pulse is set at 60 ns, six clk_ring periods and twice the derived 30 ns, with all
three clocks running. The margin covers a metastable first sample in clk_ring and leaves room for
one more register stage in the ring half of the bridge. The testbench drives exactly 60 ns in its minimum-length
runs.

Scan
====

The design is full scan. Chains are stitched after global placement, each within one clock
domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - clock
     - ports
   * - 8
     - clk_core
     - scan_in[7:0], scan_out[7:0]
   * - 1
     - clk_fab
     - scan_in[8], scan_out[8]
   * - 1
     - clk_ring
     - scan_in[9], scan_out[9]

The kit's scan flop has only a QN output, so a chain inverts its data at every flop, and a shift
pattern comes out of a chain inverted when the chain has an odd number of flops. scan_en drives the test enable of every clock gate, so
every gate is transparent in shift. Shift runs all three clocks at 10 ns with scan_en held at 1
by case analysis. Capture is not a timed mode. scan_out is tied low in the RTL until the chains
are stitched.

A chain takes the flops of one clock group after another, a group being the flops on one net
when the chains are stitched: those behind one local or port gate, those on one regional gate's
own tree, or the ungated ones. Each group is walked serpentine in bands of ten rows, and the groups
follow in the order of their middle flop on that walk. A shift path then joins two groups only
where a chain passes from one to the next, 64 times on clk_core against about 2,300 for a walk
that ignores the groups. Shift paths inside a group share the clock up to its local buffer, so
they take no hold buffer for the spread between groups. The chain list that the hand-off carries
is written from the final netlist once the stitching order has been traced in it, because the
repairs add inverter pairs on chain nets up to the routed fix-up, and it is checked against the
scan inputs of the final netlist with its inversion counts.

Floorplan
=========

The outline is a rectangle 1.5 wide to 1 high at 53% utilization, where utilization is standard
cells and taps plus macros over the core area, measured on the routed design without fill and
decap. The square derivative has an outline and a plan of its own (section Square derivative).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - macro
     - size
     - area
   * - fakeram7_256x32, 2 tables
     - 8.36 x 42.0 um
     - 702 um2
   * - fakeregfile_128x64, 8 banks
     - 8.36 x 33.6 um
     - 2,247 um2
   * - macros together
     -
     - 2,949 um2

The first estimate takes 7,000 um2 of cells and 2,950 um2 of macros, 9,950 um2 together. At 53%
the core area is 9,950 / 0.53 = 18,774 um2, and at 1.5:1 the core is about 168 x 112 um. Scan,
hold buffers and the clock tree add 8 to 24% to the synthesized area, so the outline is not taken
from synthesis.

The RTL is frozen, and the outline was frozen from a routed trial of it as core area = (routed
cells + taps + macros) / 0.53 at 1.5:1. The trial held 6,770 um2 of standard cells, 97 um2 of
taps and 2,949 um2 of macros, so the core must cover 9,816 / 0.53 = 18,521 um2, which is
111.12 um high at 1.5:1. The height is rounded to whole rows of 0.27 um, and the die width to a whole
multiple of 1.728 um, which holds whole sites and whole 0.192 um periods of the reserved M7
tracks. The margins are 0.81 um at the west and east edges and 0.54 um at the north and south.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - outline
     - width
     - height
     - area
   * - die
     - 169.344 um
     - 112.320 um
     - 19,021 um2
   * - core
     - 167.724 um
     - 111.240 um, 412 rows
     - 18,658 um2

On this outline the routed design comes to 52.5% utilization.

The data flow runs from the north centre out to the banks on both sides and back to the south
centre.

Centre column. 168 - 2 x 52 = 64 um wide. The two tables stand flush with the north edge, pins
facing each other, with the photon pins between them. The capture registers, skid FIFOs, table
data registers and router lie below them. The middle holds the frame sequencer, the drain,
divider and rotator, and the trunk taps and gates. The south holds the classifier, the result
FIFO and axis_output, with the axis pins on the south edge below them.

Bank blocks. The west and east blocks each hold four banks as two pairs, one pair above the
other. In each pair one macro stands flush with the side edge and the other faces it across a
channel of 35 um, so a block is 8.36 + 35 + 8.36 = 51.7 um, or about 52 um wide. All macro pins
lie on M4 at the macro's left edge, so the outer macro is mirrored to turn its pins to the
channel. The channel holds the pair's two bank engines next to their pins, with room for the hold
buffers that the macro inputs need (about five on each of the 80 timed inputs of a bank). Two
engines at an estimated 730 um2 with their hold buffers fill about two thirds of the 35 x 33.6 um
channel (estimate). A gap of at least 14 um between the two pairs at mid-height carries the trunk
and the side pins, which are the clocks and the ring input on the west and the ring output on
the east. The
pairs and the gap take 2 x 33.6 + 14 = 81.2 um of the 112 um height.

Bands. The 31 um left above and below the bank blocks hold the ring node, the bridge and the reset
synchronizers on the west, and spill room for the bank engines' front stages.

Spare cells. From release 1.1 the layout carries clusters of spare cells for changes in metal
alone. They are placed after the first global placement on a staggered grid over every
standard-cell area (the channels, the centre column and both bands), so that no standard cell is
more than about 15 um (Manhattan) from a cluster. A cluster holds two inverters, NAND2, NOR2, two
AO21, two OA21, AO22, XOR2, a scan flop and a low and a high tie cell, all RVT, since the kit has
no MUX2. Their inputs are tied low and their outputs open. The spares take about 2% of the placed
cells and raise the routed utilization by about half a point, at the same outline.

Routing layers. Signals use M1 to M7, and M8 and M9 carry only power. The chip's column buses run
over all 16 slices on every third M7 track, so those tracks are blocked and no shape of the slice,
signal or power, lies on them. M7 is vertical with a 64 nm pitch, which leaves two free tracks
between reserved ones, and the trunk crosses the macros with a third of M7 gone.

Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps that also reach the macros' M4 supply pins, and an
M8 and M9 mesh with the supply pins on M9. M6 and M8 are both horizontal, so every M8 strap lies
over an M6 strap at a common pitch. The two are joined by single-column V6, M7 and V7 stacks on
free M7 tracks, since a wider M7 pad would reach a reserved track.

Static IR drop at the typical corner (0.70 V) is at most 3% on each rail, which is 21 mV. The
analysis uses 3 mW for each bank macro and 2 mW for each table macro, 28 mW of macro power in all,
together with the standard-cell power of the workload run.

Budgets
=======

Timing at SS uses the period and uncertainty of section Clocks, a 5% derate on cells and nets and
10% on the macros. The macros have one typical Liberty view, so figures that rest on it are
estimates. Their clock to output is 218 ps (240 ps derated), and their setup and hold are 50 ps
(55 ps derated).

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - ports
     - clock
     - external delay
     - left inside, after setup uncertainty
   * - photon inputs
     - clk_core
     - 400 ps
     - 462 ps to the capture registers (376 ps at 800 ps)
   * - photon ready
     - clk_core
     - 400 ps
     - 462 ps from the ready registers (376 ps at 800 ps)
   * - axis_tready input
     - clk_fab
     - 500 ps
     - 712 ps
   * - axis outputs
     - clk_fab
     - 500 ps
     - 712 ps
   * - ring inputs and outputs
     - clk_ring
     - 5 ns
     - 4.7 ns
   * - every port, mode shift
     - all, 10 ns
     - 4 ns
     - 5.7 ns

Every input is driven by BUFx4_ASAP7_75t_R and every output carries 10 fF. Budgets count from the
mean clock arrival at the registers. SLVT cells are at most 35% of all cells.

Layout adds about 3,500 hold buffers on the 708 timed macro inputs (80 on each bank and 34 on each
table, since the table write data [31:24] is constant), about 2,000 hold buffers for shift, the
clock tree and the taps.

Idle standard-cell power, with clocks running, no photons and all four gates closed, is at most
15% of the standard-cell power of the sustained workload at two photons a cycle. The idle part is
about 130 ungated clk_core flops, the trunk, the four gates, the clk_fab domain at 800 MHz, the
clk_ring domain at 100 MHz with the staged settings, and leakage, about 8% by estimate.

Square derivative
=================

pacc_slice_square is the same slice in a square outline, for a camera that places the 16 slices
in a 4 x 4 grid. It has the RTL of release 1.3 (REGIONS = 12), the same ports on the same edges
and the 1.125 GHz grade alone, and it is synthesized and laid out against the functional
constraints of that grade. Every target of the requirements holds for it except the 1.5:1
outline, which the square replaces, and its die area is at most 19,111 um2. The 1.5:1 layout of
release 1.3 is not changed by it.

Outline
-------

The die width must stay a whole number of 1.728 um periods, so that the reserved M7 tracks keep
their phase from slice to slice, and the height a whole number of 0.27 um rows plus the margins
of 0.54 um at the north and south. With 0.81 um at the west and east, a die of k periods is
square only when 1.728 k - 1.08 is a whole number of rows, which holds at every fifth period.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - periods
     - die
     - rows
     - utilization (estimate)
   * - 75
     - 129.600 x 129.600 um
     - 476
     - about 61%
   * - 80
     - 138.240 x 138.240 um
     - 508
     - about 53.7%
   * - 85
     - 146.880 x 146.880 um
     - 540
     - about 47.5%

The estimate takes the release 1.2 layout's cells and taps with the release 1.3 RTL growth (about
7,120 um2) and 2,949 um2 of macros. Only 80 periods lands inside the band of 51 to 55%, so the
die is 138.240 x 138.240 um (19,110.3 um2) and the core 136.620 x 137.160 um (18,739 um2), frozen
from the start.

Macro fit
---------

A bank pair stays the unit of the plan: two upright macros facing across a channel that holds
their engines, 2 x 8.36 um plus the channel wide and 33.6 um high. The base's plan does not fit
the square. Two stacked pairs on each side with the 35 um channel and the 14 um gap at mid-height
take 81.2 um of the 137.2 um height, which leaves bands of 28 um above and below and a centre
column of 136.62 - 2 x 51.72 = 33.2 um. The tables are 42 um high, so they can't stand in a band,
and side by side with the 16 um lane gap they take 32.7 um, or 34.9 um with their 1.08 um
keep-outs, more than the column. Lowering the bank blocks to make room would move their gap off
the middle of the west edge, where the clocks and the ring input enter.

A 32 um channel widens the column to 136.62 - 2 x 48.72 = 39.2 um. The tables then fit with a
lane gap of 18.4 um, 2 x 8.36 + 18.4 + 2 x 1.08 = 37.3 um, and each table's keep-out meets that of
the bank beside it (a 16 um lane gap would leave a strip of rows about 1 um wide that no M5 strap
reaches). The two engines with their hold buffers, about 730 um2 (estimate), take 68% of a
32 x 33.6 um channel against 62% of the base's.

Three arrangements that fit were placed and globally routed from the square's synthesized
netlist:

- stacked: two stacked pairs on each side with 32 um channels and the 14 um gap at mid-height,
  the tables flush with the north edge in the centre column, as in the base.
- corners, middle band: the four pairs in the corners with the base's 35 um channels, and the
  tables in the middle band just below the north pairs.
- corners, north: the four pairs in the corners with 32 um channels, and the tables flush with
  the north edge in the 39.2 um column between the north pairs.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - arrangement
     - global route wire
     - overflow, first routes
     - overflow, last
     - worst setup, SS
     - regional reach
     - engine to macro pins
   * - stacked
     - 337,601 um
     - 4,541
     - 23
     - +18.1 ps
     - 122.7 um
     - 49.6 um
   * - corners, middle band
     - 356,649 um
     - 2,887
     - 34
     - +25.4 ps
     - 130.0 um
     - 50.3 um
   * - corners, north
     - 337,356 um
     - 843
     - 0
     - +14.8 ps
     - 130.0 um
     - 22.3 um

The worst setup is the global route's estimate at 888.8 ps. The regional reach is the largest
distance from a clock gate to a register below it, and the engine distance the largest distance
from a bank macro's pin edge to the centre of its engine's cells. The trunk reaches each gate in
73.7 um in all three, since the gates stand at the core's centre.

The plan is corners, north. It has the shortest wire, equal with stacked, global routing that
ends with no overflow and the fewest first overflows by a factor of three, and engines at half
the distance from their macros of the other two, which shortens the macro input paths that take
most of the hold buffers. The data flow is the base's: the photon pins between the two tables at
the north centre, the router below them, the banks at the four corners, and the drain, divider,
rotator, classifier and FIFO down the middle to the stream pins at the south centre. The middle
band between the pairs, about 70 um high, is open to the logic, the trunk and the side pins, so
it needs no keep-out. Its worst setup at global route is the lowest of the three by 3.3 ps, which
repair after routing recovers (section Square derivative, Layout).

Pins
----

The pins keep the base's edges, layers and order along each edge. Each keeps its offset from the
middle of its edge, which puts the photon pins between the tables, the stream pins at the south
centre, the clocks and the ring input at the middle of the west edge and the ring output at the
middle of the east edge. The base's pin file gives the offsets, and the middles of the two
outlines lie 15.552 um apart in x and 12.960 um in y, whole numbers of the 48 nm M4 and M5
tracks. Once the square's first routed layout is accepted, its pins are written into its own pin
file, which its floorplan places them from and its floorplan check holds them to.

Clock trunk and grid
--------------------

The trunk is planned again on the square's outline with the base's rule: clk_core enters at the
middle of the west edge and runs east on M6 to the gates at the core's centre, through the middle
band, with a buffer at most 40 um apart, and the taps and the ungated tap as in section Clock
tree. The budget is the base's: trunk 130 ps, gate 40 ps, regional tree 150 ps and a margin of
30 ps, at most 350 ps of insertion and 80 ps of skew.

Measured at SS in the release 1.4 run (trunk and risk reports), against the budget:

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - part of the path, SS
     - budget
     - square
     - base
   * - trunk, pin to tap
     - 130 ps
     - 80.5 to 80.7 ps
     - 100.3 to 100.7 ps
   * - tap, pads, to the gate's clock
     -
     - 117.8 to 169.9 ps
     - 119.4 to 172.1 ps
   * - gate
     - 40 ps
     - 31.8 to 38.4 ps
     - 27.5 to 39.6 ps
   * - regional tree
     - 150 ps
     - 95.1 to 165.4 ps
     - 96.1 to 174.7 ps
   * - insertion delay
     - at most 350 ps
     - 291.4 to 315.0 ps
     - 291.0 to 323.2 ps

The taps and the pads that bring every branch to the latest one have no share of their own and
take 37 to 89 ps after the trunk's 80.5 ps on the square. The latest branch is the banks region's
tree, which takes 15.4 ps more than its 150 ps on the square (24.7 ps on the base). The trunk's
unused share covers both, and the insertion stays under 350 ps.

The grid keeps its layers and widths and the base's pitch, 5.4 um for M6 and M8, and its offset
from the core's south-west corner (1.206 um). In release 1.4 M9 had the base's 10.8 um pitch and
2.0 um offset; from release 1.5 both layouts take a 9.18 um pitch, with offsets of 1.24 um on the
base and 1.75 um on the square, which put a VDD and a VSS strap wholly over every macro flush
with a core edge, at least 0.37 um inside it on the base and 0.26 um on the square (no offset at
10.8 um does this at both side edges of the base).
The west and south macros stand flush with those edges in both plans, so a VDD strap on M9 lies
over each west bank. A first layout with the offsets moved by the square's shift of the centre
line put the first VDD strap 5 um east of the west banks, and sign-off read 3.01% of drop at the
north-west bank; with the base's offsets the drop is 2.15% (run record Closing the square
derivative). IR is judged at the base's macro powers, 3 mW a bank and 2 mW a table.

Layout
------

The routed square comes to 53.8% utilization with 43,927 placed standard cells, 871 of them
spares in 67 clusters. At 888.8 ps its setup at SS is +27.9 ps and its hold at FF +8.9 ps, and
clk_core arrives between 291.4 and 315.0 ps at SS with 23.6 ps of skew. Static IR drop is 2.15%
on VDD. These figures come from the release 1.4 sign-off run (run record Sign-off of release 1.4),
which gives them beside the base's with the cause of each difference.

Hold margin
-----------

The base's routed fix-up mends hold over the whole layout to a floor of 9 ps. On the square, the
fix-up reads the extraction before the constraints and mends hold to 3 ps, because the gap
between the router's timing and sign-off's has two causes that act in different places (run
record Hold margin of the routed fix-up). The port budgets take their reference register at the
clock's mean arrival when the constraints are read, so reading them after the extraction chooses
the register that sign-off chooses and removes the offset, which is about 1 ps on every port. The
router's extraction has about 10% more wire capacitance than sign-off's and reads the hold of
short paths up to 2.8 ps better, on every path, so 3 ps of margin covers it everywhere. The base
keeps its floor and its order, since its layout must not move.
