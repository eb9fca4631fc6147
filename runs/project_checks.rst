Project checks
==============

Four checks cover what the sign-off command does not measure. Each is a make target of
``checks.mk`` and runs in ``make checks``.

==================  ====================================================  ======================
Target              Check                                                 Fails when
==================  ====================================================  ======================
``check-scan``      a random pattern shifted through all ten chains at    a bit differs or is
                    10 ns, all three clocks on one waveform, scan_en = 1  unknown, or a flop is
                                                                          in no listed chain
``check-reset-x``   all three resets low for 60 ns after an unknown       a control output is
                    start, clocks running, then 3 us of idle ports        unknown from the
                                                                          reset's end on
``check-slvt``      SLVT cells over all standard cells, without fill,     above 35%
                    tap and decap cells
``check-power``     idle against full-load standard-cell power at the     above 15%
                    typical corner
==================  ====================================================  ======================

Netlists run in the simulator with the kit's cell models (the LVT and SLVT cells as renamed
copies of the RVT models) and no timing. Each flop output is given 10 ps, so that no result
depends on the order in which the simulator takes zero-delay clock buffers and flops at one
edge. Without that delay the scan check gave the same result on the routed trial below. The
checks take the final netlist, DEF and SPEF of the layout when they exist, and the placed ones
before that.

Scan shift
----------

The chain list written at stitching gives each chain's clock, its flop count and its number of
inverting stages. The bench shifts the chain's length plus 256 random bits into every chain at
once and compares scan_out after each edge with the bit that entered ``length - 1`` edges
earlier, inverted when the stage count is odd. Every functional input, the resets included, is
held unknown, so only the chains can reach scan_out. The sum of the listed lengths must equal
the number of scan flops in the netlist, and no plain flop may remain.

Reset from an unknown start
---------------------------

All registers, memories and reset pins start unknown. After 20 ns the valid inputs go low,
axis_tready high and scan_en low, and the three reset pins are held low for exactly the
specification's minimum pulse of 60 ns. From the rising edge of the reset pins on, photon0_ready,
photon1_ready, axis_tvalid, axis_tlast, ring_out_valid and scan_out are sampled at every falling
edge of each clock for 3 us. The data inputs and scan_in stay unknown throughout, so a control
output that depends on data without its valid also fails. The bench runs on the RTL, on the
synthesized netlist and on the layout's netlist.

Idle and full-load power
------------------------

The testbench's idle and workload runs are simulated on the layout's netlist. Each run prints
the edges of its window (``idle_start_ns`` and ``idle_end_ns``, ``workload_start_ns`` and
``workload_end_ns``), and a second run of the same netlist and seed dumps that window alone from
a wrapper around the testbench, which itself writes no files. The layout tool reads both
dumps at the typical corner, with the extracted parasitics of the final layout, or with
wires estimated from placement before that. The macros' and pads' share is removed from each
total. A dump that reaches fewer than 95% of the pins fails the check.

Results
-------

The checks ran on the final layout of the flow (``6_final``, with its extracted parasitics and
propagated clocks) and, before it existed, on the placed design (``3_place``, no clock tree,
wires estimated from placement). Both take the chain list that the stitching writes beside the
placed design. All of ``make checks`` took 2.8 min on the final layout.

===========================  ===========================  ===========================
Check                        final (6_final)              placed (3_place)
===========================  ===========================  ===========================
scan shift                   pass, 10 chains, 9,904       pass, 10 chains, 9,904
                             scan flops, none plain       scan flops, none plain
reset from unknown           pass, 6,079 samples          pass, 6,079 samples
SLVT share                   5.96% (2,481 of 41,647)      8.17% (3,212 of 39,306)
idle against full load       6.39% (0.757 of 11.853 mW)   4.09% (0.419 of 10.246 mW)
===========================  ===========================  ===========================

The reset check also passed on the RTL and on the synthesized netlist, and the SLVT share of
the synthesized netlist is 4.65% (1,668 of 35,860).

