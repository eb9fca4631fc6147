Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic from the RTL
and reruns the testbench on each. This record covers the draw of the command's default seed on
the frozen RTL, run by ``signoff run signoff/pacc_slice.toml --only bench,coverage,mutants``.

=====================  ========  ===========  ============
Draw                   Caught    Bar          Survivors
=====================  ========  ===========  ============
all modules            28 of 30  26 of 30     19, 24
control logic          18 of 20  14 of 20     101, 102
=====================  ========  ===========  ============

The same run gave 99.35% of the RTL's lines (911 of 917) and 97.71% of its branches (342 of
350), with 3.4 s of simulation for all twelve runs.

Survivors
---------

Mutant 108 (``result_busy`` of the drain stuck at 0) survived the first draw. The backpressure
run now stalls the stream at beat 494, so the drain stops issuing at pixel 1022 and the last pair
is issued alone into an empty result path. With the mutant the drain gate closes under that
pair, beat 511 never leaves, and the run fails.

Each remaining survivor was rebuilt from the command's mutated netlist and run through all twelve
runs with a scratch copy of the testbench that hashes every output port in every cycle. None of
them was turned into a test, for the reasons below, and each stays listed here as a weakness of
the testbench.

- 19, the input gate enable held open (``frame_sequencer``). A ring request reaches the core one
  clk_core cycle sooner, so photon ready moves by one cycle after a CONTROL write. The
  specification gives no cycle count for that path, and a test for it would fix the RTL's own
  latency, which is not a requirement. Power is the only stated effect.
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
