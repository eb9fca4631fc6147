include tools/tools.mk
include flow/config.mk
include checks.mk
include flow/back.mk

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

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(CONSTRAINTS) flow/config.mk flow/setup.tcl $(addprefix flow/$(TOP)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl)
PLACE_INPUTS := $(FLOW_DIR)/2_floorplan.stamp $(CONSTRAINTS) flow/config.mk flow/setup.tcl flow/report.tcl flow/congestion.tcl $(addprefix flow/$(TOP)/,place.tcl scan.tcl)

$(FLOW_DIR)/2_floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS),$(PNR_EXE) $(PLATFORM_DIR) outline $(CORE_ROWS) $(DIE_WIDTH))

$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.stamp FORCE
	$(call update_stamp,$(PLACE_INPUTS),$(PNR_EXE) $(PLATFORM_DIR))

# floorplan, power grid and scan flops
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	mkdir -p $(LOG_DIR)
	RESULTS=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC) CORE_ROWS=$(CORE_ROWS) DIE_WIDTH=$(DIE_WIDTH) \
	  $(PNR_RUN) flow/$(TOP)/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/2_floorplan.log; rm -f $@; exit 1; }
	grep -E "^(outline|power grid|scan):" $(LOG_DIR)/2_floorplan.log

# placement, scan chains and timing repair, with reports in both modes
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp $(FLOW_DIR)/2_floorplan.odb
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	RESULTS=$(FLOW_DIR) SDC=$(FLOW_SDC) \
	  $(PNR_RUN) flow/$(TOP)/place.tcl > $(LOG_DIR)/3_place.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/3_place.log; rm -f $@; exit 1; }
	grep -E "^(clock gate|scan):" $(LOG_DIR)/3_place.log
	for mode in flow $(MODES); do \
	  REPORTS=$(REPORT_DIR) REPORT_PREFIX=place_$$mode DATABASE=$@ SDC=constraints/$(TOP).$$mode.sdc \
	  REQUIRE_CONSTRAINED=$$(test $$mode = flow && echo 1 || echo 0) \
	    $(PNR_RUN) flow/report.tcl > $(LOG_DIR)/3_place_$$mode.log 2>&1 \
	    || { grep "^constraints:" $(LOG_DIR)/3_place_$$mode.log; tail -5 $(LOG_DIR)/3_place_$$mode.log; rm -f $@; exit 1; }; \
	  echo "$$mode:"; cat $(REPORT_DIR)/place_$${mode}_summary.rpt; \
	done
	REPORTS=$(REPORT_DIR) DATABASE=$@ $(PNR_RUN) flow/congestion.tcl > $(LOG_DIR)/3_place_congestion.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/3_place_congestion.log; rm -f $@; exit 1; }

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v $(FLOW_DIR)/scan_chains.tsv: $(FLOW_DIR)/3_place.odb ;

# floorplan and scan check, on the placed design and on the final one
floorplan_check = QT_QPA_PLATFORM=offscreen STAGE=$(1) FLOW_DIR=flow DEF=$(2) \
	  DENSITY_MAP=$(REPORT_DIR)/$(1)_density.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_$(1).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO|check_floorplan)" $(LOG_DIR)/check_floorplan_$(1).log | grep -v "^PASS macro_"; \
	  grep -q "^check_floorplan: 0 failed" $(LOG_DIR)/check_floorplan_$(1).log && exit $$status || exit 1

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(call floorplan_check,place,$(FLOW_DIR)/3_place.def)

check-final-floorplan: $(FLOW_DIR)/6_final.odb
	$(call floorplan_check,final,$(FLOW_DIR)/6_final.def)

# pictures of the placed and the final design
picture: $(FLOW_DIR)/3_place.png
final-picture: $(FLOW_DIR)/6_final.png
	convert $< -colors 32 PNG8:runs/final.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/$*.def IMAGE=$(abspath $@) WIDTH=720 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture_$*.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/picture_$*.log; exit 1; }
	test -s $@

# continuous integration
ci-flow: check-floorplan

ci:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci
	$(MAKE) ci-flow
	$(MAKE) equiv-placed
	$(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_DIR)/3_place.def --out build/signoff_early

# Sign-off of the final layout is followed by the project's own checks. Every step runs, and
# any that fails fails the target. SIGNOFF_FLAGS can add --record.
SIGNOFF_FLAGS ?= -j $(THREADS)

signoff: $(FLOW_DIR)/6_final.gds
	status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	for target in checks check-final-floorplan trunk-report; do $(MAKE) $$target || status=1; done; \
	exit $$status
