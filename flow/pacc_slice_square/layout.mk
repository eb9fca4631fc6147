# square derivative of the 1.125 GHz grade
# The outline, macro plan, pins, trunk, grid, hold margin and build folder are this layout's
# own. Every stage runs the shared scripts.
BUILD := build/square

# Layout and synthesis take the functional mode of the 1.125 GHz grade, the only grade that
# this layout serves.
GRADE_SDC := constraints/pacc_slice.func.sdc
FLOW_SDC := constraints/pacc_slice.flow_square.sdc
MODES := func shift
SIGNOFF_CONFIGS := pacc_slice_square
POWER_GRADES := func
READBACK_NAME := pacc_slice_square
RISK_CONFIG := pacc_slice_square

# outline
# 80 periods of 1.728 um square, with the base's margins: 508 rows of 0.27 um and 1.08 um of
# margin make 138.240 um in both directions.
CORE_ROWS := 508
DIE_WIDTH := 138.240
DIE_HEIGHT := 138.240

# pins
# The pins of the square's first accepted routed layout, written once with make pin-file. That
# layout placed them from the base's pin file moved onto the square's edges, each pin keeping its
# edge and its offset from the middle of the edge (make pin-plan).
PIN_FILE := flow/pacc_slice_square/pins_release_1_4.tsv
PIN_PLAN := $(BUILD)/pins_plan.tsv

.PHONY: pin-plan
pin-plan: $(PIN_PLAN)
$(PIN_PLAN): flow/pacc_slice/pins_release_1_2.tsv scripts/move_pins.py
	mkdir -p $(@D)
	python3 scripts/move_pins.py $< $@ --from-die 169.344 112.320 --to-die $(DIE_WIDTH) $(DIE_WIDTH)

LAYOUT_PLAN := flow/pacc_slice_square/plan.tcl

# routed picture in the records
FINAL_PICTURE := runs/final_square.png
