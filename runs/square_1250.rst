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
