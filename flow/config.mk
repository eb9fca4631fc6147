# layout flow settings, by stage

FLOW_DIR := build/flow
REPORT_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs

# The final layout that the checks, reports, views and read-back take, as a path without its
# extension. Release 1.1 points it at the metal-only change.
FINAL ?= $(FLOW_DIR)/6_final

# Layout times the functional and the shift paths together with scan_en free, against the
# 1.25 GHz grade. Reports and sign-off take each mode on its own, the functional mode at both
# grades.
FLOW_SDC := constraints/$(TOP).flow.sdc
MODES := func_1250 func shift

# floorplan
# The outline is frozen from the routed trial of the frozen RTL: its cells, taps and macros
# (9,816 um2) over 0.53 at 1.5:1 give 412 rows and a die width of 98 x 1.728 um.
CORE_ROWS := 412
DIE_WIDTH := 169.344

# Pins keep the positions of release 1.2, written once from its routed layout. The floorplan
# and its check read this file by name.
PIN_FILE := flow/$(TOP)/pins_release_1_2.tsv
