Synthesized size
================

Standard cells of the synthesized netlist for each value of REGIONS, counted before scan
insertion, hold buffers, the clock tree and tap cells. The ten SRAM macros are not counted. Every
run synthesizes the whole top at the SS corner against the functional constraints, with clk_core
at 888.8 ps, and is repeated by ``make size``.

=======  ==============  =========  ========================  ==========
REGIONS  Standard cells  Registers  Cell area (um\ :sup:`2`)  SLVT cells
=======  ==============  =========  ========================  ==========
4        27,617          7,944      4,275                     963
5        28,777          8,189      4,441                     991
6        30,060          8,434      4,614                     1,069
7        30,822          8,679      4,746                     1,050
8        31,809          8,924      4,901                     1,080
9        32,897          9,169      5,063                     1,304
10       34,170          9,414      5,234                     1,679
11       34,973          9,659      5,371                     1,197
12       35,860          9,904      5,589                     1,668
=======  ==============  =========  ========================  ==========

The record of this study is in ``regions_study.rst``.
