=====================
pacc_slice interface
=====================

pacc_slice takes photons on two lanes, accumulates a phasor for each of the 1,024 pixels
of its 32x32 tile, and at the end of every frame sends one labelled result word a pixel on
an AXI4-Stream. An 8-bit register ring loads the microtime tables and the settings. The
three clocks (clk_core, clk_fab, clk_ring) are asynchronous to each other, and each has its
own reset pin.

This manual gives what is seen at the ports and in the registers. The internal pipeline,
arithmetic and physical design are in the pacc_slice specification.

Ports
=====

Every vector is numbered [N-1:0]. The module is ``pacc_slice #(parameter int REGIONS = 8)``,
with REGIONS from 4 to 12.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_core
     - in
     - 1
     -
     - photon and accumulation clock, 888.8 ps (1.125 GHz grade) or 800 ps (1.25 GHz grade)
   * - clk_fab
     - in
     - 1
     -
     - result stream clock, 1250 ps
   * - clk_ring
     - in
     - 1
     -
     - register ring clock, 10 ns
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - rst_fab_n
     - in
     - 1
     - asynchronous
     - result stream reset, active low
   * - rst_ring_n
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - photon0_valid, photon1_valid
     - in
     - 1
     - clk_core
     - lane beat offered
   * - photon0_pixel, photon1_pixel
     - in
     - 10
     - clk_core
     - pixel index, row-major in the tile, or the frame tag in [1:0] of a marker
   * - photon0_microtime, photon1_microtime
     - in
     - 8
     - clk_core
     - TDC bin of the photon
   * - photon0_eof, photon1_eof
     - in
     - 1
     - clk_core
     - beat is a frame marker
   * - photon0_ready, photon1_ready
     - out
     - 1
     - clk_core
     - lane takes a beat at the next edge
   * - axis_tvalid
     - out
     - 1
     - clk_fab
     - result beat offered
   * - axis_tdata
     - out
     - 64
     - clk_fab
     - two result pixel words
   * - axis_tlast
     - out
     - 1
     - clk_fab
     - last beat of a packet
   * - axis_tready
     - in
     - 1
     - clk_fab
     - receiver takes the beat
   * - ring_in_valid
     - in
     - 1
     - clk_ring
     - ring byte from the previous slice
   * - ring_in_data
     - in
     - 8
     - clk_ring
     - ring byte
   * - ring_out_valid
     - out
     - 1
     - clk_ring
     - ring byte to the next slice
   * - ring_out_data
     - out
     - 8
     - clk_ring
     - ring byte
   * - scan_en
     - in
     - 1
     -
     - scan shift, 0 in functional operation
   * - scan_in
     - in
     - 10
     -
     - scan chain inputs
   * - scan_out
     - out
     - 10
     -
     - scan chain outputs, tied low in the RTL

A transfer on a valid and ready pair takes place at a rising edge of its clock where both are 1.
Outputs are driven from registers, with photonI_ready and axis_tvalid ANDed with their domain's
reset. No output depends combinationally on an input.

Photon lanes
============

Beats
-----

Each lane carries one beat a cycle. A beat with eof = 0 is a photon for pixel ``pixel`` with
microtime ``microtime``. The pixel index is row-major in the tile, so the bank of a pixel is
pixel[2:0] and its word in the bank is pixel[9:3]. A beat with eof = 1 is a frame marker and
carries no photon. Its pixel[1:0] holds the frame tag, which is the frame number modulo 4, and
its other pixel bits and its microtime are ignored. Every photon of frame N on a lane comes
after that lane's marker of frame N-1 and before its marker of frame N, and the marker of
frame N carries tag N mod 4.

The slice samples the lane only at a transfer, so valid may rise and fall at any time and a
beat offered while ready is 0 is not taken.

