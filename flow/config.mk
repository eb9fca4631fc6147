# layout flow settings, by stage

FLOW_DIR := build/flow
REPORT_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs

# Layout times the functional and the shift paths together with scan_en free. Reports and
# sign-off take each mode on its own.
FLOW_SDC := constraints/$(TOP).flow.sdc
MODES := func shift

# floorplan
# The synthesized cells grow by the scan flops, hold buffers and clock tree before routing,
# by 8 to 24%, and the core is sized for the upper end until the outline is frozen.
CELL_GROWTH ?= 1.24
