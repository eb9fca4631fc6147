SRAM clocks ahead of their leaves
=================================

Once placement buffered every port and kept the M5 tracks clear of the macro pins, the whole
chain from the synthesized netlist to the GDS ran in one ``make gds`` of about 3.5 minutes
(``sram_lead_0``). Its trunk report passed at both corners, and the two ends of the banks region
at SS were both SRAM clock pins::

    banks        earliest u_bank5.u_ram.u_macro/wclk, latest u_bank1.u_ram.u_macro/wclk

The SRAM drivers were sized and fed by the placement estimate, which put each one within 12 ps
of its leaf. After routing, the SRAM pins spread about 20 ps either side of the registers. The
SRAM inputs need 50 ps of hold at every corner, and their setup had 150 ps to spare at SS, so
the run ``sram_lead_10`` aimed each driver 10 ps ahead of its leaf from the same placed
database.

==================================  ============  =============  ==============
Figure                              sram_lead_0   sram_lead_10   sram_grt_size
==================================  ============  =============  ==============
Hold buffers (tree and global)      2,033         1,707          1,758
Cell area (um\ :sup:`2`)            9,846         9,812          9,816
clk_core insertion at SS (ps)       300.0-335.5   294.4-335.7    298.9-333.6
clk_core skew at SS (ps)            35.6          41.3           34.7
Skew in the banks region, SS (ps)   35.6          41.3           27.9
clk_core skew at FF (ps)            24.4          30.0           27.2
Setup, func SS (ps)                 +38.9         +35.0          +34.8
Hold, func FF (ps)                  +5.7          +4.7           +5.5
Detailed-route violations           0             0              0
==================================  ============  =============  ==============

The lead saved 326 hold buffers. It did not take the SRAMs off the late end: ``u_bank0``'s
``rclk`` was still the latest sink at 335.7 ps, and ``u_bank7``'s ``wclk`` became the earliest
at 294.4 ps. The spread is the error of the placement estimate on the SRAM drivers' nets, which
the lead does not change.

In ``sram_grt_size`` each SRAM driver was sized once more after global routing, on the
estimate from the global routes, aiming 10 ps ahead of the mean of its region's registers. Its
choices ended within 9 ps of that aim, and after detailed routing the banks region's latest sink
was a register again::

    banks        earliest u_bank4.u_ram.u_macro/wclk, latest u_bank0.result_word\[58\]$_DFF_P_/CLK

The skew in the banks region fell from 41.3 to 27.9 ps, and the latest clk_core sink at SS is
now an ungated register at 333.6 ps, whose tap took eight pads and ended 6 ps past its aim. Both
the lead and the second sizing were kept.
