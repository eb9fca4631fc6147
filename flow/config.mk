# layout flow settings, by stage

FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs

# The final layout that the checks, reports, views and read-back take, as a path without its
# extension. Release 1.1 points it at the metal-only change.
FINAL ?= $(FLOW_DIR)/6_final