photonI_ready is 1 in every cycle in which the lane is in ACCUMULATE or SYNC, its skid buffer
holds at most one beat that has not been looked up, and neither the core nor the result stream is
in reset as seen by clk_core. With the lanes in ACCUMULATE, no two photons of one cycle in
different pixels of the same bank, and no table access from the ring, both lanes keep ready at 1
and take a beat every cycle, which is 2,000 photons per 1,000 cycles.

Lane states
-----------

Each lane is in one of four states, and the rules after the table move the two lanes together.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - state
     - ready
     - behaviour
   * - CLOSED
     - 0
     - after a core reset, and while CONTROL.lane_enable is 0
   * - SYNC
     - 1
     - beats are taken and photons are discarded. At its marker the lane records the tag and
       goes to WAITING
   * - ACCUMULATE
     - 1
     - photons are accumulated into the current frame. At its marker the lane records the tag
       and goes to WAITING
   * - WAITING
     - 0
     - the lane holds its recorded tag until the rules below move it on

Alignment after lane enable. Writing lane_enable = 1 puts both lanes in SYNC. When both lanes
are WAITING after SYNC, the tags are compared. If they are equal, both lanes go to ACCUMULATE and
the frame starts with their next beats. If they differ, the lane behind goes back to SYNC and the
other keeps waiting. Lane 1 is behind when tag0 = tag1 + 1 (mod 4), and otherwise lane 0 is
behind. The lanes do not enter ACCUMULATE while the banks are being cleared after a reset or a
lane disable, and wait until the clear has finished.

Frame end. When both lanes are WAITING after ACCUMULATE the frame is complete. Every update
is written to the banks, the frame is drained to the result stream, and at the end of the
drain sweep both lanes go to ACCUMULATE again. A marker is never taken by a lane that is
WAITING, so no beat of the next frame joins the current one. A lane whose marker comes early
holds its photons at the port until the other lane's marker is in and the drain has swept.

Tag mismatch. If the two tags of a complete frame differ, the frame is drained as usual with
frame_mismatch set in every pixel word and STATUS.tag_mismatches is incremented. After the
drain the lane behind (same rule as above) goes to SYNC and the other lane keeps waiting, and
the lanes align again as after lane enable.

Lane disable. Writing lane_enable = 0 closes both lanes at once. A drain already started
finishes and its packet is sent whole. Every other photon of the partial frame, including a
frame whose markers are both in but whose drain has not started, is discarded. Once the updates
in flight are written the banks are cleared (128 cycles) as after a core reset, and no packet
is sent for that frame. The clear also follows a drain during which lane_enable was 0, even if
the bit is 1 again when the drain ends. Writing lane_enable = 1 again puts both lanes in SYNC at
once, also while a drain or the clear still runs, and the lanes align there as after lane
enable. A write of the value the bit already holds changes nothing.

Result stream reset. While the core sees rst_fab_n asserted, both lanes show ready = 0 and keep
their states. They resume when the reset ends.

Photons that meet
-----------------

The outcome of every photon taken in ACCUMULATE is the same as if each were added to its pixel
on its own, in any order, except at saturation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - both lanes, same pixel, same cycle
     - merged into one update of count 2 with the summed cosine and sine and both lane flags.
       Both lanes keep ready
   * - both lanes, same bank, different pixels, same cycle
     - both photons are accumulated, and one lane waits a cycle inside the slice. Lane 0 goes first
       at the first conflict after reset and after that the lane that waited last time goes
       first. The wait can lower that lane's ready for a cycle while its traffic continues
   * - same pixel again 1, 2, 3 or 4 cycles later on one bank, from either lane
     - each update adds to the result of the one before, at every distance
   * - more than 4095 photons on one pixel
     - see Saturation

Saturation
----------

