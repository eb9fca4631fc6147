# metal-only change on the routed layout
# ECO_EDIT names the edit session of a change: it reads $(BASE)/6_final.odb, clears dont_touch on
# the spare cells that it uses, reconnects them, and writes 7_eco_edit.odb, 7_eco_edit.def and
# eco_plan.tcl (the nets to route) into $(RESULTS). A scratch session then routes those nets
# with every other net held, and the splice joins their wires to the edit. The change's
# configuration for the sign-off command needs its own [frozen] table on the layout it starts
# from. Each layout keeps its change in its own build folder.
ECO_EDIT ?=
ECO_DIR := $(BUILD)/eco
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW_DIR)/7_eco
ECO_LOG_DIR := $(ECO_FLOW_DIR)/logs
ECO_REPORT_DIR := $(ECO_FLOW_DIR)/reports

.PHONY: metal-change metal-change-gds metal-change-checks
metal-change: $(ECO_FINAL).odb
metal-change-gds: $(ECO_FINAL).gds

ECO_STAGE_INPUTS = $(FLOW_DIR)/6_final.stamp $(ECO_EDIT) flow/eco_route.tcl flow/eco_splice.tcl \
  flow/eco_wires.tcl $(ECO_CHECK_HOOK) flow/report.tcl $(BACK_INPUTS)

$(ECO_FLOW_DIR)/7_eco.stamp: $(FLOW_DIR)/6_final.stamp FORCE
	@test -n "$(ECO_EDIT)" || { echo "metal-change: set ECO_EDIT to the change's edit session"; exit 1; }
	$(call update_stamp,$(ECO_STAGE_INPUTS),$(BACK_SETTINGS))

eco_run = mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR); \
	RESULTS=$(ECO_FLOW_DIR) REPORTS=$(ECO_REPORT_DIR) BASE=$(FLOW_DIR) SDC=$(FLOW_SDC) CORNERS="$(BACK_CORNERS)" $(2) \
	  $(PNR_RUN) $(1) > $(ECO_LOG_DIR)/$(3).log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/$(3).log; exit 1; }

$(ECO_FINAL).odb: $(ECO_FLOW_DIR)/7_eco.stamp $(FLOW_DIR)/6_final.odb
	$(call eco_run,$(ECO_EDIT),,7_eco_edit)
	grep -E "^eco:" $(ECO_LOG_DIR)/7_eco_edit.log
	$(call eco_run,flow/eco_route.tcl,,7_eco_route)
	grep -E "^eco route:|DRT-0199" $(ECO_LOG_DIR)/7_eco_route.log | tail -4
	$(call eco_run,flow/eco_splice.tcl,ECO_CHECK_HOOK=$(ECO_CHECK_HOOK),7_eco)
	grep -E "^eco (splice|check):|^worst slack|^tns" $(ECO_LOG_DIR)/7_eco.log
	for mode in $(MODES); do for corner in $(BACK_CORNERS); do \
	  CORNERS=$$corner REPORTS=$(ECO_REPORT_DIR) REPORT_PREFIX=7_eco_$${mode}_$$corner DATABASE=$@ \
	    SDC=constraints/$(TOP).$$mode.sdc CLOCK_TREE_BUILT=1 SPEF=$(ECO_FINAL).spef \
	    $(PNR_RUN) flow/report.tcl > $(ECO_LOG_DIR)/7_eco_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_LOG_DIR)/7_eco_$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner:" $$(head -4 $(ECO_REPORT_DIR)/7_eco_$${mode}_$${corner}_summary.rpt); \
	done; done

$(ECO_FINAL).v $(ECO_FINAL).def $(ECO_FINAL).spef: $(ECO_FINAL).odb ;

# No cell is added or moved, so the base's fillers stay and the GDS is merged from the DEF.
$(ECO_FINAL).gds: $(ECO_FINAL).odb scripts/gds_merge.py
	klayout -zz -rd def_file=$(ECO_FINAL).def -rd out_file=$@ -rd top=$(TOP) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SYNTH_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd black_boxes='fakeram7_256x32|fakeregfile_128x64' \
	  -r scripts/gds_merge.py > $(ECO_LOG_DIR)/7_eco_gds.log 2>&1 || { tail -5 $(ECO_LOG_DIR)/7_eco_gds.log; rm -f $@; exit 1; }
	grep "^gds merge:" $(ECO_LOG_DIR)/7_eco_gds.log

# The merged GDS is read back for its top cell, die and macros.
.PHONY: metal-change-readback
metal-change-readback: $(ECO_FINAL).gds
	$(PYTHON_EXE) scripts/readback_gds.py $< --die $(DIE_WIDTH) $(DIE_HEIGHT) \
	  --macro fakeram7_256x32=2 --macro fakeregfile_128x64=8 > $(ECO_LOG_DIR)/7_eco_readback_gds.log 2>&1; \
	status=$$?; cat $(ECO_LOG_DIR)/7_eco_readback_gds.log; test $$status = 0

# the project's checks on the change's layout
metal-change-checks:
	status=0; for target in checks check-final-floorplan trunk-report risk-report; do \
	  $(MAKE) FINAL=$(ECO_FINAL) LOG_DIR=$(ECO_LOG_DIR) REPORT_DIR=$(ECO_REPORT_DIR) CHECKS_DIR=$(ECO_DIR)/checks \
	    CHECK_NETLIST=$(ECO_FINAL).v CHECK_DEF=$(ECO_FINAL).def CHECK_SPEF=$(ECO_FINAL).spef \
	    SCAN_CHAINS=$(FLOW_DIR)/scan_chains.tsv $$target || status=1; \
	done; exit $$status

# trial change on the current layout
# The inverter pair of flow/eco_edits/hold_delay.tcl goes through every step of a change in
# metal: edit, route, splice, GDS and its read-back, the project's checks, and the sign-off
# command's frozen, equivalence, routing and timing checks against the layout's own routed
# database, at every grade that the layout is signed off at.
ECO_TRIAL_EDIT := flow/eco_edits/hold_delay.tcl
# The goals also read the bench's and the placement's figures, so they are judged in a whole run.
ECO_SIGNOFF_CHECKS ?= lock,frozen,equiv,routing,slack
ECO_SIGNOFF_DIR ?= $(ECO_DIR)/signoff

# Each sign-off configuration of the layout has a change configuration beside it, with _eco
# ahead of the grade: pacc_slice_1250 gives pacc_slice_eco_1250.
ECO_CONFIGS ?= $(foreach config,$(SIGNOFF_CONFIGS),$(if $(filter %_1250,$(config)),$(config:_1250=_eco_1250),$(config)_eco))

.PHONY: metal-change-signoff metal-change-trial
metal-change-signoff: $(ECO_FINAL).def $(ECO_FINAL).gds
	status=0; \
	for config in $(ECO_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -D build=$(BUILD) --only $(ECO_SIGNOFF_CHECKS) -j $(THREADS) \
	    --out $(ECO_SIGNOFF_DIR)/$$config || status=1; \
	done; \
	exit $$status

metal-change-trial:
	status=0; \
	$(MAKE) ECO_EDIT=$(ECO_TRIAL_EDIT) metal-change metal-change-gds || exit 1; \
	for target in metal-change-readback metal-change-checks metal-change-signoff; do \
	  $(MAKE) ECO_EDIT=$(ECO_TRIAL_EDIT) $$target || status=1; \
	done; \
	exit $$status
