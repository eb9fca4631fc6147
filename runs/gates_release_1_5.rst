Local and port gates, second step of release 1.5
================================================

The RTL of 8f0884a puts 76 local and port gates under the input and banks gates (specification,
section Local and port gates). This record gives the checks run on that RTL and the first routed
trials of both layouts. It is not the record of a release: the layouts were still being tuned,
and the release run of release 1.5 (run record Sign-off of release 1.5) supersedes its figures.

RTL and synthesis
-----------------

The locked bench passed all twelve runs, and the sign-off command passed lock, design and bench
(3, 14 and 17 items) under signoff/pacc_slice.toml. With the gate checkers bound, every run prints::

   clock gate census: input 1 regional 12 local banks 1 regional 64 local drain 1 regional 0 local
   classifier 1 regional 0 local, 0 in no region

Synthesis gave 36,999 cells (release 1.4: 37,695) with 10,314 registers, and its check now wants
the four regional gates and the 76 others once each. The hold multiplexers of the gated registers
are gone, which accounts for the 696 fewer cells.

The sign-off command's coverage and mutants checks passed on this RTL: 99.6% of lines and 98.1% of
branches, 27 of 30 and 18 of 20 mutants caught. The draw is new, since the RTL changed, and its
survivors are 15, 16 and 28 of the whole-design draw and 98 and 101 of the control draw; no test
kills them yet.

Gate checks
-----------

===========================  =====================================================================
Run                          Outcome
===========================  =====================================================================
make census-cases            6 of 6 as expected: a cloned banks gate, a gate in u_sequencer and a
                             behind1 gate with its test enable tied low or high fail; the RTL as
                             it stands passes; a read enable without its 7-bit compare fails the
                             SRAM port checker (``one edge reads and writes word 23``)
make gate-mutants            P1, result_valid behind the result gate: 12 of 12 runs fail (the
                             drain never ends). P2, the second write-behind copy on the write
                             enable: 11 of 12 fail, all but saturation
make gate-activity           pass, bound 0.02 (below)
make gate-activity-cases     a result gate tied open fails on its excess (open share 1.0000
                             against a valid share of 0.2375); a first write-behind gate enabled by
                             result_valid fails at the first clear write it misses
make lef-compare             the base trial's abstract equals release 1.4's, the supply pins by
                             layer (1,543 rows)
make strap-check             both trial layouts pass, 6 of 6 and 10 of 10 edge macros with a VDD
                             and a VSS strap; both release 1.4 floorplans fail
===========================  =====================================================================

Without the port checker the patch that drops the compare passes all twelve runs, since the SRAM
model sees a read of the word being written only while both clock pins share a net.

The activity run's figures. The open share of every gate equals its valid share in the workload
window, and in the whole conflicts run only the first write-behind gate exceeds it, by 0.007, at
the reset edges where the clear sweep writes while its valid is held low.

=========================  ============  ======================  ================
Run                        clk_core      open and valid share    largest excess
=========================  ============  ======================  ================
workload window            2,000         0.219 to 0.265          0.0000
idle window                4,501         0                       0.0000
conflicts, whole run       15,842        0.010 (skid entries)    0.007
=========================  ============  ======================  ================

In the four drain windows of the workload run (4,212 cycles), the drain, divider, rotator and
classifier stages load in 97.25% of the cycles, frame_drain's low half in 48.6% and each result
FIFO word in 2.4% (48.6% for the twenty words together).

Trial layouts
-------------

The tree script builds the local trees first, each gate driving one SLVT buffer, and then the
input and banks trees with larger clusters, so that the tree builder balances every gated branch
against the ungated registers. The input and banks gates take the trunk end without a tap
buffer, each port gate has a driver beside its SRAM pin, and a bank's loop and write-behind gates
are padded towards the latest of them. On the base, the tree builder's estimate put those four
gates within 5.4 ps of one another in seven banks and 17.7 ps apart in bank 0; on the square,
within 4 ps in six banks and 16 and 8 ps apart in banks 0 and 1. The bound is 10 ps, so this
stays open.

The router's timing of the trials built at c1ee019, at SS and FF:

=====================  =================  ==================  =============
Layout                 setup, func, SS    hold, FF            setup, shift
=====================  =================  ==================  =============
base at 800 ps         +24.9              +12.8               +445.2
base at 888.8 ps       +111.0             +12.8               --
square at 888.8 ps     +22.1              +7.4                +409.5
=====================  =================  ==================  =============

The sign-off command's slack and clocks checks (``--only clocks,slack``, signoff/pacc_slice_1250
.toml) passed on an earlier trial of the base, built with the same tree settings before the loop
padding was last reworked: 36 of 36 and 22 of 22 items, setup +32.7 ps and hold +12.9 ps at
800 ps.

The project's power check on the c1ee019 trials, typical corner, extracted wires, workload and
idle windows:

=======================  ========  ========  ========  ========  ========  =========
Layout and grade         regs      logic     clock     cells     idle      macros
=======================  ========  ========  ========  ========  ========  =========
base, 1.125 GHz          2.963     1.757     1.838     6.559     11.73%    19.026
base, 1.25 GHz           3.270     1.950     2.028     7.247     11.23%    20.994
square, 1.125 GHz        2.960     1.803     1.865     6.628     11.44%    18.992
=======================  ========  ========  ========  ========  ========  =========

Powers are in mW, cells including leakage; the targets at full load are 7.01, 7.77 and 7.00 mW, and
release 1.4 read 11.695, 12.953 and 11.670 mW. The macros' figure comes from their typical Liberty
views, which charge every clock edge, so it fell with the port gates, and it is an estimate.

The reworked trunk report (c88c964), read on the trial layouts with their extracted wires, traced
all 76 gates to their own regional gate on both and counted 98.8% of the clk_core flops behind a
gate. Insertion in ps, minimum, mean and maximum, the base at the 1.25 GHz grade:

==========================  =====================  =====================
Sinks                       base, SS and FF        square, SS and FF
==========================  =====================  =====================
behind input local gates    314.4/317.6/321.0,     299.4/307.1/318.9,
                            183.4/186.9/189.6      175.3/181.1/189.8
behind banks local gates    279.5/297.8/329.5,     279.5/303.4/327.5,
                            168.9/181.6/200.0      166.7/182.9/203.1
behind banks port gates     282.1/289.5/300.6,     284.1/294.1/298.7,
                            169.3/173.0/178.3      169.3/173.3/178.4
clk_core skew               50.6 and 31.1          56.7 and 37.8
==========================  =====================  =====================

Every enable meets setup and hold; the tightest is a bank read port gate's, 67.3 ps of setup at
SS at 800 ps. The report fails on one rule alone, the loop offset: bank 0 of the base is 18.0 ps at
SS and 10.9 ps at FF, and banks 0 and 3 of the square 15.6 and 15.8 ps at SS, where the other banks
lie between 1.4 and 6.8 ps. In each of them one gate took two pads in the tree script's padding,
which the placement estimate judged right and the extracted wires did not. A trial with a single
round of pads (one pad at most for each gate, not committed) did worse: after routing, four banks
of the base lay 19.3 to 21.7 ps apart at SS and seven of the square 12.7 to 24.8 ps, so the
padding needs the extracted wires, or a tree built with the loop gates as one branch. The fault target moves
four gates onto the ungated tap, the other region's gate, another local gate and clk_ring, and the
report names each of them.

Not run
-------

The full sign-off, equivalence of the placed and routed netlists,
scan shift, the four-state reset check and the gate-level runs from random starts were not run on
the trial layouts. The base still mends hold to its 9 ps floor, and the metal-change stage was not
run.
