Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic from the RTL
and reruns the testbench on each. This record covers the draw of the command's default seed on
the RTL with design review R22 in, run by ``signoff run signoff/pacc_slice.toml --only
design,bench,coverage,mutants`` at commit 0d04222. The testbench runs twice for each mutant: the
bench itself, and its second build with a checker bound to each gate's ICG, which checks the gate
rules of the specification (section Gate enables) and which the command runs as an extra bench.

=====================  ========  ===========  ============  ==================
Draw                   Caught    Bar          Survivors     Equivalent
=====================  ========  ===========  ============  ==================
all modules            28 of 30  26 of 30     14, 24        15 (replaced)
control logic          18 of 20  14 of 20     101, 102      99 (replaced)
=====================  ========  ===========  ============  ==================

The same run gave 99.3% of the RTL's lines and 97.7% of its branches. The command's notes say
that at a release only the bench itself counts, and that it alone catches 90.0% of each draw,
because mutant 19 is caught by the gate checker alone.

The RTL change of R22 moved the draw in the bridge. Mutant 14 is new, and mutant 19 is the one
that survived the earlier draw on the frozen RTL (28 of 30 and 18 of 20, survivors 19, 24, 101
and 102).

Release 1.1
-----------

The first sign-off of the base of release 1.1 drew the same mutants from the unchanged RTL, but
mutant 27 survived: bit 1 of region 1's s-distance inverted in the product of its two 6-bit
halves (``region_classifier``). The change is 256 times the high half of the distance, added or
subtracted by bit 1, so a pixel's label moves only when its d2 lies that close to region 1's
circle. Before the release 1.1 bench changes one workload pixel did so by chance (frame 1, pixel
442, d2 = R - 1,511). The workload run now starts its traffic at a fixed clk_fab phase, which
moved its random draws, and no pixel of any run lay in that band any more.

A frame at the end of the saturation run now moves region 1 to centre (-150, 120) with
R = 1,328,849 and puts one photon on each of pixels 400 to 403, one per quadrant, at d2 = R and
R + 1. Rebuilt from the command's mutated design, mutant 27 fails the saturation run:

.. code-block:: text

   28464.050 ns ERROR frame 6 pixel 400: got 2324438b, model 2124438b
   28466.550 ns ERROR frame 6 pixel 402: got 21edd39f, model 23edd39f
   BENCH FAIL

The workload run's figures did not move. The sign-off runs of release 1.1 at commit fd7f786 then
drew survivors 14, 24, 101 and 102 again, 28 of 30 and 18 of 20, on the base and on the patched
sources of the change alike, with 90.0% of each draw caught by the bench itself.

Release 1.2
-----------

