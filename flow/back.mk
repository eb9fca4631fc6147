BACK_CORNERS := ss ff
BACK_INPUTS = flow/setup.tcl $(CONSTRAINTS)
GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))

back_run = mkdir -p $(LOG_DIR) $(REPORT_DIR); \
	RESULTS=$(FLOW_DIR) REPORTS=$(REPORT_DIR) SDC=$(FLOW_SDC) CORNERS="$(BACK_CORNERS)" LAYOUT_PLAN=$(LAYOUT_PLAN) $(2) \
	  $(PNR_RUN) flow/$(TOP)/$(1) > $(LOG_DIR)/$(3).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(3).log; exit 1; }

# timing of a stage in each mode and corner, one corner a session
stage_reports = for mode in $(MODES); do for corner in $(BACK_CORNERS); do \
	  CORNERS=$$corner REPORTS=$(REPORT_DIR) REPORT_PREFIX=$(1)_$${mode}_$$corner DATABASE=$(FLOW_DIR)/$(1).odb \
	    SDC=constraints/$(TOP).$$mode.sdc CLOCK_TREE_BUILT=1 $(if $(2),SPEF=$(2)) \
	    $(PNR_RUN) flow/report.tcl > $(LOG_DIR)/$(1)_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/$(1)_$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner:" $$(cat $(REPORT_DIR)/$(1)_$${mode}_$${corner}_summary.rpt | head -4); \
	done; done

.PHONY: cts grt route eco finish gds views trunk-report
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
views: $(FLOW_DIR)/6_final.lef $(SCAN_HANDOFF)

# stage stamps
# As for the floorplan and placement, each stage goes by a hash of its inputs' content and of
# the stamp before it, so that new file dates alone rerun nothing.
BACK_SETTINGS = $(PNR_EXE) $(PLATFORM_DIR) $(BACK_CORNERS)
CTS_INPUTS = $(FLOW_DIR)/3_place.stamp $(LAYOUT_PLANS) flow/$(TOP)/clock.tcl flow/$(TOP)/clock_nets.tcl $(TRUNK_HOOK) flow/report.tcl $(BACK_INPUTS)
GRT_INPUTS = $(FLOW_DIR)/4_cts.stamp flow/$(TOP)/route.tcl $(TRUNK_HOOK) $(BACK_INPUTS)
ROUTE_INPUTS = $(FLOW_DIR)/5_1_grt.stamp flow/$(TOP)/route.tcl $(BACK_INPUTS)
ECO_INPUTS = $(FLOW_DIR)/5_2_route.stamp $(LAYOUT_PLANS) flow/$(TOP)/eco.tcl $(BACK_INPUTS)
FINAL_INPUTS = $(FLOW_DIR)/5_3_eco.stamp flow/$(TOP)/finish.tcl flow/report.tcl $(BACK_INPUTS)
GDS_INPUTS = $(FLOW_DIR)/6_final.stamp scripts/gds_merge.py
VIEW_INPUTS = $(FLOW_DIR)/6_final.stamp flow/$(TOP)/finish.tcl scripts/lef_open_tracks.py $(BACK_INPUTS)

$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.stamp FORCE
	$(call update_stamp,$(CTS_INPUTS),$(BACK_SETTINGS))
$(FLOW_DIR)/5_1_grt.stamp: $(FLOW_DIR)/4_cts.stamp FORCE
	$(call update_stamp,$(GRT_INPUTS),$(BACK_SETTINGS))
$(FLOW_DIR)/5_2_route.stamp: $(FLOW_DIR)/5_1_grt.stamp FORCE
	$(call update_stamp,$(ROUTE_INPUTS),$(BACK_SETTINGS))
$(FLOW_DIR)/5_3_eco.stamp: $(FLOW_DIR)/5_2_route.stamp FORCE
	$(call update_stamp,$(ECO_INPUTS),$(BACK_SETTINGS))
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_3_eco.stamp FORCE
	$(call update_stamp,$(FINAL_INPUTS),$(BACK_SETTINGS))
$(FLOW_DIR)/6_final_gds.stamp: $(FLOW_DIR)/6_final.stamp FORCE
	$(call update_stamp,$(GDS_INPUTS),$(PLATFORM_DIR))
$(FLOW_DIR)/6_final_views.stamp: $(FLOW_DIR)/6_final.stamp FORCE
	$(call update_stamp,$(VIEW_INPUTS),$(BACK_SETTINGS) $(VIEW_CORNERS))