A pixel's count is held to 4095. An update whose count (1, or 2 for a merged pair) would take the
stored count past 4095 is dropped whole and only sets the pixel's saturated flag, so count and sums
always agree. A merged pair that meets a stored count of 4094 is therefore dropped with both
photons, leaving 4094, whereas the same two photons arriving apart give 4095. A dropped update sets
no lane flag. Which photons of a pixel are dropped depends on the order in which its updates reach
the bank. Photons taken 8 or more clk_core cycles apart reach the bank in the order in which they
were taken, and between the two lanes the order of photons taken closer together is free. A
testbench that checks results bit for bit in saturation uses one microtime for every photon of a
saturated pixel, which makes g and s independent of the final count, and sends photons from both
lanes before the count nears 4094, so that the lane flags are independent of it too. A saturated
pixel is labelled 4'hC at either count, so its result does not depend on the final count.

Table write against a lookup
----------------------------

A table write from the ring takes the lane's table for one cycle. A photon accepted 20 ns or more
after the end of the write packet is looked up in the new word, and one accepted 10 ns or more
before the end of the packet in the old word. A photon accepted between the two may use either
word. A table read changes nothing that photons see.

Result stream
=============

Pixel word
----------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - [11:0]
     - g
     - corrected phasor real part, signed Q1.11
   * - [23:12]
     - s
     - corrected phasor imaginary part, signed Q1.11
   * - [27:24]
     - label
     - region index 0 to REGIONS-1, 4'hC saturated, 4'hD lost beat, 4'hE dim,
       4'hF no region
   * - [28]
     - saturated
     - at least one update of the pixel was dropped at count 4095
   * - [29]
     - lane0
     - at least one photon from lane 0 was accumulated
   * - [30]
     - lane1
     - at least one photon from lane 1 was accumulated
   * - [31]
     - frame_mismatch
     - the two markers that closed the frame carried different tags

A pixel with count 0 gives g = s = 0, label 4'hE and flags 0 apart from frame_mismatch. The
arithmetic that gives g, s and the label is exact and is given in the pacc_slice specification,
section Drain arithmetic.

The label is the first of these that applies.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - order
     - label
   * - 1
     - 4'hC, saturated flag set
   * - 2
     - 4'hE, count 0 or below DIM_THRESHOLD
   * - 3
     - the lowest enabled region whose circle holds (g, s)
   * - 4
     - 4'hF

Release 1.0 had no saturated label and put the dim rule first. Releases 1.1 and 1.2 give the
same pixel word.

Beats and packets
-----------------

Every frame leaves as one packet of 512 beats. Beat k (k = 0 to 511) carries pixel 2k in
axis_tdata[31:0] and pixel 2k+1 in axis_tdata[63:32]. axis_tlast is 1 on beat 511 only. Frames
leave in the order in which they complete, and each packet starts at pixel 0.

The stream follows the AXI4-Stream rules. Once axis_tvalid is 1, it and the beat stay unchanged
until a transfer, and axis_tvalid never waits for axis_tready. axis_tready may be held low for
any time. No pixel is then lost. The result FIFO fills, the drain pauses, and once both markers
of the next frame are in, the lanes keep ready at 0 until that frame's drain has swept. Beats
resume unchanged when axis_tready returns.

While axis_tready stays high, the drain sends one pixel every clk_core cycle, a beat every two, at
clk_core periods from 0.8888 ns down to 0.752 ns with clk_fab at 1.25 ns, both grades included. The
FIFO holds 20 beats, and the last beat of a frame is transferred about 1,070 clk_core cycles after
its later closing marker.

Lost beat
---------