The sign-off run of release 1.2 (signoff_release_1_2) drew from the changed RTL and gave the same
survivors, 14, 24, 101 and 102: 28 of 30 and 18 of 20, 90.0% of each draw by the bench itself,
with 99.6% of the lines and 98.1% of the branches covered. Its draw holds one mutant of the
result FIFO (10, a bit of the read half's reset age stuck at 0, caught by the idle run), so the
new pointer code, the free-word register and the occupied flag were also probed by hand (on the RTL
of 6ad7eea, before the read select was defined, which none of them touches): eight
changes of ``rtl/result_fifo.sv``, each run through the workload, backpressure, idle, markers and
the four reset runs of the bench, and the surviving ones through the gate checker and at other
clk_core periods.

=======================================================  ==================================
Change                                                   Outcome
=======================================================  ==================================
free words reset to 19                                   backpressure, reset_fab fail
free words reset to 21                                   backpressure, reset_fab,
                                                         reset_crossing, markers fail
read step without the correction at the wrap             every run fails
second lap coded without the fold                        every run fails
position decoded without the fold                        every run fails
room not held at 0 in reset                              survives, see below
read step at the wrap always 1                           survived, now caught by make
                                                         slow-core
occupied flag held at 0                                  survived, now caught by gate rule 5
=======================================================  ==================================

- The room is read only while the drain honours the credit, and the drain ignores it while the
  write half is in reset, so a room that is not held at 0 then changes nothing at the ports.
  It stays listed.
- With clk_core faster than clk_fab the read pointer steps by one between two clk_core edges, so
  a wrong step across the wrap for several reads went unseen. ``make slow-core`` runs the
  backpressure run at a clk_core period of 1.5 ns, where several reads fall between two edges,
  and fails with that change (``beat 507 came 32.500 ns after beat 506``).
- The occupied flag keeps the classifier gate open while the FIFO holds a word. Without it the
  write half stops with the reads not yet seen and catches up at the next drain, which the data
  checks cannot see. Rule 5 of the gate checker (specification, section Gate enables) fails it
  in the backpressure run with 729 of 729 edges broken, and in reset_fab and
  reset_core+reset_window.

Release 1.3
-----------

The RTL change of release 1.3 (bank saturation drop taken from a register decided one cycle ahead,
classifier cross product in two six-by-three parts) left the command's draw unchanged, with
survivors 14, 24, 101 and 102 in other units, 28 of 30 and 18 of 20 under both configurations of
the release run (signoff_release_1_3), 90.0% of each draw by the bench itself. The changed code was
probed by hand: sixteen changes of ``rtl/bank_engine.sv`` and ``rtl/region_classifier.sv``, each
built from a scratch copy of the RTL and run through the twelve bench runs of
``designs/pacc_slice_1250.json`` at a clk_core period of 0.8 ns.

=====================================================  =========================================
Change                                                 Outcome
=====================================================  =========================================
read-data drop takes bit 1 of the count for bit 0      survived, caught by make bank-saturation
read-data near-full from bits 11:2 (4092 and up)       survived, caught by make bank-saturation
read-data drop takes the accumulate stage's pair       survived, caught by make bank-saturation
parity of the result's count always from the sum       saturation fails
result's near-full flag without the drop term          saturation fails
result drop takes the accumulate stage's pair          survived, caught by make bank-saturation
first write-behind drop without result_valid           survives, equivalent (see below)
second write-behind parity from the older copy         survived, caught by make bank-saturation
first write-behind copy ahead of the result            saturation fails
second write-behind copy ahead of the first            survived, caught by make bank-saturation
first write-behind parity from the accumulate word     survived, caught by make bank-saturation
upper cross part shifted by 9 (g)                      every run but idle and reset_core fails
lower cross part from distance bits 3:1 (s)            workload, conflicts, saturation,
                                                       backpressure, ring, reset_ring, reset_all
                                                       fail
lower cross part dropped (g)                           as above, and reset_crossing
upper cross part kept in eight bits (s)                survived, caught by make region-edges
lower cross part from the g distance (s)               workload, conflicts, saturation, ring,
                                                       reset_ring, reset_all fail
=====================================================  =========================================

- The bench saturates a pixel with an update in every cycle, so the result register is the only
  source of a near-full word in any of its runs (a checker bound to every bank counted 456 pair
  and 6 single accumulates at 4094 and 4095, all from the result). ``make bank-saturation`` brings
  every word of one bank to 4086 to 4093 and updates it with gaps of zero to four cycles, so that
  each source meets both counts with both steps and each priority decides a near-full word. A
  checker bound to the bank compares the registered drop with the rule taken from the selected
  count, and every drained word is compared with a model of the bank. Each bank change above but
  one fails it, the drained words included (for example ``drain word 6ff1b5cfe89a400f, model
  7ff1c63febd8cfff (count 15, model 4095)`` with the second copy ahead of the first).
- Without result_valid the first write-behind drop differs only when the word written at that
  edge is a drain clear or a sweep word, and then only while an update is in the access stage.
  The bank's own assertions forbid both overlaps (drain_during_update, update_during_clear and
  clear_during_work), so the change cannot reach the ports. It stays listed.
- In the bench a pixel comes near a circle only within about 1,300 of its centre on each axis, or
  inside the circle that covers the whole plane, so the ninth bit of the upper cross part never
  moves a label there. ``make region-edges`` puts each of 20,000 pixels over the whole 12-bit
  range exactly on one region's circle and one step outside the eleven others, and fails the
  eight-bit change on 7,472 of them.

These are weaknesses of the testbench, which is locked for this release: no bench run saturates a
pixel through the write-behind copies or the read data, and no bench pixel lies near a circle far
from its centre. The two focused runs cover them and run in ``make signoff`` and in CI.

Survivors
---------

Mutant 108 (``result_busy`` of the drain stuck at 0) survived the first draw. The backpressure
run now stalls the stream at beat 494, so the drain stops issuing at pixel 1022 and the last pair
is issued alone into an empty result path. With the mutant the drain gate closes under that
pair, beat 511 never leaves, and the run fails.

