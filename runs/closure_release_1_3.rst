Closing the 1.25 GHz grade
==========================

Release 1.3 closes the slice at a clk_core period of 800 ps (setup uncertainty 24 ps) with the
function, ports and outline of release 1.2, and signs one layout off at 800 ps and at 888.8 ps.
At 800 ps the setup budget falls by 86.1 ps on every clk_core path.

The release 1.2 layout at 800 ps
--------------------------------

The routed layout of release 1.2 (b976d98, from its empty-build release run) was timed with the
constraints of the 1.25 GHz grade and nothing else changed. The sign-off command, run with
``--only timing`` on that layout under ``signoff/pacc_slice_1250.toml``, gave::

    fail setup/func/SS: -0.051467 ns (at least 0), u_classifier.g_region[11].distance_g[10]$_DFF_P_/QN
      to u_classifier.g_region[11].high_low_g[10]$_DFF_P_/D; 148 of 21012 endpoints miss, by 2.263 ns in all

``make endpoint-classes`` on the same layout (OpenSTA with the routed SPEF at SS) sorts the
failing endpoints by the unit of the start point, the unit of the end point and the kind of end
point. It finds 191 endpoints under 0 ps against the sign-off command's 148. Its slacks run a few
ps below the command's, as those of the read-back of the views do (run record Sign-off of release
1.3), so more endpoints fall just under zero.

===================================  =====  =========  ====================================================
class                                count  worst, ps  cause
===================================  =====  =========  ====================================================
classifier to classifier             53     -58.9      cross product of the square (distance to high_low)
bank engine to bank engine           46     -51.4      accumulate loop: the drop decision feeds the adders
configuration to rotator             16     -49.7      16 x 6 product of the rotator's first stage
configuration to classifier          18     -46.3      26-bit compare of the radius with the two squares
rotator to classifier                27     -45.6      13-bit subtraction of the region centre
divider to rotator                   15     -44.8      16 x 6 product of the rotator's first stage
rotator to rotator                   2      -28.0      sum of the rounded halves
reset synchronizer to drain          2      -15.0      reset fan-out to the drain's credit count
photon inputs to the capture         11     -10.4      port budget of 376 ps into enabled capture registers
divider to divider                   1      -4.0       one restoring step
===================================  =====  =========  ====================================================

Causes
~~~~~~

The classifier and the rotator were synthesized against 888.8 ps, where their adders and products
had time to spare, so synthesis built them as chains of full adders. At 800 ps each of these
paths lacks 45 to 60 ps.

