SRAM clocks ahead of their leaves
=================================

Once placement buffered every port and kept the M5 tracks clear of the macro pins, the whole
chain from the synthesized netlist to the GDS ran in one ``make gds`` of about 3.5 minutes
(``sram_lead_0``). Its trunk report passed at both corners, and the two ends of the banks region
at SS were both SRAM clock pins::

    banks        earliest u_bank5.u_ram.u_macro/wclk, latest u_bank1.u_ram.u_macro/wclk

The SRAM drivers are sized and fed by the placement estimate, which put each one within 12 ps
of its leaf. After routing, the SRAM pins spread about 20 ps either side of the registers. The
SRAM inputs need 50 ps of hold at every corner, and their setup had 150 ps to spare at SS, so
the run ``sram_lead_10`` aimed each driver 10 ps ahead of its leaf from the same placed
database.

==================================  ============  =============
Figure                              sram_lead_0   sram_lead_10
==================================  ============  =============
Hold buffers (tree and global)      2,033         1,707
Cell area (um\ :sup:`2`)            9,846         9,812
clk_core insertion at SS (ps)       300.0-335.5   294.4-335.7
clk_core skew at SS (ps)            35.6          41.3
clk_core skew at FF (ps)            24.4          30.0
Setup, func SS (ps)                 +38.9         +35.0
Hold, func FF (ps)                  +5.7          +4.7
Detailed-route violations           0             0
==================================  ============  =============

The lead saved 326 hold buffers. It did not take the SRAMs off the late end: ``u_bank0``'s
``rclk`` was still the latest sink at 335.7 ps, and ``u_bank7``'s ``wclk`` became the earliest
at 294.4 ps. The spread is the error of the placement estimate on the SRAM drivers' nets, which
the lead does not change. Both runs keep the skew and insertion limits with room, so the lead
was kept for its buffers. A driver sized on the global routes would remove most of that error,
and was not tried.
