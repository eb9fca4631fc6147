The drain at one pixel a cycle
==============================

Release 1.1 drained a frame in 1,170 clk_core cycles, against 1,024 pixels in about 1,100 cycles
in the requirements. The drain issues a pixel only while the result FIFO has room for it and for
every pixel still between the drain and the FIFO, and release 1.1's FIFO had 16 words, 32 pixel
slots. A slot came back only after the round trip from the issue to the FIFO write (28 cycles),
the write pointer's synchronizer into clk_fab, the pop and the read pointer's synchronizer back
into clk_core, about 36 cycles in all, so the sweep issued about 32 pixels every 36 cycles.

Cause
-----

The release 1.2 bench, with the release 1.1 result FIFO in place of the new one, shows the sweep
waiting on credit in every packet. A checker bound to the drain (``tests/credit/credit_watch.sv``,
with ``-D CREDIT_SLOTS=32`` for the old FIFO) counts the cycles in which a sweep could not issue::

    FIGURE drain_cycles 1170
    ERROR packet 0, streamed with axis_tready high, missed the sweep at one pixel a cycle: beat time
      less 2k clk_core periods spreads over 118.367 ns (beat 8 earliest, beat 511 latest), one
      clk_fab period is 1.250 ns
    credit: slots 32, most held at an issue 31, cycles waited on credit 535

At a clk_core period of 0.752 ns the same run gave 1,189 cycles and 609 cycles waited, since the
clk_fab part of the loop takes more clk_core cycles there. Synthesis of the old RTL also named
the room compare as its latest path (``u_result_fifo.write_pointer[0]`` to
``u_drain.outstanding[6]``), through the pointer subtraction in front of it.

Fix
---

The FIFO now holds 20 words, 40 slots. The specification, section Frame flow, derives the count
from the loop: the round trip is at most 36 cycles at 0.8888 ns and at 0.752 ns, the drain then
holds at most 36 slots when it issues, and 40 slots let the loop grow by three cycles (two at
1.33 GHz) before the rate drops. Its pointers are a lap bit and a word index 0 to 19, coded so
that pointer 0 is all zeros and one bit changes at every step, the wrap included. The free words
are a register in the write half, stepped down by each write and up by the read pointer's step,
so the drain compares two registers. A clk_core buffer in front of the 16-word FIFO would have
added the same four words and also its own pointers, output select, discard and a second credit
term, so the deeper FIFO was chosen. No macro was added. The new words sit behind the classifier
gate, which clocks the write half, and the placer put them with the other sixteen in the south
band by the stream pins.

The saturated label of release 1.1 came into the RTL, the model and the bench at the same
commit, as the hunks of its patch.

The bench asserts one pixel a cycle on every packet streamed with axis_tready high from its
frame's end, and ``make drain-fast`` runs the workload at 0.752 ns. ``make credit-margin`` runs
the checker at both periods::

    workload_0.8888: slots 40, most held 36, margin 3 cycles, waited 0
    workload_0.752: slots 40, most held 36, margin 3 cycles, waited 0

The simulator takes no setup time, so the synchronizer's first stage always catches the earlier
edge here, and the last cycle of margin at 1.33 GHz that the specification allows for is not
exercised.

Before and after
----------------

Release 1.1 figures are those of its sign-off run on the change's layout (run record Sign-off of
release 1.1), except the drain at 0.752 ns and the cycles waited, which come from the release 1.2
bench on the release 1.1 FIFO as above. Release 1.2 figures are those of run signoff_release_1_2.

==========================================  ==================  ==================
Figure                                      Release 1.1         Release 1.2
==========================================  ==================  ==================
result FIFO                                 16 words, 32 slots  20 words, 40 slots
drain cycles at 0.8888 ns                   1,170               1,036
drain cycles at 0.752 ns                    1,189               1,036
cycles waited on credit, workload run       535                 0
synthesized cells                           36,340              37,118
synthesized registers                       9,904               10,178
placed standard cells, spares included      42,109              42,963
cell area                                   6,783.7 um2         6,951.5 um2
utilization, placement check                52.7%               53.6%
wire length                                 251,503 um          257,033 um
setup slack func, SS / TT / FF              +29.1 / +176.0 /    +34.6 / +202.4 /
                                            +248.2 ps           +265.9 ps
hold slack func, SS / TT / FF               +31.4 / +19.6 /     +23.1 / +11.8 /
                                            +10.3 ps            +4.1 ps
setup slack shift, SS                       +479.2 ps           +411.4 ps
credit compare to the issue, setup SS       not reported        +181.2 ps
credit compare to the issue, hold FF        not reported        +27.0 ps
idle standard-cell power, TT                6.38% (0.745 of     6.19% (0.725 of
                                            11.682 mW)          11.699 mW)
==========================================  ==================  ==================

The worst setup path moved from the divider's output into the rotator to region 11 of the
classifier, and the worst hold path is the scan input of chain 0 into the FIFO's word 1, 4.1 ps at
FF against 10.3 ps in release 1.1. Shift setup moved to the FIFO's word 16 into axis_tlast, a path
of the 20-word read select, with 411.4 ps to spare. The accumulate loop's worst slack at SS is
+34.7 ps (u_bank4) and the read pointer's step into the free words +119.4 ps (risk report). The
clock tree came out about 18 ps earlier at SS (292.4 to 316.1 ps, skew 23.7 ps), and the spares'
largest distance stayed 14.5 um. The pin placer put 125 of the 156 pins elsewhere than in release
1.1, within the same edge ranges, because the logic behind them moved.

Read select
-----------

The first build of the fix read the FIFO with ``memory[read_index]``. The index has twelve values
that name no word, and the RTL's read of such a word is undefined, so the equivalence check of
the synthesized and of the placed netlist against the RTL, which lets both designs power up in
any state, ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name
      the reset, which may be rst_core_n=0, rst_ring_n=0

An index past the last word now selects word 0, and both netlists are proved equivalent. The
sign-off command's own equivalence and RTL checks had passed on the first build, and the bench's
figures did not move.

What was not checked
--------------------

Whether a clk_core buffer would have taken fewer cells was judged from its parts and not built.
The 1.33 GHz case was simulated at the RTL only; the layout was timed at 888.8 ps.
