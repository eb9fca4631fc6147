Hand-off views read back
========================

The hand-off views now include a timing model at TT beside those at SS and FF, and
``make readback`` reads every view once with a tool other than the one that wrote it. The
router writes the abstract, the three models, the routed netlist, the SPEF and the constraints of
both modes. The GDS merge in KLayout writes the GDS.

The read-back was developed on the layout of the first sign-off. The figures below are those of
release 1.0, from the ``make readback`` that ran inside the empty-build ``make signoff`` at commit
c242676 (run record Sign-off from an empty build), where ``make views`` wrote every view first.
It took 129 s with the views.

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
    readback model ss: library pacc_slice_ss, 154 pins as in the abstract, linked in readback_top, 12 paths through the slice, setup +313.3 ps, hold -88.7 ps
    readback lef tt: pacc_slice 169.344 x 112.320 um, 154 signal and 2 supply pins, 882 reserved M7 tracks open between 882 obstructions
    readback model tt: library pacc_slice_tt, 154 pins as in the abstract, linked in readback_top, 12 paths through the slice, setup +471.8 ps, hold -81.7 ps
    readback lef ff: pacc_slice 169.344 x 112.320 um, 154 signal and 2 supply pins, 882 reserved M7 tracks open between 882 obstructions
    readback model ff: library pacc_slice_ff, 154 pins as in the abstract, linked in readback_top, 12 paths through the slice, setup +562.6 ps, hold -77.3 ps
    readback timing func ss: setup +35.0 ps, hold +23.3 ps against sign-off setup +26.4 ps, 3 clocks, 122 unannotated drivers all without loads, 290659 tap and filler cells unlinked
    readback timing func ff: setup +261.4 ps, hold +6.0 ps against sign-off hold +4.0 ps, 3 clocks, 122 unannotated drivers all without loads, 290659 tap and filler cells unlinked
    readback timing shift ss: setup +674.9 ps, hold +23.3 ps, 3 clocks, 122 unannotated drivers all without loads, 290659 tap and filler cells unlinked
    readback timing shift ff: setup +787.1 ps, hold +6.0 ps, 3 clocks, 122 unannotated drivers all without loads, 290659 tap and filler cells unlinked
    readback gds: pacc_slice 169.344 x 112.320 um at the origin, 2 fakeram7_256x32, 8 fakeregfile_128x64, 203 cell kinds placed
    readback: 8 passed, 0 failed

The 122 drivers without parasitics are unused outputs, such as the carry outputs of adders and
the unread bits of the table macros.

Timing against the flow and sign-off
------------------------------------

Worst slack in ps on the release layout. The earlier layout's figures, from the development of
the read-back, are given for comparison.

=========  ================  ================  ================  ================
Mode       Read back         Flow report       Sign-off          Earlier layout,
corner     setup / hold      setup / hold      setup / hold      read back
=========  ================  ================  ================  ================
func SS    +35.0 / +23.3     +27.8 / +23.3     +41.0 / +20.4     +20.3 / +21.9
func FF    +261.4 / +6.0     +260.8 / +6.0     +261.3 / +4.5     +259.3 / +4.4
shift SS   +674.9 / +23.3    +457.6 / +23.3    +468.8 / +20.4    +623.9 / +21.9
shift FF   +787.1 / +6.0     +685.2 / +6.0     +690.3 / +4.5     +767.8 / +4.4
=========  ================  ================  ================  ================

Hold agrees with the flow's own report on the same SPEF at both corners. On the earlier layout
func setup at SS agreed with the flow within 0.1 ps, and on the release layout the read-back
reads 7.2 ps more than the flow. The two runs read the same netlist and SPEF, but the read-back
takes the constraints that the views stage wrote after the tree and the flow its own
constraints file. The cause of the 7.2 ps was not traced. Sign-off extracts its own parasitics,
which accounts for its +41.0 ps. The read-back check holds func setup at SS to the last sign-off
record within 25 ps, and the record of the first sign-off (+26.4 ps) was still the one in place.

Setup in shift reads 100 to 220 ps better than in the flow and in sign-off. The flow's worst
shift path runs from the result FIFO's memory to a D pin of ``u_axis`` under the bound of one
clk_core period between clk_core and clk_fab. The scan flop's setup checks on D carry the
condition that SE is low, and OpenSTA drops them when scan_en is held at 1, while the flow's timer
and the sign-off timer keep them. This is a difference between the timers, not a fault of the
constraints file, and the read-back figure is the one that matters in shift.

The model's hold at the slice's inputs reads negative, down to -88.7 ps at SS. The model's hold
arcs carry the slice's own clock insertion (about 290 to 317 ps at SS), and the top's registers
are clocked at the pins. The chip clocks its own registers at about the mean arrival of the
slice's registers instead, as the integration notes state, so these figures are printed and not
judged.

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

The square derivative
---------------------

From release 1.4 the abstract and the GDS are held to the die of the layout's own settings
(``DIE_WIDTH`` and ``DIE_HEIGHT``). Before that change the square's views failed both reads
against the base's die, which is how the change was found::

    readback lef: pacc_slice is 138.24 x 138.24 um, not the die 169.344 x 112.320 um
    readback gds: pacc_slice spans (0,0;138.24,138.24), not the die 0 0 169.344 112.32

With its own die the square's read-back passed 8 of 8 in the release 1.4 run (three corners of
abstract and model, func and shift at SS and FF, and the GDS), and the base's 10 of 10.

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
