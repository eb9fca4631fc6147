Synthesized size
================

Standard cells of the synthesized netlist for each value of REGIONS, counted before scan
insertion, hold buffers, the clock tree and tap cells. The ten SRAM macros are not counted. Every
run synthesizes the whole top at the SS corner against the functional constraints, with clk_core
at 888.8 ps, and is repeated by ``make size``.

=======  ==============  =========  ========================  ==========
REGIONS  Standard cells  Registers  Cell area (um\ :sup:`2`)  SLVT cells
=======  ==============  =========  ========================  ==========
4        27,535          7,944      4,271                     965
5        28,606          8,189      4,425                     985
6        29,973          8,434      4,604                     1,070
7        30,966          8,679      4,757                     1,102
8        31,810          8,924      4,899                     1,017
9        32,841          9,169      5,059                     1,157
10       33,913          9,414      5,217                     1,516
11       35,320          9,659      5,404                     1,372
12       36,555          9,904      5,596                     1,938
=======  ==============  =========  ========================  ==========

The record of this study is in ``regions_study.rst``.