# trunk, gates, trees and repair after them
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp $(FLOW_DIR)/3_place.odb
	$(call back_run,clock.tcl,$(if $(TRUNK_HOOK),TRUNK_HOOK=$(TRUNK_HOOK)),4_cts)
	grep -E "^clock tree:" $(LOG_DIR)/4_cts.log
	$(call stage_reports,4_cts)

# global route, with the repairs and antennas that go before detailed routing
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.stamp $(FLOW_DIR)/4_cts.odb
	$(call back_run,route.tcl,ROUTE_STAGE=global $(if $(TRUNK_HOOK),TRUNK_HOOK=$(TRUNK_HOOK)),5_1_grt)
	grep -E "^clock tree:|GRT-9038|GRT-9010|^worst slack|^tns" $(LOG_DIR)/5_1_grt.log | tail -18

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.stamp $(FLOW_DIR)/5_1_grt.odb
	$(call back_run,route.tcl,ROUTE_STAGE=detailed,5_2_route)
	grep -E "DRT-0199|^worst slack|^tns" $(LOG_DIR)/5_2_route.log | tail -6

# A stage that finds nothing to mend copies the routed database, which keeps its older date,
# so the copy is touched to stand as made.
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.stamp $(FLOW_DIR)/5_2_route.odb
	$(call back_run,eco.tcl,,5_3_eco)
	touch $@
	grep -E "^eco:" $(LOG_DIR)/5_3_eco.log

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp $(FLOW_DIR)/5_3_eco.odb
	$(call back_run,finish.tcl,,6_final)
	grep -E "^worst slack|^tns" $(LOG_DIR)/6_final.log
	$(call stage_reports,6_final,$(FLOW_DIR)/6_final.spef)

