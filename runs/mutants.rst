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
