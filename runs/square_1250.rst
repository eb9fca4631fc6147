The square at the 1.25 GHz grade
================================

Release 1.7 signs off the square derivative at 800 ps as well as at 888.8 ps, from one square
layout built against 800 ps. This record holds the timing of the release 1.6 square at 800 ps
before any layout change, and each attempt at the 800 ps layout with its cause and fix.

Release 1.6 square timed at 800 ps
----------------------------------

Run: ``make LAYOUT=pacc_slice_square endpoint-classes THREADS=3`` on the release run's routed
database of release 1.6 (commit e307491, final DEF and SPEF), with
``CLASS_SDC=constraints/pacc_slice.func_1250.sdc``, timing only at SS, once for the failing
endpoints (``CLASS_SLACK_MAX=0``) and once for those under +50 ps. The base of the same release
run was timed the same way. The slacks are the router's timer on the router's SPEF, so they differ
by a few ps from the sign-off command's (the issue figure of 47.7 ps short for bank 0's loop is the
sign-off timing at 888.8 ps moved by the period and uncertainty; this run reads 53.2 ps).

The square has 196 failing endpoints at 800 ps; the base has none.

=====================================  ======  ========  =======  ========
class (start unit -> end unit)         square  square    base     base
                                       < 0     worst ps  < +50    worst ps
=====================================  ======  ========  =======  ========
u_bank* -> u_bank* (reg)               57      -53.2     26       +26.0
u_divider -> u_rotator (reg)           48      -51.8     11       +31.6
top -> u_input* (reg)                  31      -46.0     25       +30.4
u_config -> u_rotator (reg)            9       -32.8     6        +36.7
u_config -> u_classifier (reg)         12      -31.5     7        +26.8
u_divider -> u_divider (reg)           19      -24.8     0        above +50
u_rotator -> u_classifier (reg)        19      -19.7     53       +31.4
u_classifier -> u_classifier (reg)     1       -2.4      5        +31.0
=====================================  ======  ========  =======  ========

Under +50 ps the square has 689 endpoints (the base 133): besides the classes above, the bank
engines' read gate (+30.1), the router to the sequencer (+32.2) and the tables' address inputs
(+43.2).

The reports, written by ``make endpoint-classes``, are in runs/square_1250/. Worst paths of the
square's classes:

- bank loop: u_bank0.select_behind2 -> u_bank0.result_word[34];
- drain: u_divider.out_g[3] -> u_rotator.a_g_low[14]; u_divider.work_g[8][11] ->
  u_divider.work_g[9][12];
- input ports: photon1_valid -> u_input1.capture_microtime[5];
- configuration to the drain: u_config.irf_b[3] -> u_rotator.b_s_high[16];
  u_config.region_radius[53] -> u_classifier.match[2];
- classifier: u_rotator.out_s[1] -> u_classifier.g_region[2].distance_s[11].

Reading. The classes are those of the base at 800 ps with 50 to 85 ps less slack, and the drain's
(divider, rotator, classifier) are the most numerous. The square was synthesized, placed and
sized against 888.8 ps, so its repair stopped at 888.8 ps; the base was synthesized and sized
against 800 ps. No failing class is the square's own: the router's reach to the banks in the corners and the
banks to the drain hold more than +50 ps, and the tables' address inputs between the lanes hold
+43.2 ps. The first attempt is
therefore the square built against 800 ps with everything else unchanged, before any placement
change.

Attempt 1: the square synthesized, placed and sized against 800 ps
------------------------------------------------------------------

Cause. Every failing class is one of the base's, and the base meets 800 ps with the same RTL, so
the square's shortfall came from being synthesized and sized against 888.8 ps, not from its
placement.

Fix. A layout of its own, pacc_slice_square_1250 (flow/pacc_slice_square_1250, build folder
build/square_1250), takes the functional mode of the 1.25 GHz grade for synthesis and the
layout's timing (the base's layout constraints), and keeps the square's outline, pins, supply
grid, macro plan, trunk and hold floor of 3 ps unchanged. No shared script or setting changed.
The synthesized netlist is byte-identical to the base's of release 1.6, as the plan expected.

Run: ``make LAYOUT=pacc_slice_square_1250 THREADS=4 gds`` (6 min 46 s at commit a27cd50), then
``signoff run`` under both square configurations with ``-D build=build/square_1250 -j 4``, the
layout's project checks and ``make hold-classes``.

=========================================  ===========================  =====================
figure                                     release 1.6 square           attempt 1
                                           (built at 888.8 ps)          (built at 800 ps)
=========================================  ===========================  =====================
router's setup at SS, 800 ps: placed,      not run at 800 ps            +38.3, +16.6, +14.8 ps
after the tree, routed
sign-off setup at SS, 800 ps               about -53 ps (router)        +28.5 ps
sign-off setup at SS, 888.8 ps             +38.4 ps                     +114.6 ps
sign-off hold at SS, TT, FF                +29.0, +17.7, +9.6 ps        +23.2, +12.5, +5.4 ps
hold buffers                               1,412                        1,474
clk_core skew at SS and FF                 21.5, 16.9 ps                21.4, 16.4 ps
latest clk_core sink at SS                 297.9 ps                     301.1 ps
loop and write-behind gates, SS and FF     9.3, 7.4 ps                  7.8, 7.6 ps
full-load power, 1.125 and 1.25 GHz        6.470 mW, not run            6.479, 7.158 mW
idle power share, 1.125 and 1.25 GHz       11.09%, not run              11.26%, 10.74%
SLVT share                                 4.41%                        5.47%
=========================================  ===========================  =====================

Under +50 ps at 800 ps the routed square now has 99 endpoints (release 1.6 square: 689), the
worst +22.0 ps in the classifier; the bank loop class has risen from -53.2 to +29.5 ps
(runs/square_1250/attempt1_square_800_under50.rpt).

Both sign-off runs passed every check but one, the record, because runs/signoff.csv has no row
yet for pacc_slice_square_1250 and holds release 1.6's setup figure for pacc_slice_square (+38.4
ps against +114.6 ps now). The release run writes both rows with ``--record``. The layout's
project checks (floorplan check, trunk report, power at both grades, SLVT, views, abstract against
release 1.5's with its cases, strap check, scan chain list and check, equivalence of the
synthesized, placed and routed netlists, census on the netlists, trunk report on a faulty copy)
all passed.

The worst hold at every corner is the scan input port scan_in[9] to the first flop of its chain
(u_ring.staged_region_radius[270]), as in release 1.6 (scan_in[8] to u_axis.axis_tdata[17]). No
logic lies on that path, so the sizing for 800 ps does not spend it. It falls with the chain's
first flop, which the group-ordered chains chose again on the new placement, and is mended to the
hold floor of 3 ps like every other path.

The first attempt closes 800 ps, so no second one was made. The square built against 800 ps
replaces the one built against 888.8 ps in ``make signoff``.