# Macros without a layout stay in the GDS as empty cells of their own name.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final_gds.stamp $(FLOW_DIR)/6_final.odb
	klayout -zz -rd def_file=$(FLOW_DIR)/6_final.def -rd out_file=$@ -rd top=$(TOP) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SYNTH_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd black_boxes='fakeram7_256x32|fakeregfile_128x64' \
	  -r scripts/gds_merge.py > $(LOG_DIR)/6_final_gds.log 2>&1 || { tail -5 $(LOG_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	grep "^gds merge:" $(LOG_DIR)/6_final_gds.log

# hand-off views: a timing model for each corner, the abstract and the constraints of each mode
# The extraction rules hold one model, so the one SPEF serves every corner.
VIEW_CORNERS := ss tt ff
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(FINAL)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(MODES),$(FINAL)_$(mode).sdc)

$(FLOW_DIR)/6_final.lef: $(FLOW_DIR)/6_final_views.stamp $(FLOW_DIR)/6_final.odb
	for corner in $(VIEW_CORNERS); do \
	  $(call back_run,finish.tcl,FINISH_STAGE=model SDC=$(GRADE_SDC) CORNERS=$$corner,6_final_model_$$corner); \
	done
	for mode in $(MODES); do \
	  $(call back_run,finish.tcl,FINISH_STAGE=constraints SDC=constraints/$(TOP).$$mode.sdc CORNERS=ss,6_final_sdc_$$mode); \
	done
	python3 scripts/lef_open_tracks.py $@
	ls $(VIEW_LIBS) $(VIEW_SDCS) $@

$(VIEW_LIBS) $(VIEW_SDCS): $(FINAL).lef ;
$(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb ;

# trunk report at both corners, on the final layout unless a stage is named
TRUNK_STAGE ?= $(notdir $(FINAL))
TRUNK_DIR ?= $(patsubst %/,%,$(dir $(FINAL)))
TRUNK_SPEF = $(if $(wildcard $(TRUNK_DIR)/$(TRUNK_STAGE).spef),$(TRUNK_DIR)/$(TRUNK_STAGE).spef)
TRUNK_SDC ?= $(GRADE_SDC)
GRADE_NAME_func := 1.125 GHz
GRADE_NAME_func_1250 := 1.25 GHz
TRUNK_IDLE = $(foreach grade,$(POWER_GRADES),{$(GRADE_NAME_$(grade))} $(CHECKS_DIR)/power/$(TRUNK_STAGE)/$(grade)/power.log)

trunk-report: $(TRUNK_DIR)/$(TRUNK_STAGE).odb scripts/trunk_report.tcl
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -f $(REPORT_DIR)/trunk_$(TRUNK_STAGE).rpt
	status=0; \
	for corner in ss ff; do \
	  TRUNK_CORNER=$$corner TRUNK_DEF=$(TRUNK_DIR)/$(TRUNK_STAGE).def TRUNK_SPEF=$(TRUNK_SPEF) TRUNK_IDLE="$(TRUNK_IDLE)" TRUNK_SDC=$(TRUNK_SDC) \
	    TRUNK_LEFS="$(SYNTH_LEFS)" TRUNK_LIBS="$$(test $$corner = ss && echo $(SS_LIBS) || echo $(FF_LIBS)) $(MACRO_LIBS)" \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/trunk_report.tcl \
	    > $(LOG_DIR)/trunk_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Clock trunk report/,$$p' $(LOG_DIR)/trunk_$$corner.log >> $(REPORT_DIR)/trunk_$(TRUNK_STAGE).rpt; \
	  grep -q "^Clock trunk report" $(LOG_DIR)/trunk_$$corner.log || { tail -5 $(LOG_DIR)/trunk_$$corner.log; status=1; }; \
	done; \
	cat $(REPORT_DIR)/trunk_$(TRUNK_STAGE).rpt; exit $$status

# risk report at both corners, on the final layout, at 800 ps
# The latency bound comes from the bench runs of the last sign-off run of the 1.25 GHz grade,
# and the reserved M7 tracks from the final floorplan check.
RISK_SDC ?= $(GRADE_SDC)
RISK_BENCH_LOGS = $(wildcard build/signoff/$(RISK_CONFIG)/bench/run.test=*.log)
RISK_FLOORPLAN_LOG = $(LOG_DIR)/check_floorplan_final.log
RISK_SECTIONS := "Accumulate loop" "Drain credit" "Result FIFO words" "Banks gate enable" "Port-to-bank latency" "Trunk across the macros" "Router fan-out"

.PHONY: risk-report
risk-report: $(FINAL).odb scripts/risk_report.tcl
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -f $(REPORT_DIR)/risk_$(notdir $(FINAL)).rpt
	status=0; \
	for corner in ss ff; do \
	  RISK_CORNER=$$corner RISK_DEF=$(FINAL).def RISK_SPEF=$(FINAL).spef RISK_SDC=$(RISK_SDC) \
	    RISK_BENCH_LOGS="$(RISK_BENCH_LOGS)" RISK_FLOORPLAN_LOG=$(RISK_FLOORPLAN_LOG) \
	    RISK_LEFS="$(SYNTH_LEFS)" RISK_LIBS="$$(test $$corner = ss && echo $(SS_LIBS) || echo $(FF_LIBS)) $(MACRO_LIBS)" \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/risk_report.tcl \
	    > $(LOG_DIR)/risk_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Risk report/,$$p' $(LOG_DIR)/risk_$$corner.log >> $(REPORT_DIR)/risk_$(notdir $(FINAL)).rpt; \
	  for section in $(RISK_SECTIONS); do \
	    grep -q "^$$section" $(LOG_DIR)/risk_$$corner.log || { echo "risk report, corner $$corner: no section $$section"; status=1; }; \
	  done; \
	  grep -q "^PASS$$" $(LOG_DIR)/risk_$$corner.log || { tail -5 $(LOG_DIR)/risk_$$corner.log; status=1; }; \
	done; \
	cat $(REPORT_DIR)/risk_$(notdir $(FINAL)).rpt; exit $$status

# setup endpoints by unit and path class
# CLASS_STAGE names a routed layout with its SPEF, CLASS_SDC the constraints it is timed against,
# at SS. Endpoints under CLASS_SLACK_MAX ps are counted, the failing ones unless it is set.
CLASS_STAGE ?= $(FINAL)
CLASS_SDC ?= $(GRADE_SDC)
CLASS_SLACK_MAX ?= 0
CLASS_REPORT ?= $(REPORT_DIR)/endpoint_classes_$(notdir $(CLASS_STAGE)).rpt

.PHONY: endpoint-classes
endpoint-classes:
	$(call need_file,$(CLASS_STAGE).def)
	$(call need_file,$(CLASS_STAGE).spef)
	mkdir -p $(dir $(CLASS_REPORT))
	CLASS_DEF=$(CLASS_STAGE).def CLASS_SPEF=$(CLASS_STAGE).spef CLASS_SDC=$(CLASS_SDC) CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) \
	  CLASS_MACRO_LEFS="$(MACRO_LEFS)" CLASS_LIBS="$(SS_LIBS) $(MACRO_LIBS)" \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/endpoint_classes.tcl > $(CLASS_REPORT).log 2>&1 \
	  || { tail -5 $(CLASS_REPORT).log; exit 1; }
	grep -v "^\[" $(CLASS_REPORT).log > $(CLASS_REPORT)
	grep -q "^endpoints: " $(CLASS_REPORT) || { echo "endpoint-classes: no endpoint count"; exit 1; }
	cat $(CLASS_REPORT)