Mutant 19, the input gate enable held open (``frame_sequencer``), is now caught. The specification
states when each gate closes (section Gate enables), and rule 4 fails in the idle run of the gate
checker, where the input gate was open on every one of its idle edges. The bench alone cannot see a
gate, because the command's bench check does not let it reach inside the slice.

Survivors 24, 101 and 102 were rebuilt from the command's mutated netlist of the frozen RTL and
run through all twelve runs with a scratch copy of the testbench that hashes every output port in
every cycle. Survivor 14 was judged from the design alone and was not rebuilt. None of them was
turned into a test, for the reasons below, and each stays listed here as a weakness of the
testbench.

- 14, the first stage of the acknowledge synchronizer in clk_ring loading the inverted
  acknowledge toggle (``sync_bit`` in ``config_bridge``). The ring half then sees every request
  acknowledged one clk_ring cycle after it issues it, so the bridge is free two cycles early.
  The core applies a request within about 8 ns, before that cycle ends, so the value returned
  by a read is already the new one. A request held through a core reset would be exposed, but the
  node takes no write and starts no fetch while it sees the reset, and the core applies the held
  request a few ns after its reset ends, before the ring sees the end. No test in the bench keeps a
  request in the core for more than one clk_ring cycle while the node can take a packet.
- 24, a stage of the divider's overflow chain read from outside its array (``phasor_divider``).
  The simulator returns a value fixed by its seed, which is 0 under the command's seed, the value
  the flag always has, because the clamp never acts on a word written by the banks. Under other
  seeds the idle run fails.
- 101, the low half-word of a result pair loaded at every open drain edge (``frame_drain``). The
  odd pixel of a pair always follows the even one by one cycle through fixed-latency stages, so
  every extra load is overwritten before it is read.
- 102, the input address of bank 0 loaded at every edge (``bank_engine``). The extra loads
  happen only while no update is valid, when the address reaches the RAM read pins with read
  enable low and compares whose selects nothing uses.

Release 1.5
-----------

The gated RTL changes the netlist, so the command draws anew. Its release run
(signoff_release_1_5) caught 28 of 30 and 19 of 20 mutants under each configuration, 93.3% and
95.0% by the design's own bench, with 99.6% of the lines and 98.1% of the branches covered.
Survivors 15 and 28 of the whole-design draw and 101 of the control draw are the old weaknesses
above under new numbers (old 14, 24 and 101). An earlier draw on the RTL of 8f0884a, before the skid
entries got registers of their own, also left 16 (one bank's clear_busy left out of the
sequencer's OR) and 98 (the drain's low half loaded at every result). Each survivor was rebuilt as
a patch to the RTL, passed all twelve bench runs, and then got a test or a proof:

================================================  ========================================================
Survivor                                          Outcome
================================================  ========================================================
15, acknowledge toggle inverted into the          killed by make bridge-handshake, which holds the table
ring-side synchronizer                            port for up to 40 clk_core cycles and resets the core
                                                  as accesses arrive: ``bridge_busy fell after 0 table
                                                  grants for access 6``
16, u_bank1.clear_busy left out of the OR         proved unobservable (make mutant-proofs,
                                                  clear_lockstep): all eight banks share their clock,
                                                  reset and clear_start, so they clear in step
28, stage 9 of the divider reads overflow_g[0]    proved unobservable (divider_overflow): an overflow
                                                  sets quotient bit 11, which clamps to the same value
98, low half loaded at every result               proved unobservable at the drain's ports
                                                  (drain_low_half): the half is read only at an odd
                                                  result, after the even one loaded it
101, low half loaded at every edge                killed at the unit by make drain-pairs, which brings
                                                  a pair's two results up to three cycles apart: ``FIFO
                                                  word 1 is 44f199392cfee04a, expected pixels 3 and 2``
================================================  ========================================================

Each proof is seen to fail on a broken variant of its property, and the drain_low_half proof
fails on survivor 101's patch. make survivor-mutants runs both focused tests on the two killed
survivors as patches. Survivor 101 stays listed as a weakness at the slice's ports: the drain
issues pixel pairs whole and the result path has a fixed latency, so a pair's results arrive on
consecutive edges; a watcher bound in fifteen bench runs found none of 114,255 pairs split, which
is evidence and not a proof.

The gates' own cases are mutants too: make gate-mutants runs the P1 mutant (result_valid behind
its own gate, 12 of 12 runs fail) and the P2 mutant (the second write-behind copy on the write
enable, 11 of 12 fail).
