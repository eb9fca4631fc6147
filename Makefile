# layout
# LAYOUT names the outline that make builds, each with its settings in its own folder:
# pacc_slice (1.5:1, release 1.3) or pacc_slice_square.
LAYOUT ?= pacc_slice
include flow/$(LAYOUT)/layout.mk
include tools/tools.mk

# A candidate plan sources the layout's own plan and changes some of it.
LAYOUT_PLANS := $(sort $(LAYOUT_PLAN) flow/$(LAYOUT)/plan.tcl)
include flow/config.mk
include checks.mk
include scan.mk
include power.mk
include bench.mk
include activity.mk
include views.mk
include flow/back.mk
include trunk.mk
include arrivals.mk
include holds.mk
include flow/eco.mk
include base.mk

CONSTRAINTS := $(wildcard constraints/*.sdc)
OPENROAD ?= openroad
SIGNOFF ?= signoff

export PLATFORM_DIR THREADS

.PHONY: all floorplan place picture final-picture check-floorplan check-final-floorplan ci-flow ci signoff FORCE
all: check-floorplan

# stage stamps
# Each stage keeps a hash of the content of its inputs beside its outputs. A stamp file is
# rewritten only when that hash changes, so a fresh checkout with new file dates reuses build/
# as long as nothing was edited. A stage's hash takes in the stamp of the stage before it.
define update_stamp
	mkdir -p $(@D)
	{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(CONSTRAINTS) flow/config.mk flow/$(LAYOUT)/layout.mk $(LAYOUT_PLANS) flow/setup.tcl $(addprefix flow/$(TOP)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl) $(PIN_FILE)
PLACE_INPUTS := $(FLOW_DIR)/2_floorplan.stamp $(CONSTRAINTS) flow/config.mk flow/setup.tcl flow/report.tcl flow/congestion.tcl $(addprefix flow/$(TOP)/,place.tcl spares.tcl scan.tcl)

$(FLOW_DIR)/2_floorplan.stamp: $(SYNTH_NETLIST) $(PIN_FILE) FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS),$(PNR_EXE) $(PLATFORM_DIR) outline $(CORE_ROWS) $(DIE_WIDTH))

$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.stamp FORCE
	$(call update_stamp,$(PLACE_INPUTS),$(PNR_EXE) $(PLATFORM_DIR))

# floorplan, power grid and scan flops
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	mkdir -p $(LOG_DIR)
	RESULTS=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC) CORE_ROWS=$(CORE_ROWS) DIE_WIDTH=$(DIE_WIDTH) \
	  LAYOUT_PLAN=$(LAYOUT_PLAN) PIN_FILE=$(PIN_FILE) \
	  $(PNR_RUN) flow/$(TOP)/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/2_floorplan.log; rm -f $@; exit 1; }
	grep -E "^(outline|power grid|scan):" $(LOG_DIR)/2_floorplan.log

# pin file from a routed layout
# The file is written once and committed. PIN_SOURCE is the layout's DEF and PIN_SOURCE_NAME
# what the file's header calls it.
.PHONY: pin-file
pin-file:
	test -n "$(PIN_SOURCE)" -a -n "$(PIN_SOURCE_NAME)" || { echo "pin-file needs PIN_SOURCE=<def> and PIN_SOURCE_NAME"; exit 1; }
	python3 scripts/write_pin_file.py $(PIN_SOURCE) $(PIN_FILE) --source "$(PIN_SOURCE_NAME)"

# placement, scan chains and timing repair, with reports in both modes
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp $(FLOW_DIR)/2_floorplan.odb
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	RESULTS=$(FLOW_DIR) SDC=$(FLOW_SDC) \
	  $(PNR_RUN) flow/$(TOP)/place.tcl > $(LOG_DIR)/3_place.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/3_place.log; rm -f $@; exit 1; }
	grep -E "^(clock gate|scan):|^spares: lattice" $(LOG_DIR)/3_place.log
	for mode in flow $(MODES); do \
	  REPORTS=$(REPORT_DIR) REPORT_PREFIX=place_$$mode DATABASE=$@ \
	  SDC=$$(test $$mode = flow && echo $(FLOW_SDC) || echo constraints/$(TOP).$$mode.sdc) \
	  REQUIRE_CONSTRAINED=$$(test $$mode = flow && echo 1 || echo 0) \
	    $(PNR_RUN) flow/report.tcl > $(LOG_DIR)/3_place_$$mode.log 2>&1 \
	    || { grep "^constraints:" $(LOG_DIR)/3_place_$$mode.log; tail -5 $(LOG_DIR)/3_place_$$mode.log; rm -f $@; exit 1; }; \
	  echo "$$mode:"; cat $(REPORT_DIR)/place_$${mode}_summary.rpt; \
	done
	REPORTS=$(REPORT_DIR) DATABASE=$@ $(PNR_RUN) flow/congestion.tcl > $(LOG_DIR)/3_place_congestion.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/3_place_congestion.log; rm -f $@; exit 1; }

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v $(FLOW_DIR)/scan_chains.tsv: $(FLOW_DIR)/3_place.odb ;

# floorplan and scan check, on the placed design and on the final one
floorplan_check = QT_QPA_PLATFORM=offscreen STAGE=$(1) FLOW_DIR=flow DEF=$(2) LAYOUT_PLAN=$(LAYOUT_PLAN) PIN_FILE=$(PIN_FILE) \
	  DENSITY_MAP=$(REPORT_DIR)/$(1)_density.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_$(1).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO|check_floorplan)" $(LOG_DIR)/check_floorplan_$(1).log | grep -v "^PASS macro_"; \
	  grep -q "^check_floorplan: 0 failed" $(LOG_DIR)/check_floorplan_$(1).log && exit $$status || exit 1

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(call floorplan_check,place,$(FLOW_DIR)/3_place.def)

check-final-floorplan: $(FINAL).odb
	$(call floorplan_check,final,$(FINAL).def)

# pictures of the placed and the final design
picture: $(FLOW_DIR)/3_place.png
final-picture: $(FLOW_DIR)/6_final.png
	convert $< -colors 32 PNG8:$(FINAL_PICTURE)

# picture of the final layout with its clock gates marked: regional (white), local (yellow) and
# port gates (magenta)
.PHONY: gates-picture
gates-picture: $(FLOW_DIR)/6_final.png scripts/mark_gates.py
	python3 scripts/mark_gates.py $(FLOW_DIR)/6_final.def 720 $< $(FLOW_DIR)/6_final_gates.png
	convert $(FLOW_DIR)/6_final_gates.png -colors 32 PNG8:$(FINAL_PICTURE)

# picture of the final layout without wires, with a ring at each spare cluster
.PHONY: spares-picture
spares-picture: $(FLOW_DIR)/6_final_spares.png
	convert $< -colors 32 PNG8:runs/spares.png

$(FLOW_DIR)/6_final_spares.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl scripts/mark_spares.py
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/6_final.def IMAGE=$(abspath $(FLOW_DIR)/6_final_cells.png) WIDTH=720 HIDE_WIRES=1 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture_6_final_cells.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/picture_6_final_cells.log; exit 1; }
	python3 scripts/mark_spares.py $(FLOW_DIR)/6_final.def 720 $(FLOW_DIR)/6_final_cells.png $@

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/$*.def IMAGE=$(abspath $@) WIDTH=720 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture_$*.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/picture_$*.log; exit 1; }
	test -s $@

# hand-off views, each read back by a tool other than its writer
# KLayout wrote the GDS and also reads it here, because its other reader is the sign-off
# command's drc and lvs. Timing is held to the last sign-off record within READBACK_TOLERANCE ps.
READBACK_TOLERANCE ?= 25
READBACK_NAME ?= $(TOP)
PYTHON_EXE ?= python3
STA ?= sta

# A session passes when its tool exits with 0 and prints each of its result lines.
readback_result = code=$$?; grep -E "$(2)" $(1); test "$$(grep -cE "$(2)" $(1))" = $(3) || code=1; \
	if test $$code = 0; then passed=$$((passed + 1)); else failed=$$((failed + 1)); tail -3 $(1); fi

.PHONY: readback
readback: $(FINAL).lef $(VIEW_LIBS) $(VIEW_SDCS) $(FINAL).v $(FINAL).spef \
	  $(FINAL).gds tests/readback/readback_top.v tests/readback/readback_top.sdc
	mkdir -p $(LOG_DIR)
	passed=0; failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(LOG_DIR)/readback_model_$$corner.log; \
	  READBACK_CORNER=$$corner READBACK_ABSTRACT=$(FINAL).lef READBACK_MODEL=$(FINAL)_$$corner.lib READBACK_DIE="$(DIE_WIDTH) $(DIE_HEIGHT)" \
	  READBACK_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  READBACK_LIBS=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$$(echo $$corner | tr a-z A-Z)_nldm_220123.lib \
	    $(OPENROAD) -no_init -no_splash -exit scripts/readback_model.tcl > $$log 2>&1; \
	  $(call readback_result,$$log,^readback (lef|model) $$corner:,2); \
	done; \
	for mode in $(MODES); do for corner in ss ff; do \
	  log=$(LOG_DIR)/readback_timing_$${mode}_$$corner.log; \
	  READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_NETLIST=$(FINAL).v \
	  READBACK_SPEF=$(FINAL).spef READBACK_SDC=$(FINAL)_$$mode.sdc \
	  READBACK_LIBS="$$(test $$corner = ss && echo $(SS_LIBS) || echo $(FF_LIBS)) $(MACRO_LIBS)" \
	  READBACK_RECORD=runs/signoff.csv READBACK_NAME=$(READBACK_NAME)$$(test $$mode = func_1250 && echo _1250) \
	  READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/readback_timing.tcl > $$log 2>&1; \
	  $(call readback_result,$$log,^readback timing $$mode $$corner:,1); \
	done; done; \
	log=$(LOG_DIR)/readback_gds.log; \
	$(PYTHON_EXE) scripts/readback_gds.py $(FINAL).gds --die $(DIE_WIDTH) $(DIE_HEIGHT) \
	  --macro fakeram7_256x32=2 --macro fakeregfile_128x64=8 > $$log 2>&1; \
	$(call readback_result,$$log,^readback gds:,1); \
	echo "readback: $$passed passed, $$failed failed"; \
	test $$failed = 0

# macro plan candidates of the square
# Each candidate runs to global route in a folder of its own on the square's synthesized netlist,
# with the floorplan check on its placement. It gives a picture of its placement and a row of
# figures, which runs/plan_candidates.tsv collects.
PLAN_CANDIDATES := stacked corners_middle corners_north
PLAN_TABLE := build/plan_candidates.tsv

.PHONY: plan-candidates
plan-candidates:
	$(MAKE) LAYOUT=pacc_slice_square synth
	echo "# generated by make plan-candidates (scripts/plan_figures.tcl, scripts/plan_row.sh)" > $(PLAN_TABLE)
	printf "candidate\thpwl_um\tgrt_wirelength_um\tfirst_overflow\tfinal_overflow\ttightest_pct\tsetup_ss_ps\ttrunk_reach_um\tregional_reach_um\tengine_to_macro_um\n" >> $(PLAN_TABLE)
	for candidate in $(PLAN_CANDIDATES); do \
	  settings="LAYOUT=pacc_slice_square LAYOUT_PLAN=flow/pacc_slice_square/candidate_$$candidate.tcl BUILD=build/square_$$candidate SYNTH_DIR=build/square/synth"; \
	  flow=build/square_$$candidate/flow; \
	  $(MAKE) $$settings grt check-floorplan $$flow/4_cts.png || exit 1; \
	  DEF=$$flow/4_cts.def $(OPENROAD) -no_init -no_splash -exit scripts/plan_figures.tcl > $$flow/logs/plan_figures.log 2>&1 \
	    || { tail -5 $$flow/logs/plan_figures.log; exit 1; }; \
	  scripts/plan_row.sh $$candidate $$flow/logs/5_1_grt.log $$flow/logs/plan_figures.log >> $(PLAN_TABLE) || exit 1; \
	  convert $$flow/4_cts.png -colors 32 PNG8:runs/square_candidate_$$candidate.png; \
	done
	cp $(PLAN_TABLE) runs/plan_candidates.tsv
	column -t -s "$$(printf '\t')" runs/plan_candidates.tsv

# continuous integration
# Both layouts run through global placement with the floorplan check, and the last netlist of each
# is proved equal to the RTL.
ci-flow: check-floorplan

ci:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci
	$(SIGNOFF) run signoff/$(TOP)_1250.toml --only lock,design,bench -j 8 --out build/signoff_ci_1250
	$(SIGNOFF) run signoff/$(TOP)_square.toml --only lock,design,bench -j 8 --out build/signoff_ci_square
	$(SIGNOFF) run signoff/$(TOP)_square_1250.toml --only lock,design,bench -j 8 --out build/signoff_ci_square_1250
	$(MAKE) bank-saturation region-edges census-cases gate-mutants gate-activity gate-activity-cases \
	  bridge-handshake drain-pairs survivor-mutants mutant-proofs lane-enable
	$(MAKE) ci-flow
	$(MAKE) equiv-placed
	$(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_DIR)/3_place.def --out build/signoff_early
	$(MAKE) LAYOUT=$(SQUARE_LAYOUT) ci-flow
	$(MAKE) LAYOUT=$(SQUARE_LAYOUT) equiv-placed
	$(SIGNOFF) run signoff/$(TOP)_square.toml --early $(SQUARE_BUILD)/flow/3_place.def --out build/signoff_early_square

# Sign-off of the base and of the released square, each under every configuration of its layout.
# The released square is the one built against 800 ps, which passes under both of its
# configurations; SQUARE_LAYOUT=pacc_slice_square signs off the square built against 888.8 ps
# under its one configuration instead. Free space and cores are checked first, since a full disk
# once cost a whole run. Both layouts are made side by side, each in its own folder, and each is
# held to its release by its digests. Then every configuration runs, all side by side, each on
# an equal share of the cores.
# Each signed-off layout then gets the project's own checks and reports, the read-back of its
# hand-off views, the equivalence of its netlists with the RTL and the trial change in metal.
# Last, the bench runs that the sign-off command does not make follow. Every step after the
# space check runs, and any that fails fails the target. SIGNOFF_FLAGS can add --record for
# every configuration, SIGNOFF_FLAGS_<layout> for one layout's alone, and SIGNOFF_JOBS sets the
# cores of each run.
SQUARE_LAYOUT ?= pacc_slice_square_1250
SQUARE_BUILD = $(call layout_setting,$(SQUARE_LAYOUT),BUILD)
LAYOUTS := pacc_slice $(SQUARE_LAYOUT)
HELD_LAYOUTS = $(filter-out $(LAYOUTS),$(DIGEST_LAYOUTS))
BUILT_LAYOUTS = $(LAYOUTS) $(HELD_LAYOUTS)
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?=
SIGNOFF_FREE_GB ?= 30
LAYOUT_CHECKS := checks check-final-floorplan trunk-report risk-report readback equiv equiv-placed equiv-routed \
  census-netlists lef-compare lef-compare-cases strap-check trunk-report-fault scan-chain-list scan-chain-check scan-chain-check-cases
PROJECT_TESTS := regions-throughput drain-fast credit-margin slow-core latency-figure bank-saturation region-edges \
  census-cases gate-mutants gate-activity gate-activity-cases bridge-handshake drain-pairs survivor-mutants mutant-proofs \
  lane-enable
RUN_LOGS := build/logs

# a setting of another layout, from its own layout.mk
layout_setting = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory LAYOUT=$(1) print-$(2))
RELEASE_CONFIGS = $(foreach layout,$(LAYOUTS),$(call layout_setting,$(layout),SIGNOFF_CONFIGS))

print-%:
	@echo $($*)

# cores of each run, from the shell variable configs
signoff_share = runs=$$(echo $$configs | wc -w); cores=$$(nproc); \
	jobs=$(or $(SIGNOFF_JOBS),$$(( cores / runs > 0 ? cores / runs : 1 )))

# The command refuses -D for a variable that a configuration does not declare, so only a
# configuration with a build variable is pointed at the layout's folder.
signoff_command = $(SIGNOFF) run signoff/$(1).toml $(if $(shell grep -s '^build *=' signoff/$(1).toml),-D build=$(BUILD) )-j $(2) \
  $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(LAYOUT))

.PHONY: signoff-resources layouts signoff-runs layout-signoff-runs layout-signoff layout-checks project-tests equiv-routed
signoff:
	$(MAKE) signoff-resources
	status=0; \
	$(MAKE) layouts || status=1; \
	$(MAKE) release-digests || status=1; \
	$(MAKE) signoff-runs || status=1; \
	for layout in $(LAYOUTS); do $(MAKE) LAYOUT=$$layout layout-checks || status=1; done; \
	$(MAKE) metal-change-trials || status=1; \
	$(MAKE) project-tests || status=1; \
	exit $$status

signoff-resources:
	mkdir -p build
	free=$$(df -P -k build/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	echo "signoff: $$free GB free for build/, at least $(SIGNOFF_FREE_GB) GB needed"; \
	test $$free -ge $(SIGNOFF_FREE_GB)
	test -z "$(filter -j%,$(SIGNOFF_FLAGS) $(foreach layout,$(LAYOUTS),$(SIGNOFF_FLAGS_$(layout))))" \
	  || { echo "signoff: the cores of each run go in SIGNOFF_JOBS, not in the flags"; exit 1; }
	configs="$(RELEASE_CONFIGS)"; $(signoff_share); \
	echo "signoff: $$runs runs ($$configs) at -j $$jobs on $$cores cores"; \
	test $$((runs * jobs)) -le $$cores
	layouts="$(BUILT_LAYOUTS)"; count=$$(echo $$layouts | wc -w); cores=$$(nproc); \
	echo "signoff: $$count layouts ($$layouts) at $(THREADS) threads on $$cores cores"; \
	test $$((count * $(THREADS))) -le $$cores

# the trial change in metal on each released layout, side by side in their own folders
.PHONY: metal-change-trials
metal-change-trials:
	mkdir -p $(RUN_LOGS)
	pids=""; \
	for layout in $(LAYOUTS); do \
	  $(MAKE) LAYOUT=$$layout metal-change-trial > $(RUN_LOGS)/metal_change_$$layout.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for layout in $(LAYOUTS); do echo "== metal_change_$$layout"; grep -E "^(eco|gds merge|readback|check_floorplan|PASS|FAIL|SIGNOFF)" $(RUN_LOGS)/metal_change_$$layout.log; done; \
	exit $$status

layouts:
	mkdir -p $(RUN_LOGS)
	pids=""; \
	for layout in $(BUILT_LAYOUTS); do \
	  $(MAKE) LAYOUT=$$layout gds > $(RUN_LOGS)/layout_$$layout.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for layout in $(BUILT_LAYOUTS); do echo "== layout_$$layout"; tail -4 $(RUN_LOGS)/layout_$$layout.log; done; \
	exit $$status

signoff-runs:
	configs="$(RELEASE_CONFIGS)"; $(signoff_share); \
	pids=""; \
	for layout in $(LAYOUTS); do \
	  $(MAKE) LAYOUT=$$layout SIGNOFF_JOBS=$$jobs layout-signoff-runs & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# this layout's configurations side by side, each with its verdict when all are done
layout-signoff-runs:
	mkdir -p $(RUN_LOGS)
	pids=""; \
	$(foreach config,$(SIGNOFF_CONFIGS),$(call signoff_command,$(config),$(or $(SIGNOFF_JOBS),$(THREADS))) \
	  > $(RUN_LOGS)/signoff_$(config).log 2>&1 & pids="$$pids $$!"; ) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do grep -v "^        note" $(RUN_LOGS)/signoff_$$config.log; done; \
	exit $$status

# one layout's sign-off and checks, while working on it
layout-signoff: $(FLOW_DIR)/6_final.gds
	status=0; \
	$(MAKE) layout-signoff-runs || status=1; \
	$(MAKE) layout-checks || status=1; \
	exit $$status

equiv-routed:
	$(MAKE) equiv-placed PLACED_NETLIST=$(FLOW_DIR)/6_final.v

layout-checks:
	status=0; for target in $(LAYOUT_CHECKS); do $(MAKE) $$target || status=1; done; exit $$status

project-tests:
	status=0; for target in $(PROJECT_TESTS); do $(MAKE) $$target || status=1; done; exit $$status
