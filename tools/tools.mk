THREADS ?= 4
TOP := pacc_slice

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("designs/$(TOP).json"))["files"])' 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("designs/$(TOP).json"))["bench"]["files"])' 2>/dev/null)
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("designs/$(TOP).json"))["bench"]["top"])' 2>/dev/null)

# kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS := RVT LVT SLVT
VT_TAGS := R L SL
MACROS := fakeram7_256x32 fakeregfile_128x64
SS_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# The first Liberty file sets the time unit, so the macros, which count in ns, come last.
SYNTH_LIBS := $(SS_LIBS) $(MACRO_LIBS)
SYNTH_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# tool commands
SYNTH_EXE := gatesyn
EQUIV_EXE := eqcheck
SIM_EXE := poppy
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
SIM_RUN = $(SIM_EXE) sim --threads $(THREADS)

# layout hooks
TRUNK_HOOK := tools/hooks/trunk.tcl
ECO_CHECK_HOOK := tools/hooks/eco_check.tcl

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_SDC := $(GRADE_SDC)
SYNTH_DEPENDS := tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) constraints/$(TOP).common.sdc constraints/$(TOP).operation.sdc designs/$(TOP).json

synth_env = SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_SDC=$(SYNTH_SDC) \
  SYNTH_FILES="$(or $(3),$(RTL_FILES))" SYNTH_READ_OPTIONS="$(2)" \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" THREADS=$(THREADS)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DEPENDS)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	$(call synth_env,$(SYNTH_DIR),) $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log
	$(call check_gates,$@)

# synthesis into a folder of its own from the files given, with the same script and settings
synthesize = mkdir -p $(1); rm -rf $(1)/stages; \
	$(call synth_env,$(1),,$(2)) $(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }; \
	grep -h "FLOW-04[0-2]" $(1)/synth.log

# The four regional gates must come out as written, one ICG each, and so must every local and
# port gate: 12 in the input region and 64 in the banks region, none copied.
CLOCK_GATES := u_gate_input u_gate_banks u_gate_drain u_gate_classifier
LOCAL_GATES := 76
check_gates = for gate in $(CLOCK_GATES); do \
	  test "$$(grep -c -F "$$gate.u_icg " $(1))" = 1 || { echo "$(1): $$gate.u_icg missing or repeated"; rm -f $(1); exit 1; }; \
	done; \
	test "$$(grep -c "^ *ICG" $(1))" = $$((4 + $(LOCAL_GATES))) || { echo "$(1): other than $$((4 + $(LOCAL_GATES))) clock gates"; rm -f $(1); exit 1; }; \
	test "$$(grep "^ *ICG" $(1) | grep -c -E "u_(local|port)_[a-z0-9_]+(\\[[0-9]+\\])?\.u_icg ")" = $(LOCAL_GATES) \
	  || { echo "$(1): other than $(LOCAL_GATES) local and port gates"; rm -f $(1); exit 1; }; \
	test -z "$$(grep "^ *ICG" $(1) | awk '{ print $$2 }' | sort | uniq -d)" || { echo "$(1): a clock gate is repeated"; rm -f $(1); exit 1; }

# region study: standard cells of the synthesized netlist for each REGIONS value
SIZE_DIR := $(SYNTH_DIR)/size
REGIONS_RANGE := 4 5 6 7 8 9 10 11 12

$(SIZE_DIR)/regions_%/$(TOP).v: $(SYNTH_DEPENDS)
	mkdir -p $(@D)
	$(call synth_env,$(@D),-parameter REGIONS=$*) $(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)

$(SIZE_DIR)/regions.tsv: $(foreach count,$(REGIONS_RANGE),$(SIZE_DIR)/regions_$(count)/$(TOP).v)
	printf "regions\tstandard_cells\tregisters\tcell_area_um2\tslvt_cells\n" > $@
	for count in $(REGIONS_RANGE); do \
	  awk -v regions=$$count '$$1 == "registers" { registers = $$2 } \
	    $$3 == "cells" { cells = $$1; area = $$2 } $$3 ~ /^fake/ { cells -= $$1; area -= $$2 } $$3 ~ /_SL$$/ { slvt += $$1 } \
	    END { printf "%d\t%d\t%d\t%.0f\t%d\n", regions, cells, registers, area, slvt }' \
	    $(SIZE_DIR)/regions_$$count/results.rpt $(SIZE_DIR)/regions_$$count/cells.rpt >> $@; \
	done
	cat $@

.PHONY: size
size: $(SIZE_DIR)/regions.tsv

# equivalence of the synthesized netlist with the RTL
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# folder under build with its inputs one level down.
EQUIV_DIR = $(realpath build)$(patsubst build%,%,$(BUILD))/equiv/$(1)
EQUIV_LIBS := $(SS_LIBS) $(MACRO_LIBS)
equiv_job = sed -e 's|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|; s|,]|]|' \
  -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(1)/job.yaml

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	rm -rf $(BUILD)/equiv/synth
	mkdir -p $(BUILD)/equiv/synth/in
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --findings $(BUILD)/equiv/synth/in/findings.txt \
	  -o $(BUILD)/equiv/synth/in/ref.v $(RTL_FILES) > $(BUILD)/equiv/synth/ref.log 2>&1 \
	  || (tail -20 $(BUILD)/equiv/synth/ref.log; exit 1)
	cp $(SYNTH_NETLIST) $(BUILD)/equiv/synth/in/net.v
	cp -r $(SYNTH_STAGES) $(BUILD)/equiv/synth/in/stages
	$(call equiv_job,$(BUILD)/equiv/synth)
	cd $(call EQUIV_DIR,synth) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck.out; echo "equivalence exit $$status"; exit $$status

# equivalence of the placed netlist with the RTL
# Stitching drives the scan outputs from the chains, so they leave the reference and a copy of
# the netlist. Each netlist gets its own folder, named after it.
PLACED_NETLIST ?= $(BUILD)/flow/3_place.v
PLACED_NAME ?= $(basename $(notdir $(PLACED_NETLIST)))
PLACED_DIR := $(BUILD)/equiv/$(PLACED_NAME)

.PHONY: equiv-placed
equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(PLACED_DIR)
	mkdir -p $(PLACED_DIR)/in
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(PLACED_DIR)/in/findings.txt -o $(PLACED_DIR)/in/ref.v $(RTL_FILES) \
	  > $(PLACED_DIR)/ref.log 2>&1 || (tail -20 $(PLACED_DIR)/ref.log; exit 1)
	python3 scripts/drop_output_port.py scan_out $(PLACED_NETLIST) > $(PLACED_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(PLACED_DIR)/in/stages
	$(call equiv_job,$(PLACED_DIR))
	cd $(call EQUIV_DIR,$(PLACED_NAME)) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck.out; echo "equivalence exit $$status"; exit $$status

# testbench on the simulator
TEST ?= workload
SEED ?= 1

.PHONY: sim
sim:
	mkdir -p build/sim
	$(SIM_RUN) --top $(BENCH_TOP) --seed $(SEED) $(RTL_FILES) $(BENCH_FILES) +test=$(TEST) +period_ns=0.8888 \
	  > build/sim/$(TEST).log 2>&1; status=$$?; tail -20 build/sim/$(TEST).log; exit $$status

# command lines of the project's own checks
include tools/checks.mk
