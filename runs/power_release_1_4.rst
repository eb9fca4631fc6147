Power of release 1.4 at full load
=================================

Release 1.5 is to cut the standard-cell power that the released slice spends at full load
where nothing changes. This record breaks down the power of the release 1.4 layouts in the
workload window of the project's power check: two photons a cycle, the typical corner, the
final layout's extracted parasitics, 2,000 clk_core cycles (10,439 to 12,217 ns at 888.8 ps,
11,896 to 13,496 ns at 800 ps). The three configurations are the 1.5:1 layout at 1.125 and
1.25 GHz and the square at 1.125 GHz.

``make power-breakdown`` ran at 0d62d7a on the release run's build of 5782f2c (its final DEF,
SPEF and netlist, and the netlist dumps that its power check made), once per layout::

    make power-breakdown THREADS=4 POWER_BREAKDOWN_BUILD=<release build> POWER_BREAKDOWN_DIR=build/power_release_1_4/pacc_slice
    make power-breakdown THREADS=4 LAYOUT=pacc_slice_square POWER_BREAKDOWN_BUILD=<release build>/square POWER_BREAKDOWN_DIR=build/power_release_1_4/pacc_slice_square

The target reads every instance's power with the activity of the netlist dump, then reads it
again with every flip-flop's clock pin held still, so the difference is the power of the clock
pins. Each clock cell's power is shared out to the end pins below it by their pin capacitance,
counting only pins that are clocked in the window. The RTL is then simulated over the same
window (the target fails if the RTL run's window or its clk_core edges differ from the
netlist's), and each candidate local gate's enable is read from the RTL dump, where every
signal keeps its name. The register table (``tests/power/register_groups.tsv``) was written
from the RTL: for each register its clock, reset, kind, the valid that qualifies it, its load
enable and whether the gating rule admits it. Every flop of the netlist falls in exactly one row.
The local gate table (``tests/power/local_gates.tsv``) gives each candidate gate's registers and
enable.

Power by group
--------------

================================  =========  =========  ==========
Group (mW)                        1.5:1,     1.5:1,     square,
                                  1.125 GHz  1.25 GHz   1.125 GHz
================================  =========  =========  ==========
registers                         6.542      7.246      6.557
of which flop clock pins          5.397      5.996      5.386
clock network                     2.992      3.311      2.931
logic                             2.160      2.397      2.182
leakage (inside the groups)       0.042      0.042      0.034
standard cells                    11.695     12.953     11.670
macros, from their Liberty        55.911     61.972     55.882
================================  =========  =========  ==========

The standard-cell figures equal those of the release run's power check. The macros' figure is
an estimate, since their Liberty is typical-only and charges every clock edge whatever the
enables. Only the input and banks regions are clocked in the window (2,000 of 2,000 edges each in
the RTL dump), while the drain and classifier gates pass no edge, so 3,798 flops take clock edges:
558 in the input region and 3,240 in the banks. Their clock pins take 5.397 of the 6.542 mW of
the registers, about 1.4 uW a flop at 1.125 GHz. Of the clock network, 2.677 mW goes to flop
clock pins and 0.315 mW to macro clock pins.

By unit, at 1.125 GHz on the 1.5:1 layout (each unit's own registers and logic; the clock tree
stands as its own row and its share by unit is given beside it):

=====================  =====  =========  =====  ======  ==========  ========  =========
Unit                   Flops  Registers  Logic  Own     Tree share  1.25 GHz  Square
                              (mW)       (mW)   (mW)    (mW)        own (mW)  own (mW)
=====================  =====  =========  =====  ======  ==========  ========  =========
u_bank0 to u_bank7     3,240  5.253      1.182  6.435   2.194       7.149     6.521
clock tree                    2.985             2.985               3.303     2.923
u_router               297    0.450      0.376  0.825   0.255       0.917     0.876
u_input0, u_input1     240    0.457      0.139  0.596   0.268       0.662     0.562
hold buffers                             0.228  0.228               0.254     0.182
port logic                               0.123  0.123               0.136     0.050
u_bridge               152    0.113      0.001  0.114   0.079       0.126     0.113
u_ring                 765    0.093             0.093   0.044       0.093     0.093
u_axis                 68     0.066             0.067   0.048       0.067     0.067
u_config               677    0.046      0.002  0.048   0.041       0.053     0.047
u_drain                144               0.046  0.046   0.001       0.051     0.099
the rest                                        0.134               0.142     0.137
total                                           11.695              12.953    11.670
=====================  =====  =========  =====  ======  ==========  ========  =========

Logic cells with generated names are shared equally over the units that their outputs reach.

Register groups
---------------

``register_groups.tsv`` beside each summary lists every register group with its flops, its
reset, the share of window cycles in which its value changes, the share in which its load enable
is high (for the units of the open regions), its power and the part of it in the clock pins. The
largest, at 1.125 GHz on the 1.5:1 layout:

============  ============  =====  =====  ======  ======  =====  =========
Unit          Register      Flops  Reset  Value   Load    Power  Clock pin
                                          change  enable  (uW)   (uW)
============  ============  =====  =====  ======  ======  =====  =========
u_router      bank_sine     104    no     0.9995  0.2382  153.4  141.8
u_router      bank_cosine   104    no     0.9995  0.2382  153.1  141.9
u_bank5       behind1_word  63     no     0.4655  0.2640  110.7  94.7
u_bank4       behind1_word  63     no     0.4315  0.2415  108.3  94.2
u_bank5       behind2_word  63     no     0.4655  0.2640  108.1  94.7
u_bank1       result_word   64     no     0.4905  0.2330  107.9  90.8
u_bank0       behind1_word  63     no     0.4175  0.2375  107.9  93.7
u_bank0       result_word   64     no     0.5030  0.2375  107.2  90.9
============  ============  =====  =====  ======  ======  =====  =========

A register that loads at every edge changes value more often than its load enable is high, since
it also takes the data of idle cycles; a register held by a multiplexer changes less often.
The router's bank registers load every edge and change at almost every one, while each bank
takes an update in 0.238 of the cycles.

By module, the flops with a reset against those the gating rule admits (1.125 GHz, 1.5:1):

=================  ==============  ===========  ==================  ===========
Module             Reset flops     Power (mW)   Candidate flops     Power (mW)
=================  ==============  ===========  ==================  ===========
bank_engine        128             0.218        3,112               5.035
bank_router        9               0.022        288                 0.427
photon_input       28              0.039        176                 0.339
frame_drain        41              0.000        103                 0.000
phasor_divider     14              0.000        898                 0.001
phasor_rotator     4               0.000        382                 0.000
region_classifier  5               0.000        2,032               0.001
result_fifo        67              0.027        1,300               0.000
ring_node          765             0.093        0                   0
config_registers   677             0.046        0                   0
config_bridge      152             0.113        0                   0
=================  ==============  ===========  ==================  ===========

photon_input also has 36 flops without reset that the rule keeps off (the capture registers on the
ungated clock), and axis_output 64 on clk_fab. Every valid, flag, counter, sweep, state and
reset flop is kept off, as are the registers on clk_fab, clk_ring and the ungated clk_core.

Candidate local gates
---------------------

The gates follow the plan's rule: data registers with no reset whose value is ignored while
their valid is low, one enable per stage, at most about 128 flops a gate. In a bank engine the
first write-behind copy takes the write enable and the second the first copy's valid (one gate
for both would drive 134 flops). A gate's open share is the share of its region's edges at which
its enable is high. Its saving is its flops' clock-pin power and their share of the leaf clock
drivers, times the share of edges it holds closed, less the power of one clock gate (the banks
gate's own, 2.87, 3.18 and 3.39 uW). The share of the whole tree, trunk and regional gates
included, is kept beside it for reference, since a local gate does not stop the tree above it.

=============  ===============  =====  =====  ======  ==========  ==========  ==========
Module         Gate             Gates  Flops  Open    Saving      Saving      Saving
                                              share   1.125 GHz   1.25 GHz    square
                                                      (uW)        (uW)        (uW)
=============  ===============  =====  =====  ======  ==========  ==========  ==========
photon_input   skid_entry       4      72     0.000   115.7       128.5       103.1
photon_input   read_stage       2      36     1.000   -5.7        -6.4        -6.8
photon_input   table_data       2      68     1.000   -5.7        -6.4        -6.8
bank_router    bank_dispatch    8      288    0.238   417.1       463.4       385.8
bank_engine    input_stage      8      344    0.238   466.5       518.2       474.0
bank_engine    read_stage       8      288    0.238   384.7       427.4       384.6
bank_engine    read_data_stage  8      832    0.238   1,182.6     1,313.9     1,166.6
bank_engine    result_stage     8      576    0.238   815.6       906.1       810.4
bank_engine    write_behind1    8      568    0.238   836.7       929.5       830.8
bank_engine    write_behind2    8      504    0.238   738.1       820.0       733.8
=============  ===============  =====  =====  ======  ==========  ==========  ==========

The table's read stage and table data register of each lane load at every edge of the window,
so their four gates would only cost power and are left out of the sums. The skid entries never
fill at full load with the stream flowing. The 60 gates that save power hold 3,472 flops and save
4.957, 5.507 and 4.889 mW (5.228, 5.808 and 5.169 mW with the whole tree's share).

The drain-side candidates (frame_drain 103 flops, phasor_divider 898, phasor_rotator 382,
region_classifier 2,032 and the result FIFO's words 1,300) save nothing in this window, because
their regions' gates pass no edge in it. They carry one pixel a cycle while a frame drains.

Bank SRAM clock pins
--------------------

Each bank's rclk and wclk share one net, driven by a buffer of its own behind the banks gate.
The tree's power to the 16 bank pins is 0.272 mW at 1.125 GHz (34 uW a bank), 0.248 mW of it
from the leaf drivers, and to the two table pins 0.043 mW. The banks read in 0.238 of the window's cycles and write in 0.238 (0.220 to
0.264 by bank), from each bank's read_enable and write_enable in the RTL dump, which equal the
macro pins' enables in the netlist dump at every bank. A gate on each port would save 0.143,
0.159 and 0.136 mW of standard-cell power (leaf share, less 16 gates). The tables read at every
edge, so gating their clocks would cost 6 to 7 uW, and they are not counted. The macros' own
power is the estimate above; their views charge each edge, so the port gates' effect on it is not
measured here.

Against the target
------------------

===========================  =========  =========  ==========
mW                           1.5:1,     1.5:1,     square,
                             1.125 GHz  1.25 GHz   1.125 GHz
===========================  =========  =========  ==========
release 1.4 standard cells   11.695     12.953     11.670
0.80 of it (target)          9.35       10.36      9.33
local gates                  4.957      5.507      4.889
bank SRAM port gates         0.143      0.159      0.136
lowest figure                6.594      7.287      6.645
ratio                        0.564      0.563      0.569
with the whole tree's share  6.306      6.966      6.348
===========================  =========  =========  ==========

The rule reaches 0.80 under all three configurations in this estimate: the bank engines alone
save 4.4 mW at 1.125 GHz, because each engine takes an update in about one cycle in four while
the 3,112 candidate flops of the eight engines take every edge. The lowest figure that the candidate groups
give is 6.594, 7.287 and 6.645 mW. It is an estimate on the release 1.4 tree. It leaves out the
enable logic of the new gates, the tree as it will be rebuilt around them, any change to the
data side, and the regional gate's power taken as a local gate's overstates a gate that drives
only its group. The leaf drivers' share assumes that a leaf driver's power follows the share of
its sinks that are gated.

The sign-off command's power figure
-----------------------------------

``signoff run signoff/<configuration>.toml --only power --out build/power_1_4/<configuration>``
ran on a checkout of 5782f2c with the release run's build (five of five items passed under each):

=======================  =========  =========  ==========
mW                       1.5:1,     1.5:1,     square,
                         1.125 GHz  1.25 GHz   1.125 GHz
=======================  =========  =========  ==========
power_mw                 67.322     69.340     67.240
sequential               5.520      5.389      5.518
combinational            1.746      1.700      1.728
clock                    2.319      2.277      2.268
macro                    57.736     59.973     57.727
of which Liberty         29.736     28.793     29.727
of which fixed           28.000     31.180     28.000
standard cells           9.586      9.367      9.514
internal                 35.010     33.926     34.971
switching                2.988      2.910      2.948
leakage, all cells       1.323      1.324      1.321
workload_ns              18,650.6   19,311.2   18,650.6
=======================  =========  =========  ==========

The command averages over the whole workload run, whose length it reports as workload_ns:
reset, the table loads over the ring, four frames with their drains and the cycles after them,
not the 2,000 full-load cycles of the project's check. Its standard-cell part is therefore below
the full-load figure (9.586 against 11.695 mW). The fixed macro powers of the requirements (3 mW
a bank macro and 2 mW a table macro, 3.34 and 2.23 mW in the 1.25 GHz configuration's limits)
are added to each macro instance's Liberty power in the macro group, so 28.0 or 31.18 mW of the
total is fixed whatever the activity. ``power/instances.tsv`` of each run gives the
Liberty part by macro: 27.370 mW for the eight banks and 2.366 mW for the two tables at
1.125 GHz. The command notes that glitch power is left out and that the macros' power is an
estimate.

Report lines
------------

From ``build/power_release_1_4/pacc_slice/func/summary.txt``::

    window: 2000 rising edges of clk_core, period 0.8888 ns, 1777.6 ns, from 10439.400 to 12216.112 ns in both dumps
    region clock edges in the RTL dump: clk_input 2000, clk_banks 2000, clk_drain 0, clk_classifier 0
    flop clock pins, inside registers 5.397 mW (3798 flops clocked in the window)
    clock tree shared to flops 2.677 mW, to macro clock pins 0.315 mW, with no sink below 0.000 mW
    local gates: 64 with 3576 flops, saving 4.957 mW (full tree 5.228 mW)
    bank SRAM port gates 0.143 mW (full tree 0.161 mW), table clock gates -0.006 mW (full tree -0.006 mW), counted only where positive
    standard cells 11.695 mW, savings 5.100 mW, lowest 6.594 mW, ratio 0.564 (full tree 6.306 mW, 0.539)

From the 1.25 GHz and square summaries::

    standard cells 12.953 mW, savings 5.667 mW, lowest 7.287 mW, ratio 0.563 (full tree 6.966 mW, 0.538)
    standard cells 11.670 mW, savings 5.025 mW, lowest 6.645 mW, ratio 0.569 (full tree 6.348 mW, 0.544)

From the sign-off command's runs::

    PASS  power        5 of 5 items passed, 309 s
            note: the power of fakeregfile_128x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=67.322
    total pass 69.34 mW on the run test=workload,seed=1,period_ns=0.8, mode func, corner TT
    total pass 67.24 mW on the run test=workload,seed=1, mode func, corner TT

Checks and limits
-----------------

The breakdown fails on a register table that leaves a flop in no row (``flop
u_bank0.behind1_word[0]$_DFF_P_ falls in no register row``), on an enable it cannot read
(``cannot evaluate enable 'take0[0] | take1[0]'``), on a signal missing from the RTL dump, on a
gate register that matches no flop, and on windows that differ (``the RTL run's window differs
from the netlist dump's``); each was seen once on a scratch input. Its group sums are checked
against the power report's to 1e-6, and the tree shares against the clock network's total.

The layout tool ignored the zero activity on the 1,054 flop clock pins of clk_fab and clk_ring,
which it keeps at their clock's rate, so their clock-pin part is not separated; none of them is a
candidate. Activity comes from a simulation without cell delays, so glitches are not counted.
Only the workload window was broken down, not the idle one. The saving of the local gates rests
on the release 1.4 tree and is an estimate until the gates are built.