When a core reset cuts a packet, the packet is ended with one lost beat. Both of its pixel words
are 0x0D000000 (g = s = 0, label 4'hD, flags 0), so axis_tdata is 0x0D000000_0D000000, and
axis_tlast is 1. See Core reset for when it is sent.

Register ring
=============

Packets
-------

Each slice is one node of a daisy chain. A packet is exactly 6 bytes on 6 consecutive cycles with
ring_in_valid = 1, and ring_in_valid is 0 for at least one cycle between packets. A run of valid
bytes longer or shorter than 6 is not a packet and has no effect in any node, though it is
forwarded, and its accept bit and data bytes may come back changed as a packet's would. The end of
a packet is the clk_ring edge that follows the first edge at which ring_in_valid is sampled 0 after
the sixth byte. Every action that a packet causes in the node (a register write, the start of a
fetch, the release of a held value, the slice number of an enumeration) takes place at that edge.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - content
   * - 0
     - header: [7:6] command, [5] broadcast, [4] accept, [3:0] slice number
   * - 1
     - register address
   * - 2
     - data [7:0]
   * - 3
     - data [15:8]
   * - 4
     - data [23:16]
   * - 5
     - data [31:24]

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - command
     - value
     - node action
   * - enumerate
     - 0
     - takes byte 2 [3:0] as its slice number, becomes enumerated, forwards byte 2 + 1 (mod 256).
       Broadcast, accept and slice number pass unchanged
   * - write
     - 1
     - addressed (broadcast 0) or broadcast (broadcast 1), see Writes
   * - read
     - 2
     - addressed only, see Reads. A broadcast read is forwarded unchanged
   * - no operation
     - 3
     - forwarded unchanged

An enumeration sent with byte 2 = 0 numbers the slices 0, 1, 2 and onwards along the ring and
returns the number of slices in byte 2 (16 for the full ring).

Forwarding
----------

Every byte is forwarded with a fixed latency of 3 clk_ring cycles. A byte that the previous node
launches at edge n is sampled at edge n+1 and launched on ring_out_data and ring_out_valid at
edge n+3, so a ring of k slices delays every byte by 3k cycles. A node changes only the accept
bit of the header and, for reads and enumeration, the data bytes. ring_out_valid is 0 whenever
the node forwards no byte.

Writes
------

A node takes a write only if all of these hold at the packet's header, that is in the cycle
before it launches the header (between edges n+2 and n+3 of section Forwarding, when the header
was sampled at edge n+1):

* the node is enumerated,
* the core is out of reset as seen by clk_ring,
* the address is assigned and writable (table Registers),
* for a staged setting, no commit is pending,
* for a core-side register (CONTROL, TABLE_DATA), the bridge is free.

A write to COMMIT while a commit is pending counts as taken. A write to ID or STATUS, or to an
unassigned address, is never taken.

For an addressed write the master sends accept = 0, and the node whose slice number matches sets
accept if it takes the write (slice 3 writing 0x0800 to IRF_A is sent as 0x43, 0x08, 0x00, 0x08,
0x00, 0x00 and comes back with header 0x53). For a broadcast write the master sends accept = 1, and every node
that does not take it clears accept, including a node that is not enumerated (the same write
to every slice is sent with header 0x70). A broadcast write
that returns with accept = 1 was taken by every slice. One that returns with accept = 0 may have
been taken by some slices.

The master resends a packet that returns with accept = 0. A packet that does not return whole
(because a node was reset while it passed) counts as not accepted, although nodes before that
node may have acted on it. Every write is safe to repeat except one to TABLE_DATA, which moves
the bin on in every node that took it, so the master writes TABLE_ADDR again before it resends a
TABLE_DATA write or read.

Reads
-----

A read is addressed. If the node is enumerated and its slice number matches:

* A ring-side register (ID, COMMIT, TABLE_ADDR, staged settings) answers at once. The node
  replaces bytes 2 to 5 with the value and sets accept. This holds during a core reset too.
* A core-side register (CONTROL, STATUS, TABLE_DATA) answers in two steps. A read that finds
  the bridge free and the core out of reset starts a fetch at the end of the packet and returns
  accept = 0 with bytes 2 to 5 unchanged. Once the value is held in the node, a read of the same
  address returns it with accept = 1 and releases it. While the fetch is in progress, reads of
  that address return accept = 0 and start nothing.

A read of an unassigned address is forwarded unchanged. Bits outside a register's fields are
ignored when written and read as 0.

Bridge
------

CONTROL and TABLE_DATA writes, and every core-side read, pass through a bridge that carries one
request at a time. The bridge is busy from the end of the packet that started a request until the
core has applied it and its acknowledge has returned to clk_ring, and a core-side access meanwhile
is not taken. At the clock periods of section Ports, and outside resets, the core applies a CONTROL
or TABLE_DATA request before the first clk_ring edge after the end of its packet, so a write of
lane_enable = 1 has both lanes in SYNC by that edge. The bridge is free again from the third
clk_ring edge after the end of the packet, so a core-side access whose header the node judges after
that edge finds it free, and a read holds its fetched value in the node from that edge. A held
value does not keep the bridge busy, so a core-side write, or a core-side read that does not
complete the held one, is handled as usual and discards the held value. Ring-side accesses leave it
held. A core or ring reset discards it too.

A table write or read uses the lane and bin in TABLE_ADDR at the end of its packet, and an
accepted TABLE_DATA access then increments the bin (mod 256). For a read, the increment comes
with the completing read. A TABLE_DATA read completes only while TABLE_ADDR still holds the lane
and bin that were fetched. Otherwise it starts a new fetch from the current TABLE_ADDR.

Registers
=========

Ring-side registers live in clk_ring and are cleared by rst_ring_n. Core-side registers live in
clk_core and are cleared by rst_core_n. Staged settings live in clk_ring, and their active copy in
clk_core.

.. list-table::
   :header-rows: 1
   :widths: 11 17 8 8 42 14

   * - address
     - name
     - side
     - access
     - fields
     - reset
   * - 0x00
     - ID
     - ring
     - RO
     - [3:0] slice number, [7:4] REGIONS, [8] enumerated
     - REGIONS << 4
   * - 0x01
     - CONTROL
     - core
     - RW
     - [0] lane_enable
     - 0
   * - 0x02
     - STATUS
     - core
     - RO
     - [15:0] frames_completed, [23:16] frames_lost, [31:24] tag_mismatches
     - 0
   * - 0x03
     - COMMIT
     - ring
     - RW
     - [0] pending. Writing 1 commits the staged set, and writing 0 does nothing
     - 0
   * - 0x04
     - TABLE_ADDR
     - ring
     - RW
     - [7:0] bin, [8] lane
     - 0
   * - 0x05
     - TABLE_DATA
     - core
     - RW
     - [11:0] cosine, [23:12] sine, both signed Q1.11, [31:24] read as 0
     - none
   * - 0x08
     - IRF_A
     - staged
     - RW
     - [15:0] a, signed Q3.12
     - 0x1000
   * - 0x09
     - IRF_B
     - staged
     - RW
     - [15:0] b, signed Q3.12
     - 0
   * - 0x0A
     - DIM_THRESHOLD
     - staged
     - RW
     - [11:0] count below which a pixel is dim, unsigned
     - 0
   * - 0x10 + 2r
     - REGION_CENTRE r
     - staged
     - RW
     - [11:0] g centre, [23:12] s centre, both signed Q1.11
     - 0
   * - 0x11 + 2r
     - REGION_RADIUS r
     - staged
     - RW
     - [24:0] squared radius, unsigned, [31] enable
     - 0

Region registers exist for r from 0 to REGIONS-1, and every other address is unassigned. A
slice that is not enumerated answers no address, so ID reads back with [8] = 1. The microtime
tables are not reset, and their contents are undefined until written.

The STATUS counters wrap. frames_completed counts drains that pushed every pixel of their frame,
frames_lost counts drains that ran without pushing because of a result stream reset, and
tag_mismatches counts complete frames whose two tags differed. A frame lost to a result stream
reset is counted, and whether one that a lane disable discards is counted is free.

Staged settings and commit
--------------------------

IRF_A, IRF_B, DIM_THRESHOLD and the region registers are written into the staged copy, and reads
return the staged values. The drain uses the active copy. Writing COMMIT[0] = 1 sets the pending
bit. At the next drain start the core copies the whole staged set into the active set and clears
the pending bit through a handshake back to clk_ring. COMMIT reads 0 within 4 clk_ring cycles of
that drain start. While the bit is set, COMMIT reads 1 and staged writes are not taken. For 2
clk_ring cycles after the bit has cleared, while the handshake completes, staged writes and COMMIT
writes are refused too. A set is therefore never torn, and a frame is always processed with one
whole set.

A drain start before the end of the commit packet does not take the commit. One that comes less
than 20 ns after the end may or may not take it, and a later drain start always takes it. The frame whose drain takes the commit and
every later frame use the new set, and every earlier frame the old set. A staged write cannot
meet a drain start that copies, because it is refused while the copy is pending.

A core reset returns the active set to its reset values and keeps the staged set and a pending
commit, which then applies at the first drain start after the reset. If the core enters a core
reset after a drain start that copies, and rst_core_n fell before 20 ns had passed from that drain
start, COMMIT reads either 1 after the reset, and the same staged set is copied again at the next
drain start, or 0, with the reset values in use. A core reset that the core enters before the drain
start leaves the commit pending, and one whose pin falls 20 ns or more after the drain start leaves
it done. A ring reset returns the staged set to its reset values and clears the pending bit. A
drain start that meets a ring reset copies either the whole staged set as it was before the reset
or nothing, never a mix.

Resets
======

Each reset pin is asynchronous and active low, and is sampled in each domain that needs it by a
two-flop reset synchronizer. A domain is in reset from its second clock edge that samples the pin
low until its second edge that samples it high, so it enters and leaves reset 1 to 2 of its own
periods after the pin changes. Domains see the pin at different times. In this manual "the first
cycle of a reset" is the first cycle in which the named domain is in reset, and "the first cycle
after" is the first cycle in which it is out of reset.

Every reset pin must stay low for at least 60 ns with all three clocks running. The three pins
are asserted together for at least 60 ns at power-up. The pacc_slice specification, section
Reset length, derives the figure.

No port takes a transfer while the logic behind it, or across a crossing that it feeds, is in
reset as seen by the port's own clock.

Core reset
----------

rst_core_n alone clears every core register. Both lanes go to CLOSED, lane_enable to 0, the
STATUS counters to 0 and the active settings to their reset values (a = 0x1000, b = 0,
DIM_THRESHOLD 0, every region disabled). The partial frame and any drain in progress are lost
and are not counted. After the reset the banks are cleared in 128 clk_core cycles, and the lanes
stay closed until lane_enable is written.

The result stream sees the core reset and drops the FIFO contents. A beat already offered on
the port stays until it is taken. After that, if a packet is open (at least one of its beats
taken and its tlast not yet taken), the lost beat is offered as the last beat of that packet.
The next packet starts at pixel 0 of a later frame.

When the ring sees the core reset, the node takes no write, starts no fetch and drops a held
value. Enumeration and reads of ring-side registers still work. Staged settings, a pending
commit, TABLE_ADDR and the slice number are kept.

Every TABLE_DATA or CONTROL write that the node accepts is applied, once. A core reset does not
clear the request handshake between the node and the core: a request that the core has not
applied when it sees the reset is held through the reset and applied at the first edges after
the reset ends, after the reset has cleared the core's registers. clk_ring sees the reset from
the second clk_ring edge that samples rst_core_n low, up to 20 ns after clk_core does, and the
node judges a write in the cycle before it launches the header (section Writes). A write whose
header is judged before clk_ring sees the reset is accepted if the bridge is free, even when the
core is already in reset, and this is its one outcome: a CONTROL write that sets lane_enable there leaves lane_enable at 1 when
the reset ends, and the lanes then start as after any lane_enable write; a TABLE_DATA write there
is written to its table entry after the reset. A CONTROL write that the core applied before it
saw the reset is cleared with the other core registers, and a table write so applied stays in
the table, which no reset clears.

While a request is held, the bridge is busy, and a write to CONTROL or TABLE_DATA that reaches
the node then is not accepted (its accept bit is left as it came) and must be sent again, as
with any write that meets a busy bridge. A read of CONTROL, STATUS or TABLE_DATA whose fetch
started before the ring saw the reset is answered with the value after the reset, or, if the
value arrives while the ring still sees the reset, the value is dropped and the next read starts
a new fetch.

Result stream reset
-------------------

rst_fab_n alone clears the FIFO and the output register. axis_tvalid is 0 from the first cycle of
the reset. The open packet is abandoned without tlast, and a lost beat still due from a core reset
is dropped with it (the receiver is reset with the same pin). When the core sees the reset, both
lanes show ready = 0 while it lasts, and a drain that is in progress, or that starts while it
lasts, sweeps and clears every pixel without pushing, so its frame is lost and STATUS.frames_lost
increments. A frame whose last pixel was pushed before the core saw the reset loses the part still
in the FIFO and is not counted as lost. The FIFO holds 20 beats, so with the stream held at beat b
and the drain waiting on it, the frame is lost if b is 490 or less and counted as completed if b is
491 or more. The next packet starts at pixel 0 of a later frame. Photons accepted before the reset
and after it belong to the same frame, and the frame is drained normally if its drain starts after
the reset.

Ring reset
----------

rst_ring_n alone clears the node. ring_out_valid is 0 while the reset lasts, the slice number is
forgotten (the node answers no address until enumerated again), TABLE_ADDR and the staged
settings return to reset values and a pending commit is cleared. When the core sees the reset,
the core half of the bridge is cleared and a request not yet applied is dropped, even if its
packet was accepted. Photon lanes and active settings are unaffected.

After the reset the node takes no packet until it has sampled ring_in_valid = 0 out of reset,
so a packet under way when the reset ended has no effect. Its remaining bytes may or may not be
forwarded, and either way they form a run shorter than 6 that no node takes. Every later packet
is forwarded whole.

Ports at the edges of a reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - reset
     - port
     - first cycle of the reset
     - first cycle after
   * - rst_core_n
     - photonI_ready
     - 0, no transfer
     - 0 (CLOSED until lane_enable is written)
   * - rst_core_n
     - axis_*
     - unchanged until the fab side sees the reset, then as Core reset
     - the lost beat if one is still due, otherwise nothing until a later frame
   * - rst_core_n
     - ring
     - forwarding goes on, and once clk_ring sees the reset, writes and core-side reads are refused
     - once clk_ring sees the end, packets are taken as usual
   * - rst_fab_n
     - photonI_ready
     - 0 from the first cycle clk_core sees it
     - ready returns from the first cycle clk_core sees the end
   * - rst_fab_n
     - axis_tvalid
     - 0, axis_tready ignored
     - 0, and the first beat follows from the FIFO
   * - rst_fab_n
     - ring
     - unaffected
     - unaffected
   * - rst_ring_n
     - photonI_ready
     - unaffected
     - unaffected
   * - rst_ring_n
     - axis_*
     - unaffected
     - unaffected
   * - rst_ring_n
     - ring_out_valid
     - 0
     - 0, since the forwarding registers were cleared
   * - rst_ring_n
     - ring_in_*
     - ignored
     - a packet starting in this cycle is ignored
   * - any
     - scan_out
     - 0 in the RTL
     - 0 in the RTL

A photon offered in the first cycle after a core reset is refused. One offered in the first cycle
after a result stream reset is taken if the lane is in SYNC or ACCUMULATE. A ring packet whose
header passes in the first cycle after a core reset as seen by clk_ring is handled as usual.

Resets together
---------------

When the pins overlap, each domain does what its own resets say, and the effects add. After all
three have ended, the slice is as after power-up except that the tables keep their contents.
