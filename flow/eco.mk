# release 1.1: the saturated label, made in metal on the routed base
# The base is release 1.0's RTL laid out with spare cells, and stays as built. The change of
# function is a patch that make applies to a copy of the sources, and the layout change is a
# stage of its own on the base's final database.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH := eco/saturated_label.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW_DIR)/7_eco
ECO_LOG_DIR := $(ECO_FLOW_DIR)/logs
ECO_REPORT_DIR := $(ECO_FLOW_DIR)/reports
ECO_SOURCE_FILES := $(RTL_FILES) $(BENCH_FILES) tb/gate_bind.sv sim/ICGx2_ASAP7_75t_R.sv

.PHONY: eco-source eco-synth eco eco-gds eco-views
eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_SYNTH_NETLIST)
eco: $(ECO_FINAL).odb
eco-gds: $(ECO_FINAL).gds
eco-views: $(ECO_FINAL).lef

# patched copy of the sources
$(ECO_DIR)/source.stamp: FORCE
	$(call update_stamp,$(ECO_PATCH) $(ECO_SOURCE_FILES) design.json scripts/eco_design.py,source)

$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(sort $(ECO_SOURCE_FILES)) $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) > $@

$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/design.json tools/synth.tcl $(SYNTH_SDC) constraints/$(TOP).common.sdc
	$(call synthesize,$(@D),$(ECO_RTL_FILES))
	$(call check_gates,$@)

# the metal-only change
# Three sessions: the edit on the base's final database, a scratch session that routes the
# changed nets with every other net held, and the splice of their wires into the edit.
ECO_STAGE_INPUTS = $(FLOW_DIR)/6_final.stamp flow/$(TOP)/label_eco.tcl flow/eco_route.tcl \
  flow/eco_splice.tcl flow/eco_wires.tcl $(ECO_CHECK_HOOK) flow/report.tcl $(BACK_INPUTS)

$(ECO_FLOW_DIR)/7_eco.stamp: $(FLOW_DIR)/6_final.stamp FORCE
	$(call update_stamp,$(ECO_STAGE_INPUTS),$(BACK_SETTINGS))

eco_run = mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR); \
	RESULTS=$(ECO_FLOW_DIR) REPORTS=$(ECO_REPORT_DIR) BASE=$(FLOW_DIR) SDC=$(FLOW_SDC) CORNERS="$(BACK_CORNERS)" $(2) \
	  $(PNR_RUN) $(1) > $(ECO_LOG_DIR)/$(3).log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/$(3).log; exit 1; }

$(ECO_FINAL).odb: $(ECO_FLOW_DIR)/7_eco.stamp $(FLOW_DIR)/6_final.odb
	$(call eco_run,flow/$(TOP)/label_eco.tcl,,7_eco_edit)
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

# The base's fillers stay where they are, since no cell was added or moved, so the change's GDS
# is merged from its DEF as the base's is.
$(ECO_FLOW_DIR)/7_eco_gds.stamp: $(ECO_FLOW_DIR)/7_eco.stamp FORCE
	$(call update_stamp,$(ECO_FLOW_DIR)/7_eco.stamp scripts/gds_merge.py,$(PLATFORM_DIR))

$(ECO_FINAL).gds: $(ECO_FLOW_DIR)/7_eco_gds.stamp $(ECO_FINAL).odb
	klayout -zz -rd def_file=$(ECO_FINAL).def -rd out_file=$@ -rd top=$(TOP) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SYNTH_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd black_boxes='fakeram7_256x32|fakeregfile_128x64' \
	  -r scripts/gds_merge.py > $(ECO_LOG_DIR)/7_eco_gds.log 2>&1 || { tail -5 $(ECO_LOG_DIR)/7_eco_gds.log; rm -f $@; exit 1; }
	grep "^gds merge:" $(ECO_LOG_DIR)/7_eco_gds.log

# hand-off views of release 1.1, from the change's database
$(ECO_FLOW_DIR)/7_eco_views.stamp: $(ECO_FLOW_DIR)/7_eco.stamp FORCE
	$(call update_stamp,$(ECO_FLOW_DIR)/7_eco.stamp flow/$(TOP)/finish.tcl scripts/lef_open_tracks.py $(BACK_INPUTS),$(BACK_SETTINGS) $(VIEW_CORNERS))

$(ECO_FINAL).lef: $(ECO_FLOW_DIR)/7_eco_views.stamp $(ECO_FINAL).odb
	for corner in $(VIEW_CORNERS); do \
	  $(call eco_run,flow/$(TOP)/finish.tcl,FINISH_STAGE=model FINAL_NAME=7_eco SDC=constraints/$(TOP).func.sdc CORNERS=$$corner,7_eco_model_$$corner); \
	done
	for mode in $(MODES); do \
	  $(call eco_run,flow/$(TOP)/finish.tcl,FINISH_STAGE=constraints FINAL_NAME=7_eco SDC=constraints/$(TOP).$$mode.sdc CORNERS=ss,7_eco_sdc_$$mode); \
	done
	python3 scripts/lef_open_tracks.py $@
	ls $(foreach corner,$(VIEW_CORNERS),$(ECO_FINAL)_$(corner).lib) $(foreach mode,$(MODES),$(ECO_FINAL)_$(mode).sdc) $@

# The project's checks, reports and read-back on the change's layout. The checks take the
# patched sources, and the risk report the bench logs of the change's sign-off.
ECO_MAKE = $(MAKE) FINAL=$(ECO_FINAL) LOG_DIR=$(ECO_LOG_DIR) REPORT_DIR=$(ECO_REPORT_DIR) \
  CHECKS_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_FINAL).v CHECK_DEF=$(ECO_FINAL).def CHECK_SPEF=$(ECO_FINAL).spef \
  SCAN_CHAINS=$(FLOW_DIR)/scan_chains.tsv RESET_X_NETLISTS="$(ECO_SYNTH_NETLIST) $(ECO_FINAL).v" \
  CHECK_RTL_FILES="$(ECO_RTL_FILES)" CHECK_BENCH_FILES="$(addprefix $(ECO_SOURCE)/,$(BENCH_FILES))" \
  RISK_CONFIG=$(TOP)_eco READBACK_NAME=$(TOP)_eco READBACK_ECO_LOG=$(ECO_LOG_DIR)/7_eco_edit.log

# picture of the change's layout without wires, with the spare clusters and the cells used marked
.PHONY: eco-picture
eco-picture: $(ECO_FLOW_DIR)/7_eco_marked.png
	convert $< -colors 32 PNG8:runs/eco_spares.png

$(ECO_FLOW_DIR)/7_eco_marked.png: $(ECO_FINAL).odb flow/picture.tcl scripts/mark_spares.py
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL).def IMAGE=$(abspath $(ECO_FLOW_DIR)/7_eco_cells.png) WIDTH=720 HIDE_WIRES=1 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_LOG_DIR)/picture_7_eco.log 2>&1 \
	  || { tail -5 $(ECO_LOG_DIR)/picture_7_eco.log; exit 1; }
	python3 scripts/mark_spares.py $(ECO_FINAL).def 720 $(ECO_FLOW_DIR)/7_eco_cells.png $@ \
	  $$(sed -n 's/^eco: dont_touch cleared on \([^ ]*\) .*/\1/p' $(ECO_LOG_DIR)/7_eco_edit.log)