In the classifier, the squares of the two six-bit halves of a distance reach their registers
with 47 to 60 ps to spare, while the cross product of the halves (a general 6 x 6 product) misses
by 58.9 ps. The worst path runs from a distance register with 13 loads through seven full adders::

    13    8.8  145.0  148.0  454.4 ^ u_classifier.g_region[11].distance_g[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    1.8   88.5   99.6  621.1 v _63360_/SN (FAx1_ASAP7_75t_R)
     ...
     1    0.7   43.9   59.3 1083.0 v _63395_/SN (FAx1_ASAP7_75t_L)
                            -58.9   slack (VIOLATED)

In the bank engines the worst path starts at bit 0 of the stored count. Synthesis had folded the
saturation drop into the adders' operands, so the 24-bit sine and cosine adds wait for the
4-way select of the count, the drop decision and its fan-out of 33 before they start::

     4    2.3   49.5  103.3  407.5 v u_bank4.stored_word[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    33   23.1   85.0   41.2  531.2 ^ _53644_/Y (INVx3_ASAP7_75t_SL)
    13   15.5   85.4   65.6  596.8 ^ _53935_/Y (OR2x2_ASAP7_75t_SL)
     ...
     1    0.6   15.0   61.4 1080.4 ^ _54004_/Y (XOR2x2_ASAP7_75t_R)
                            -51.4   slack (VIOLATED)

The compare of a region's radius with the sum of the squares was a chain of AO332 and OA332
cells, and the subtraction of the region centre a chain of 12 full adders. The photon inputs have
376 ps inside the slice at 800 ps, and the valid bit reaches the enables of the capture registers
through the port buffer.

Area room
---------

The outline is frozen. The floorplan check of the release 1.2 layout gives 53.6% (cells and taps
7,049 um2, macros 2,949 um2, core 18,658 um2), so 264 um2 remain below the check's top of 55%.
The room was shared out before the first layout run, RTL additions first, from synthesis of each
change against the release 1.2 constraints (888.8 ps) and then of both against 800 ps.

===============================================  ========  ============================================
item                                             um2       source
===============================================  ========  ============================================
room below 55% at release 1.2                    264       floorplan check of the 1.2 layout
classifier cross product in two parts            +62.7     synthesis, 144 registers more
bank drop decided a cycle ahead                  +17.5     synthesis, 8 registers fewer
both RTL changes together                        +69.2     synthesis (8,576.1 to 8,645.3 um2)
synthesis against 800 ps                         +2.5      synthesis (8,645.3 to 8,647.8 um2)
left for sizing, buffering and hold repair       192
used by layout against release 1.2               59        routed cells and taps, less synthesis growth
left at the release 1.3 layout                   133       floorplan check (54.3%)
===============================================  ========  ============================================

A register across the classifier after the subtractions (about 340 flops) was not needed, and
no stage was added anywhere.

Fixes
-----

The fixes follow the plan's order.

RTL, for the two classes that hold a loop or many endpoints:

- The bank engine decides the saturation drop one cycle ahead. Each source's count as it will
  stand at the accumulate (the loop's own next word, the word being written, the first
  write-behind copy and the SRAM read data) gives a drop flag, and the flag of the source that the
  address compares pick is registered with the selects. The loop is still the result register, a
  4-way select, the 24-bit adds and the register, now with the drop from a flop. A count of 4094
  still takes a single photon and drops a pair, and 4095 takes none.
- The classifier takes each region's cross product in two six-by-three parts, as shallow as the
  squares of the halves, and the square's sum adds three terms in place of two. The pipeline
  keeps its five stages, so the credit loop and the drain figure are unchanged.

Synthesis against 800 ps comes next. The synthesis script now maps against the functional
constraints of the 1.25 GHz grade, and its adders take wider carry networks where the clock is
short. Its estimate still missed 800 ps by 30 ps, now on the rotator's first stage
(``u_divider.out_g[8]`` to ``u_rotator.a_g_high[20]``), which layout repair then closed. No cell
was swapped to SLVT by hand: every path met after sizing, and the SLVT share is what synthesis and
repair chose.

Hold at FF is mended on the routed layout. A first trial at 800 ps met setup but left the scan
input of chain 0 into a result FIFO word at +2.3 ps in the flow and -1.0 ps at sign-off. The ECO
stage now repairs hold whenever the flow's worst hold is under a floor of 9 ps, and reroutes the
nets it touched::

    eco: before, setup 21.8 ps, hold 4.3 ps
    eco: 964 nets routed again
    eco: after, setup 21.8 ps, hold 12.8 ps

Tried and not kept
------------------

- Synthesis of the release 1.2 RTL against 800 ps, without RTL changes, at three settings.
  Medium effort (the script's default) estimated a miss of 25 ps and high effort 28 ps, both with
  the classifier's cross product as the latest path, and the speed goal 37 ps, with the rotator's
  first stage latest. Judged at synthesis, none went to layout.
- The first layout at 800 ps placed the pins by edge ranges, as release 1.2 did, before the pin
  file. It met setup (+27.7 ps at 800 ps and +113.8 ps at 888.8 ps by the sign-off command) and
  failed hold at FF by 1.0 ps on the path above, which led to the hold floor.

Result
------

The release run (runs/signoff_release_1_3.rst, commit d654aa4, empty build) gave SIGNOFF PASS
under both configurations on one GDS: setup +23.9 ps at 800 ps and +110.0 ps at 888.8 ps, hold
+12.7 ps at FF. The floorplan check gives 54.3%, the pins equal the pin file, and no stage was
added, so the latency (largest 9 cycles), the credit margin (3 cycles at 0.8888, 0.8 and
0.752 ns) and the drain (1,036 cycles) are unchanged.

Before and after
----------------

Release 1.2 is its empty-build release run at b976d98 (runs/signoff_release_1_2.rst), timed at
800 ps by the sign-off command with ``--only timing``. Its power at both grades and its leakage
come from the current power check run on a copy of that run's routed files. Release 1.3 is the
run above. Power is at TT, standard cells only, over the bench windows of the idle and workload
runs; the sign-off command's figure includes the macros.

==========================================  ===================  ===================
figure                                      release 1.2          release 1.3
==========================================  ===================  ===================
setup SS / TT / FF at 800 ps                -51.5 / +116.3 /     +23.9 / +132.6 /
                                            +179.8 ps            +189.0 ps
setup SS / TT / FF at 888.8 ps              +34.6 / +202.4 /     +110.0 / +218.8 /
                                            +265.9 ps            +275.1 ps
hold SS / TT / FF                           +23.1 / +11.8 /      +32.6 / +21.0 /
                                            +4.1 ps              +12.7 ps
endpoints failing at 800 ps, SS             148 of 21,012        0
synthesized cells, registers                37,118, 10,178       37,685, 10,314
standard cells placed                       42,963               43,965
standard-cell area (sign-off)               6,951.5 um2          7,083.2 um2
utilization (floorplan check)               53.6%                54.3%
SLVT share                                  4.21%                4.55%
leakage                                     0.037 mW             0.045 mW
idle and full load, 1.125 GHz               0.725 and 11.699 mW  0.765 and 11.695 mW
                                            (6.19%)              (6.54%)
idle and full load, 1.25 GHz                0.765 and 12.959 mW  0.809 and 12.953 mW
                                            (5.91%)              (6.25%)
power with macros, workload (sign-off)      67.24 mW             67.32 mW at 1.125 GHz,
                                                                 69.34 mW at 1.25 GHz
clk_core insertion at SS                    292.4 to 316.1 ps    291.0 to 323.2 ps
clk_core skew, SS and FF                    23.7 and 19.1 ps     32.2 and 27.1 ps
IR drop, VDD                                1.81%                1.81% (1.125 GHz),
                                                                 1.87% (1.25 GHz)
wire length                                 257,033 um           260,990 um
==========================================  ===================  ===================

Worst classes after the fixes
-----------------------------

The next speed step starts from the classes that now limit the grade. ``make endpoint-classes
CLASS_SLACK_MAX=60`` sorted the setup endpoints under +60 ps of the released layout at 800 ps
(the base built at the release 1.4 commit, whose DEF is byte-identical to the build of d654aa4),
timed at SS by the layout tool with the flow's own extraction::

    endpoints: 115 with setup slack under 60 ps
    class                              count     worst  worst path
    top -> u_input* (reg)                 33      15.8  photon1_valid -> u_input1.capture_microtime[2]
    u_config -> u_classifier (reg)         6      23.9  u_config.region_radius[52] -> u_classifier.match[2]
    u_bank* -> u_bank* (reg)              33      27.6  u_bank5.select_behind1 -> u_bank5.result_word[35]
    u_divider -> u_rotator (reg)          31      29.5  u_divider.out_g[2] -> u_rotator.a_g_low[21]
    u_classifier -> u_classifier (reg)     5      39.5  u_classifier.g_region[3].square_s[2] -> u_classifier.match[3]

The five worst classes are the photon input ports into the lanes' capture registers, the region
settings into the classifier's match registers, the bank accumulate loop, the divider into the
rotator's first products and the classifier's square into its match. The first class also holds
the sign-off command's worst setup path at 800 ps (photon1_valid to
u_input1.capture_microtime[2], +23.9 ps in its SS report of the release run). The layout
tool's timing reads the same path 8.1 ps lower. That difference was not traced. Three
further classes lie under +60 ps (config to rotator +57.0, rotator to classifier +57.9, drain to
divider +58.8 ps).

Cost at 1.125 GHz
-----------------

At 1.125 GHz the faster layout costs 567 more synthesized cells (1.5%), 131.7 um2 more
standard-cell area (1.9%) and 0.7 points of utilization. Leakage rose by a fifth (0.037 to
0.045 mW at TT) with 192 more SLVT cells, and idle power by 40 uW, from 6.19% to 6.54% of full
load, which itself did not move. The clk_core skew grew by 8.5 ps at SS, within the 80 ps limit.
In return setup at 888.8 ps has +110.0 ps in place of +34.6 ps and hold at FF +12.7 ps in place
of +4.1 ps.

Not checked
-----------

The layout was not timed at 752 ps. The simulator takes no setup time at the synchronizers, so
the credit margin at 1.33 GHz rests on the derivation in the specification. The saturation paths
through the write-behind copies and the read data, and labels near circles far from their
centres, are exercised by unit runs only (runs/mutants.rst, section Release 1.3), since the
locked testbench reaches neither.
