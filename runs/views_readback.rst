Hand-off views read back
========================

The hand-off views now include a timing model at TT beside those at SS and FF, and
``make readback`` reads every view once with a tool other than the one that wrote it. The
router writes the abstract, the three models, the routed netlist, the SPEF and the constraints of
both modes. The GDS merge in KLayout writes the GDS.

Every figure below is from the earlier layout in ``build/flow``, the one that the first whole
sign-off read (its DEF and GDS have the hashes listed in that run's report), and will change
with the next build. The TT model of this record was written by the model stage of the fill
script alone, with its results in a separate folder under ``build/``, because the fill stage
depends on the same script and ``make views`` would have rebuilt the layout first. The other
views are those that ``make views`` wrote for that layout. ``make readback`` then ran on a
folder holding links to these files and the TT model, in under two minutes.

Parasitics by corner
--------------------

The kit's extraction rules (``rcx_patterns.rules``) hold one density model with no corner or
temperature term, and the fill stage extracts once with them. The layout therefore has one set
of parasitics, and ``6_final.spef`` is read at SS, TT and FF alike. The sign-off command's own
extraction with the same rules also gave three byte-identical files for SS, TT and FF. The
integration notes state this instead of giving three copies.

Reads
-----

==========================  ===========================  ======================================
View                        Read by                      Session
==========================  ===========================  ======================================
abstract LEF                OpenROAD                     one a corner, with that corner's model
timing model at SS, TT, FF  OpenROAD                     one a corner, in a small top
routed netlist, SPEF, SDC   OpenSTA (``sta``)            func and shift, each at SS and FF
GDS                         KLayout's Python             one
==========================  ===========================  ======================================

The small top (``tests/readback/readback_top.v``) instantiates pacc_slice with every port
connected and puts a register of the kit on six of them, one input and one output of each clock
domain. It is linked against the abstract and the model of the corner, clocked with the three
clocks at the pins, and timed with ``report_checks`` along each of the six ports. A path into
the slice must end on the slice's pin and a path out of it must start there, so each runs
through one of the model's arcs. The LEF read also holds the macro's size to the die, compares
its pins with the model's, and checks that no M7 obstruction comes within half a minimum wire of
any reserved track.

The timing read links every cell except the tap and filler cells, which have no timing view,
and fails on a driver with a load but no parasitics. Worst setup at SS and worst hold at FF in
func are held to the last sign-off record (runs/signoff.csv) within 25 ps.

The lines that the target printed::

    readback lef ss: pacc_slice 169.344 x 112.320 um, 154 signal and 2 supply pins, 882 reserved M7 tracks open between 882 obstructions
    readback model ss: library pacc_slice_ss, 154 pins as in the abstract, linked in readback_top, 12 paths through the slice, setup +307.8 ps, hold -122.4 ps
    readback lef tt: pacc_slice 169.344 x 112.320 um, 154 signal and 2 supply pins, 882 reserved M7 tracks open between 882 obstructions
    readback model tt: library pacc_slice_tt, 154 pins as in the abstract, linked in readback_top, 12 paths through the slice, setup +471.1 ps, hold -101.5 ps
    readback lef ff: pacc_slice 169.344 x 112.320 um, 154 signal and 2 supply pins, 882 reserved M7 tracks open between 882 obstructions
    readback model ff: library pacc_slice_ff, 154 pins as in the abstract, linked in readback_top, 12 paths through the slice, setup +562.0 ps, hold -87.9 ps
    readback timing func ss: setup +20.3 ps, hold +21.9 ps against sign-off setup +26.4 ps, 3 clocks, 140 unannotated drivers all without loads, 288497 tap and filler cells unlinked
    readback timing func ff: setup +259.3 ps, hold +4.4 ps against sign-off hold +4.0 ps, 3 clocks, 140 unannotated drivers all without loads, 288497 tap and filler cells unlinked
    readback timing shift ss: setup +623.9 ps, hold +21.9 ps, 3 clocks, 140 unannotated drivers all without loads, 288497 tap and filler cells unlinked
    readback timing shift ff: setup +767.8 ps, hold +4.4 ps, 3 clocks, 140 unannotated drivers all without loads, 288497 tap and filler cells unlinked
    readback gds: pacc_slice 169.344 x 112.320 um at the origin, 2 fakeram7_256x32, 8 fakeregfile_128x64, 209 cell kinds placed
    readback: 8 passed, 0 failed

The 140 drivers without parasitics are unused outputs, such as the carry outputs of adders and
the unread bits of the table macros.

Timing against the flow and sign-off
------------------------------------

Worst slack in ps on the earlier layout.

=========  ================  ================  ================
Mode       Read back         Flow report       Sign-off
corner     setup / hold      setup / hold      setup / hold
=========  ================  ================  ================
func SS    +20.3 / +21.9     +20.2 / +21.8     +26.4 / +20.7
func FF    +259.3 / +4.4     +248.9 / +4.4     +255.2 / +4.0
shift SS   +623.9 / +21.9    +476.8 / +21.8    +481.6 / +20.7
shift FF   +767.8 / +4.4     +696.9 / +4.4     +699.1 / +4.0
=========  ================  ================  ================

In func the read-back figures agree with the flow's own report on the same SPEF within 0.1 ps
at SS. Sign-off extracts its own parasitics, which accounts for its +26.4 ps.

Setup in shift reads about 145 ps better than in the flow and in sign-off. The flow's worst
shift path runs from ``u_result_fifo.memory[4][64]`` to the D pin of ``u_axis.axis_tlast`` under
the bound of one clk_core period between clk_core and clk_fab. The scan flop's setup checks on D
carry the condition that SE is low, and OpenSTA drops them when scan_en is held at 1, while the
flow's timer and the sign-off timer keep them. This is a difference between the timers, not a
fault of the constraints file, and the read-back figure is the one that matters in shift.

The model's hold at the slice's inputs reads negative, down to -122.4 ps at photon0_valid at
SS. The model's hold arcs carry the slice's own clock insertion (260 to 302 ps at SS in its
clock tree path), and the top's registers are clocked at the pins. The chip clocks its own
registers at about the mean arrival of the slice's registers instead, as the integration notes
state, so these figures are printed and not judged.

Bad inputs
----------

With the abstract cut to its first 30,000 of 58,766 bytes, every model session stopped at the
LEF read and the target failed::

    [ERROR ODB-0292] LEF data from build/views_bad/6_final.lef is discarded due to errors
    Error: readback_model.tcl, 9 ODB-0292
    readback: 5 passed, 3 failed
    make: *** [Makefile:104: readback] Error 1

With the TT model removed and the SPEF cut to its first 20 MB, the TT session stopped on the
missing file and all four timing sessions on a SPEF syntax error (``readback: 3 passed, 5
failed``). Run alone, the scripts also failed on an abstract whose M7 obstruction covers the
whole die (``1 of 1 M7 obstructions cover a reserved track``), on a SPEF cut cleanly before a net
(``24626 loaded drivers without parasitics``), and on a tolerance of 5 ps against the sign-off
setup figure, 6.1 ps away. The bad inputs were scratch copies and are not kept.

Not read
--------

No tool other than its writer reads the GDS in this target. KLayout's Python only checks that
the top cell spans the die from the origin and holds the two table and eight bank macros. The
sign-off command's drc and lvs checks read the GDS and hold it to the database, and its drc deck
also runs in KLayout. The DEF, the scan chain list and the clock report are not read back. The
routed netlist is timed at SS and FF only, and the TT model is read in the small top but not
compared with a timing run at TT. Shift has no sign-off figure in the record, so its figures are
printed without a comparison. The models hold early and late arcs in separate groups, and their
use for hold in the small top was not checked beyond the reports.
