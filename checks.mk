CHECKS_DIR := $(BUILD)/checks
CHECK_STAGE ?= $(if $(wildcard $(FLOW_DIR)/6_final.v),6_final,3_place)
CHECK_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE).v
CHECK_DEF ?= $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_SPEF ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(FLOW_DIR)/6_final.spef,none)
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.tsv
CHECK_RTL_FILES ?= $(RTL_FILES)
CHECK_BENCH_FILES ?= $(BENCH_FILES)

CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS := sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv
RTL_MODELS := sim/ICGx2_ASAP7_75t_R.sv $(MACRO_MODELS)

.PHONY: checks check-scan check-reset-x check-slvt check-power
checks:
	status=0; \
	for target in check-scan check-reset-x check-slvt check-power; do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

$(CELL_MODELS): scripts/kit_cell_models.sh
	mkdir -p $(@D)
	scripts/kit_cell_models.sh $@

need_file = test -f $(1) || { echo "missing $(1)"; exit 1; }

# scan shift through every chain
# Spare flops are not counted, since they stay outside the chains until an ECO uses one.
check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan
	$(call need_file,$(CHECK_NETLIST))
	$(call need_file,$(SCAN_CHAINS))
	scan_flops=$$(grep -E '^\s*SDF[HL]x[0-9]+_ASAP7_75t_' $(CHECK_NETLIST) | grep -cvE '^\s*\S+\s+spare_'); \
	plain_flops=$$(grep -cE '^\s*(DFF|DHL|DLL)\w*_ASAP7_75t_' $(CHECK_NETLIST)); \
	$(call check_sim_gates,scan_shift_tb) $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) \
	  tests/scan/scan_shift_tb.sv +chains=$(SCAN_CHAINS) +scan_flops=$$scan_flops +plain_flops=$$plain_flops \
	  > $(CHECKS_DIR)/scan/shift.log 2>&1; \
	status=$$?; tail -14 $(CHECKS_DIR)/scan/shift.log; \
	test $$status = 0 && grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan/shift.log

# reset from an unknown start, on the RTL and on the netlists
RESET_X_NETLISTS ?= $(SYNTH_NETLIST) $(CHECK_NETLIST)

check-reset-x: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/reset_x
	$(call check_sim,reset_x_tb) $(CHECK_RTL_FILES) $(RTL_MODELS) tests/reset_x/reset_x_tb.sv \
	  > $(CHECKS_DIR)/reset_x/rtl.log 2>&1; \
	status=$$?; echo "rtl: $$(tail -2 $(CHECKS_DIR)/reset_x/rtl.log | tr '\n' ' ')"; \
	test $$status = 0 && grep -q '^RESET X PASS' $(CHECKS_DIR)/reset_x/rtl.log
	for netlist in $(RESET_X_NETLISTS); do \
	  test -f $$netlist || { echo "missing $$netlist"; exit 1; }; \
	  log=$(CHECKS_DIR)/reset_x/$$(basename $$netlist .v).log; \
	  $(call check_sim_gates,reset_x_tb) $(CELL_MODELS) $(MACRO_MODELS) $$netlist tests/reset_x/reset_x_tb.sv \
	    > $$log 2>&1; \
	  status=$$?; echo "$$netlist: $$(tail -2 $$log | tr '\n' ' ')"; \
	  test $$status = 0 && grep -q '^RESET X PASS' $$log || exit 1; \
	done

# SLVT share of the standard cells
check-slvt:
	scripts/slvt_share.tcl $(CHECK_DEF) -limit 35

# idle against full-load standard-cell power, typical corner, at both grades
# Each grade's bench runs at its own clk_core period and its power is read with its own
# constraints.
POWER_DIR := $(CHECKS_DIR)/power/$(basename $(notdir $(CHECK_NETLIST)))
POWER_BENCH := $(filter-out sim/% %/sim/%,$(CHECK_BENCH_FILES))
POWER_PERIOD_NS_func := 0.8888
POWER_PERIOD_NS_func_1250 := 0.8
TT_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

# The first run gives the window from its FIGURE lines, and a second run of the same netlist
# dumps that window alone. The stem is the grade's folder and the run's name.
$(POWER_DIR)/%.vcd: $(CELL_MODELS) $(CHECK_NETLIST) $(POWER_BENCH) tests/power/power_activity.sv
	mkdir -p $(@D)
	$(call check_sim_gates,$(BENCH_TOP)) $(CELL_MODELS) $(MACRO_MODELS) $(POWER_BENCH) $(CHECK_NETLIST) \
	  +test=$(*F) +seed=1 +period_ns=$(POWER_PERIOD_NS_$(*D)) > $(POWER_DIR)/$*.log 2>&1; \
	status=$$?; tail -3 $(POWER_DIR)/$*.log; test $$status = 0
	window=$$(scripts/bench_window.sh $(POWER_DIR)/$*.log $(*F)) || exit 1; \
	$(call check_sim_gates,power_activity) $(CELL_MODELS) $(MACRO_MODELS) $(POWER_BENCH) $(CHECK_NETLIST) \
	  tests/power/power_activity.sv +test=$(*F) +seed=1 +period_ns=$(POWER_PERIOD_NS_$(*D)) +dump_file=$@ $$window \
	  > $(POWER_DIR)/$*.dump.log 2>&1 || { rm -f $@; tail -3 $(POWER_DIR)/$*.dump.log; exit 1; }

check-power: $(foreach grade,$(POWER_GRADES),$(POWER_DIR)/$(grade)/idle.vcd $(POWER_DIR)/$(grade)/workload.vcd)
	$(call need_file,$(CHECK_DEF))
	status=0; \
	for grade in $(POWER_GRADES); do \
	  log=$(POWER_DIR)/$$grade/power.log; \
	  POWER_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" POWER_LIBS="$(TT_LIBS) $(MACRO_LIBS)" \
	  POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_SDC=constraints/$(TOP).$$grade.sdc \
	  POWER_RC=$(PLATFORM_DIR)/setRC.tcl POWER_SCOPE=power_activity/bench/dut \
	  POWER_IDLE_VCD=$(POWER_DIR)/$$grade/idle.vcd POWER_LOAD_VCD=$(POWER_DIR)/$$grade/workload.vcd POWER_LIMIT=15 \
	  $(call check_power_run) scripts/power_ratio.tcl > $$log 2>&1; \
	  code=$$?; echo "$$grade:"; grep -v '^\[\|^read ' $$log | tail -12; \
	  test $$code = 0 && grep -q '^IDLE POWER PASS' $$log || status=1; \
	done; \
	exit $$status
