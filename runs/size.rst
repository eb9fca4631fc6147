Synthesized size
================

Standard cells of the synthesized netlist for each value of REGIONS, counted before scan
insertion, hold buffers, the clock tree and tap cells. The ten SRAM macros are not counted. Every
run synthesizes the whole top at the SS corner against the functional constraints, with clk_core
at 888.8 ps, and is repeated by ``make size``.

=======  ==============  =========  ======================  ==========
REGIONS  Standard cells  Registers  Cell area (um\ :sup:`2`)  SLVT cells
=======  ==============  =========  ======================  ==========
4        27,979          7,972      4,299                   1,026
5        28,837          8,217      4,446                   1,247
6        29,843          8,462      4,600                   1,115
7        30,951          8,707      4,764                   1,254
8        32,121          8,952      4,930                   1,230
9        33,005          9,197      5,071                   1,178
10       34,064          9,442      5,226                   1,207
11       35,041          9,687      5,383                   1,462
12       37,037          9,932      5,611                   2,142
=======  ==============  =========  ======================  ==========

The record of this study is in ``regions_study.rst``.