The power windows were 8,972 to 12,972 ns of the idle run and 9,609 to 11,446 ns of the
workload run, and both dumps reached every pin. On the final layout::

  window          seq     comb    clock    cells   macros    total    pins
                   mW       mW       mW       mW       mW       mW  annotated
  idle          0.351    0.074    0.333    0.757    1.289    2.046  100.0%
  workload      6.571    2.328    2.954   11.853   55.916   67.769  100.0%
  FIGURE idle_power_pct 6.39

The clock tree, whose trunk runs through the idle window, adds 0.33 mW there and accounts for
most of the rise from the placed figure.

The first trial layout drove each scan output from its chain's last flop through a buffer.
Chain 1 ended on ``u_router.bank_cosine[34]``, a data register that no reset clears, so
scan_out[1] showed its unknown start in functional mode::

  ERROR: tests/reset_x/reset_x_tb.sv:89: 80.000 ns (reset end) unknown control output:
    photon0_ready 0 photon1_ready 0 axis_tvalid 0 axis_tlast 0 ring_out_valid 0 scan_out 11111111x1
  RESULT checks 6079 unknown 6079

The stitching now drives each scan output through an AND2 with scan_en, so scan_out is 0 in
functional mode, as the RTL's tie cells held it.

==========================  ======================  ======================
Scan output driver          unknown samples         reset check
==========================  ======================  ======================
BUFx2 from the chain end    6,079 of 6,079          fail
AND2 with scan_en           0 of 6,079              pass
==========================  ======================  ======================

Before the testbench passed on the RTL, its idle and workload runs stopped after 40 errors and
printed no window, and the power check stopped before dumping.

Seen to fail
------------

=======================  ======================================================  ===============
Check                    Bad input                                               Outcome
=======================  ======================================================  ===============
scan shift               copy of the placed netlist in which the SI pin of       fail, chain 4:
                         ``u_config.frames_lost[1]`` takes the net of the        123 of 258 bits
                         flop before it in the chain, so that flop is skipped    wrong
scan shift               trial stitching of the synthesized netlist with one     fail, chain 1:
                         flop skipped the same way                               126 of 258 bits
                                                                                 wrong
reset from unknown       copy of ``ring_node`` without the reset of              fail,
                         ring_out_valid (its line deleted)                       ring_out_valid
                                                                                 unknown, 56
                                                                                 samples
reset from unknown       first trial layout (above)                              fail
SLVT share               synthesized netlist with ``-limit 3``                   fail, 4.65%
SLVT share               a path that does not exist                              fail
idle against full load   the same dump read as both windows                      fail, 100%
idle against full load   dump read under a scope that is not the design's        fail, no pin
                                                                                 annotated
idle against full load   a testbench run without ``BENCH PASS``                  fail, no window
idle against full load   a dump of the netlist's nets alone, without the cells   fail, 0.1% of
                                                                                 the pins
=======================  ======================================================  ===============

Tests added in release 1.3
--------------------------

The power check now runs at both grades, each grade's bench at its own clk_core period and with
its own constraints, through the same script as above. Three bench tests were added and each was
seen to fail on a bad input:

==================  ========================================================  =====================
Target              Bad input                                                 Result
==================  ========================================================  =====================
latency-figure      a limit of 8 cycles                                       fail, 9 cycles above 8
latency-figure      a run log with its FIGURE line removed                    fail, no figure
latency-figure      a run log whose last line is not ``BENCH PASS``           fail, run did not pass
latency-figure      a log with no write judged                                fail
bank-saturation     seven hand mutants of the bank's drop decision            fail on each
region-edges        the upper cross part kept in eight bits                   fail, 7,472 pixels
credit-margin       a bound of 4 cycles, at 0.8888, 0.8 and 0.752 ns          fail at each period
==================  ========================================================  =====================

``make endpoint-classes`` is a report, not a check. It stops on a layout without its DEF or SPEF.

Unchecked
---------

Capture is not simulated, only shift. The reset check applies the three resets together, and
each reset alone is left to the testbench's reset runs. The power figure is taken at the
typical corner only. The macros' power (56 mW in the workload window, from the views of the
fakeram models) is left out, because the target covers standard cells alone.
