# square derivative of both grades, built against the 1.25 GHz grade
# The square's outline, pins, supply grid and abstract, with a build folder and settings of its
# own, so that the square built against 888.8 ps (flow/pacc_slice_square) stays buildable beside
# it. Every stage runs the shared scripts.
BUILD := build/square_1250

# Layout and synthesis take the functional mode of the 1.25 GHz grade, as the base does, which
# also meets the 1.125 GHz grade. Reports and sign-off take each mode on its own, the functional
# mode at both grades.
GRADE_SDC := constraints/pacc_slice.func_1250.sdc
FLOW_SDC := constraints/pacc_slice.flow.sdc
MODES := func_1250 func shift
SIGNOFF_CONFIGS := pacc_slice_square pacc_slice_square_1250
POWER_GRADES := func func_1250
READBACK_NAME := pacc_slice_square
RISK_CONFIG := pacc_slice_square_1250

# outline: the square's, 508 rows and 138.240 um in both directions
CORE_ROWS := 508
DIE_WIDTH := 138.240
DIE_HEIGHT := 138.240

# pins: the square's pin file of release 1.4
PIN_FILE := flow/pacc_slice_square/pins_release_1_4.tsv

# The abstract equals the square's of release 1.5, supply straps included.
LEF_REFERENCE := tests/views/lef_release_1_5_pacc_slice_square.tsv

LAYOUT_PLAN := flow/pacc_slice_square_1250/plan.tcl

# routed picture in the records
FINAL_PICTURE := runs/final_square.png
