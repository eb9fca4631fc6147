# release 1.3 layout: 1.5:1 outline, built against the 1.25 GHz grade
# Chips integrate this layout, so its settings stay as they are. A derivative outline sets its
# own in its folder and leaves these alone.
BUILD := build

# Layout times the functional and the shift paths together with scan_en free, against the
# 1.25 GHz grade. Reports and sign-off take each mode on its own, the functional mode at both
# grades.
GRADE_SDC := constraints/pacc_slice.func_1250.sdc
FLOW_SDC := constraints/pacc_slice.flow.sdc
MODES := func_1250 func shift
SIGNOFF_CONFIGS := pacc_slice pacc_slice_1250
POWER_GRADES := func func_1250

# outline
# The outline is frozen from the routed trial of the frozen RTL: its cells, taps and macros
# (9,816 um2) over 0.53 at 1.5:1 give 412 rows and a die width of 98 x 1.728 um.
CORE_ROWS := 412
DIE_WIDTH := 169.344
DIE_HEIGHT := 112.320

# Pins keep the positions of release 1.2, written once from its routed layout.
PIN_FILE := flow/pacc_slice/pins_release_1_2.tsv

# routed picture in the records
FINAL_PICTURE := runs/final.png

# macro plan, power grid, trunk, hold floor and the floorplan check's targets
LAYOUT_PLAN := flow/pacc_slice/plan.tcl

# The risk report reads the bench runs of the 1.25 GHz configuration.
RISK_CONFIG := pacc_slice_1250
