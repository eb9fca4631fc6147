Synthesis of the whole top
==========================

The whole top was synthesized flat at REGIONS = 8 against the functional constraints at the SS
corner, with the RVT, LVT and SLVT cells. Registers keep their RTL names and polarity, and the
four clock gates are kept as written. The result is the netlist that the layout flow starts from.

================================================  ============
Figure                                            Value
================================================  ============
Standard cells                                    32,017
Registers                                         8,952
SRAM macros                                       10
Standard-cell area                                4,925 um\ :sup:`2`
SLVT cells                                        1,430 (4.5%)
Clock gates                                       4 (ICGx2)
clk_core slack, synthesis estimate with wires     -5 to -47 ps
clk_core slack, ideal clocks, no wires            +70 ps
================================================  ============

The estimate of wire and tree delay moved between -5 and -47 ps over runs that differed only in
the value of REGIONS or in the tie cells, so it is read as about 3% short of the period. The
paths that set it are all in clk_core:

- the 28-bit sums of the rotator's partial products (``u_rotator.a_s_low`` to ``u_rotator.a_s``),
- the divider's sign bits, which fan out to 38 to 46 partial-product inputs of the rotator
  (``u_divider.out_g[11]`` to ``u_rotator.b_g_high``),
- the sums of the classifier's square partial products (``low_low_g`` to ``square_g``),
- the bank engines' forwarding select and 24-bit add (``select_behind1`` to ``result_word``).

No change was made for them. Repair during placement is expected to recover a miss of this size,
and the layout run will tell.

At REGIONS = 12
---------------

After the size study the default became REGIONS = 12, and the rotator's sums were split so that
no stage holds more than a 24-bit add. The same synthesis of the current RTL gives:

================================================  ============
Figure                                            Value
================================================  ============
Standard cells                                    36,555
Registers                                         9,904
Standard-cell area                                5,596 um\ :sup:`2`
SLVT cells                                        1,938 (5.3%)
clk_core slack, synthesis estimate with wires     -11 ps
================================================  ============

The rotator no longer sets the estimate. The latest paths now run from the result FIFO's write
pointer to the drain's credit counter and through the classifier's square partial products.

Equivalence
-----------

The netlist was proved equal to the RTL, with scan_en held at 0 and the three clocks free, in
17 s. As a check of the check, one XOR cell of the netlist was changed to an XNOR, and the copy
was found different at ``axis_tdata[32]`` after 7 min 50 s.

The sign-off comparison of the netlist with the RTL, register by register, passed all seven
items in 346 s. It proved 27,945 of 28,189 compare points and took the other 244, all in the
classifier's square partial products (``u_classifier.g_region[0].high_low_g``), from 20,000
random cycles.

Unchecked
---------

Synthesis times setup at SS only. Hold, the fast corner and the shift mode are first timed on
the layout. The clock-domain crossings were checked on this netlist in a floorplan without
placement, and the sign-off configuration's twelve crossing items passed there. The structure
check fails on this netlist only because the scan inputs are unread and the scan outputs
constant until the chains are stitched.
