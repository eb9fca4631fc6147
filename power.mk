# standard-cell power of the workload window by group, unit and register group
# POWER_BREAKDOWN_BUILD can name another build folder of the same layout (a release build, for
# instance), whose final layout and power check dumps are then read in place. The register table,
# written from the RTL, gives each register's reset, kind and candidate flag.
POWER_BREAKDOWN_BUILD ?= $(BUILD)
POWER_BREAKDOWN_DIR ?= $(BUILD)/power_breakdown
POWER_REGISTERS ?= tests/power/register_groups.tsv

ifeq ($(POWER_BREAKDOWN_BUILD),$(BUILD))
BREAKDOWN_DEF := $(CHECK_DEF)
BREAKDOWN_SPEF := $(CHECK_SPEF)
BREAKDOWN_NETLIST := $(CHECK_NETLIST)
BREAKDOWN_DUMPS := $(POWER_DIR)
else
BREAKDOWN_DEF := $(POWER_BREAKDOWN_BUILD)/flow/6_final.def
BREAKDOWN_SPEF := $(POWER_BREAKDOWN_BUILD)/flow/6_final.spef
BREAKDOWN_NETLIST := $(POWER_BREAKDOWN_BUILD)/flow/6_final.v
BREAKDOWN_DUMPS := $(POWER_BREAKDOWN_BUILD)/checks/power/6_final
endif

# RTL dump of the workload window
# The RTL runs the same bench with the simulation models in place of the cells, so every RTL
# signal keeps its name and the gate table's enables can be read from it. Its window must be
# the one the netlist dump covers.
POWER_LOCAL_GATES ?= tests/power/local_gates.tsv
RTL_DUMPS := $(foreach grade,$(POWER_GRADES),$(POWER_BREAKDOWN_DIR)/$(grade)/rtl/workload.vcd)

$(POWER_BREAKDOWN_DIR)/%/rtl/workload.vcd: $(RTL_FILES) $(RTL_MODELS) $(POWER_BENCH) tests/power/power_activity.sv
	mkdir -p $(@D)
	$(call need_file,$(BREAKDOWN_DUMPS)/$*/workload.log)
	$(call check_sim,$(BENCH_TOP)) $(RTL_MODELS) $(POWER_BENCH) $(RTL_FILES) \
	  +test=workload +seed=1 +period_ns=$(POWER_PERIOD_NS_$*) > $(@D)/workload.log 2>&1; \
	status=$$?; tail -3 $(@D)/workload.log; test $$status = 0
	window=$$(scripts/bench_window.sh $(@D)/workload.log workload) || exit 1; \
	netlist_window=$$(scripts/bench_window.sh $(BREAKDOWN_DUMPS)/$*/workload.log workload) || exit 1; \
	echo "$*: rtl window $$window, netlist window $$netlist_window"; \
	test "$$window" = "$$netlist_window" || { echo "$*: the RTL run's window differs from the netlist dump's"; exit 1; }; \
	$(call check_sim,power_activity) $(RTL_MODELS) $(POWER_BENCH) $(RTL_FILES) tests/power/power_activity.sv \
	  +test=workload +seed=1 +period_ns=$(POWER_PERIOD_NS_$*) +dump_file=$@ $$window \
	  > $(@D)/workload.dump.log 2>&1 || { rm -f $@; tail -3 $(@D)/workload.dump.log; exit 1; }

.PHONY: power-rtl-dump power-breakdown
power-rtl-dump: $(RTL_DUMPS)

power-breakdown: $(RTL_DUMPS)
	test -n "$(POWER_REGISTERS)" || { echo "power-breakdown needs POWER_REGISTERS=<register table>"; exit 1; }
	$(call need_file,$(POWER_REGISTERS))
	$(call need_file,$(BREAKDOWN_DEF))
	$(call need_file,$(BREAKDOWN_NETLIST))
	$(call need_file,$(POWER_LOCAL_GATES))
	for grade in $(POWER_GRADES); do \
	  out=$(POWER_BREAKDOWN_DIR)/$$grade; \
	  dump=$(BREAKDOWN_DUMPS)/$$grade/workload.vcd; \
	  test -f $$dump || { echo "missing $$dump"; exit 1; }; \
	  mkdir -p $$out; \
	  POWER_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" POWER_LIBS="$(TT_LIBS) $(MACRO_LIBS)" \
	  POWER_DEF=$(BREAKDOWN_DEF) POWER_SPEF=$(BREAKDOWN_SPEF) POWER_SDC=constraints/$(TOP).$$grade.sdc \
	  POWER_RC=$(PLATFORM_DIR)/setRC.tcl POWER_SCOPE=power_activity/bench/dut POWER_LOAD_VCD=$$dump \
	  POWER_OUT=$$out/instances $(call check_power_run) scripts/power_breakdown.tcl > $$out/breakdown.log 2>&1; \
	  code=$$?; echo "$$grade:"; grep -v '^\[\|^read ' $$out/breakdown.log | tail -9; \
	  test $$code = 0 && grep -q '^POWER BREAKDOWN DONE' $$out/breakdown.log || exit 1; \
	  python3 scripts/power_groups.py --breakdown $$out/instances --netlist $(BREAKDOWN_NETLIST) --vcd $$dump \
	    --rtl-vcd $$out/rtl/workload.vcd --registers $(POWER_REGISTERS) --gates $(POWER_LOCAL_GATES) \
	    --out $$out --label "$(LAYOUT) $$grade" || exit 1; \
	done
