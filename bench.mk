BENCH_DIR ?= build/bench

# throughput at several region counts
# The slice's REGIONS is set by a configuration, so the bench overrides no parameter and
# follows the count that the ID register reports. The traffic starts at a fixed phase of
# clk_fab, so the figures must be equal. REGIONS_PLUSARGS_N adds plusargs to the run at N.
REGIONS_DIR := $(BENCH_DIR)/regions
REGIONS_CHECKED ?= 4 8 12
REGIONS_FIGURES := photon_updates_per_kcycle drain_cycles

regions_run = $(call check_sim,pacc_slice_regions) $(call sim_define,REGIONS_UNDER_TEST=$(1)) \
  $(RTL_FILES) $(BENCH_FILES) tests/regions/regions_config.sv \
  +test=workload +seed=1 $(REGIONS_PLUSARGS_$(1)) +period_ns=0.8888 \
  > $(REGIONS_DIR)/regions_$(1).log 2>&1 || echo "simulator exit $$?" >> $(REGIONS_DIR)/regions_$(1).log;

.PHONY: regions-throughput
regions-throughput:
	rm -rf $(REGIONS_DIR)
	mkdir -p $(REGIONS_DIR)
	$(foreach count,$(REGIONS_CHECKED),$(call regions_run,$(count)))
	DRAIN_CYCLES_MAX=$(DRAIN_CYCLES_MAX) scripts/regions_throughput.sh "$(REGIONS_FIGURES)" $(foreach count,$(REGIONS_CHECKED),$(REGIONS_DIR)/regions_$(count).log)

# the workload at a clk_core period of 0.752 ns (1.33 GHz)
# The slot count of the result FIFO must hold the drain at one pixel a cycle up to this clock,
# since the part of the credit loop spent in clk_fab grows in clk_core cycles. The bench asserts
# the rate on every packet streamed with axis_tready high.
DRAIN_FAST_DIR := $(BENCH_DIR)/drain_fast
DRAIN_FAST_PERIOD_NS ?= 0.752
DRAIN_CYCLES_MAX ?= 1100

.PHONY: drain-fast
drain-fast:
	rm -rf $(DRAIN_FAST_DIR)
	mkdir -p $(DRAIN_FAST_DIR)
	$(call check_sim,$(BENCH_TOP)) $(RTL_FILES) $(BENCH_FILES) +test=workload +seed=1 +period_ns=$(DRAIN_FAST_PERIOD_NS) \
	  > $(DRAIN_FAST_DIR)/workload.log 2>&1 || echo "simulator exit $$?" >> $(DRAIN_FAST_DIR)/workload.log
	scripts/drain_rate.sh $(DRAIN_FAST_DIR)/workload.log $(DRAIN_CYCLES_MAX) $(DRAIN_FAST_PERIOD_NS)

# the credit loop's margin, at both grades and at 0.752 ns
# A checker bound to the drain reports the most pixel slots held at an issue during a sweep and
# the cycles that waited on credit. The loop may grow by CREDIT_MARGIN cycles before the rate drops.
CREDIT_DIR := $(BENCH_DIR)/credit
CREDIT_PERIODS_NS ?= 0.8888 0.8 0.752
CREDIT_MARGIN ?= 2

.PHONY: credit-margin
credit-margin:
	rm -rf $(CREDIT_DIR)
	mkdir -p $(CREDIT_DIR)
	$(foreach period,$(CREDIT_PERIODS_NS),$(call check_sim,$(BENCH_TOP)) $(RTL_FILES) $(BENCH_FILES) \
	  tests/credit/credit_watch.sv +test=workload +seed=1 +period_ns=$(period) \
	  > $(CREDIT_DIR)/workload_$(period).log 2>&1 || echo "simulator exit $$?" >> $(CREDIT_DIR)/workload_$(period).log;)
	scripts/credit_margin.sh $(CREDIT_MARGIN) $(foreach period,$(CREDIT_PERIODS_NS),$(CREDIT_DIR)/workload_$(period).log)

# largest port-to-bank latency over the bench runs of the 1.25 GHz grade
# A checker bound to the latency monitor keeps the largest latency at the writes that the
# monitor's bound judges. The runs and their plusargs are those of LATENCY_DESIGN. They go
# LATENCY_JOBS at a time on one thread each, to stay within THREADS.
LATENCY_DIR := $(BENCH_DIR)/latency
LATENCY_DESIGN ?= designs/$(TOP)_1250.json
LATENCY_MAX ?= 10
LATENCY_JOBS := $(THREADS)
LATENCY_FILES = $(shell python3 -c 'import json; design = json.load(open("$(LATENCY_DESIGN)")); \
  print(*design["files"], *design["bench"]["files"])')

.PHONY: latency-figure
latency-figure: override THREADS = 1
latency-figure:
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	python3 -c 'import json, sys; [print(args.split()[0].removeprefix("+test="), *args.split()) \
	  for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(LATENCY_DESIGN) > $(LATENCY_DIR)/runs.txt
	xargs -r -P $(LATENCY_JOBS) -L 1 sh -c '$(call check_sim,$(BENCH_TOP)) $(LATENCY_FILES) tests/latency/latency_watch.sv "$$@" \
	  > $(LATENCY_DIR)/$$0.log 2>&1 || echo "simulator exit $$?" >> $(LATENCY_DIR)/$$0.log' < $(LATENCY_DIR)/runs.txt
	LATENCY_MAX=$(LATENCY_MAX) scripts/latency_figure.sh $$(awk '{ print "$(LATENCY_DIR)/" $$1 ".log" }' $(LATENCY_DIR)/runs.txt)

# backpressure with clk_core slower than clk_fab
# Several reads can then fall between two clk_core edges, so the FIFO's free words must take the
# read pointer's steps whole, across the wrap too.
SLOW_CORE_DIR := $(BENCH_DIR)/slow_core
SLOW_CORE_PERIOD_NS ?= 1.5

.PHONY: slow-core
slow-core:
	rm -rf $(SLOW_CORE_DIR)
	mkdir -p $(SLOW_CORE_DIR)
	$(call check_sim,$(BENCH_TOP)) $(RTL_FILES) $(BENCH_FILES) +test=backpressure +seed=1 +period_ns=$(SLOW_CORE_PERIOD_NS) \
	  > $(SLOW_CORE_DIR)/backpressure.log 2>&1 || echo "simulator exit $$?" >> $(SLOW_CORE_DIR)/backpressure.log
	grep -E "^clk_core period|drain rate checked|^last pair" $(SLOW_CORE_DIR)/backpressure.log
	grep -qx "clk_core period $(SLOW_CORE_PERIOD_NS)0* ns" $(SLOW_CORE_DIR)/backpressure.log \
	  || { echo "slow-core: the run was not at $(SLOW_CORE_PERIOD_NS) ns"; exit 1; }
	test "$$(tail -n 1 $(SLOW_CORE_DIR)/backpressure.log)" = "BENCH PASS" \
	  || { grep -m 3 ERROR $(SLOW_CORE_DIR)/backpressure.log; echo "slow-core: FAIL"; exit 1; }
	echo "slow-core: PASS"

# focused runs of the bank engine and the classifier
# UNIT_RTL names the folder that the unit under test is read from.
UNIT_RTL ?= rtl
UNIT_MEMORY := $(filter %/fakeregfile_128x64.sv,$(BENCH_FILES))
UNIT_GATE = $(UNIT_RTL)/clock_gate.sv $(filter %/ICGx2_ASAP7_75t_R.sv,$(BENCH_FILES))

# saturation from every forwarding source of a bank
# The bench saturates a pixel with an update in every cycle, so only the result register ever
# feeds a near-full word there. This run leaves gaps of zero to four cycles, checks the registered
# drop against the rule taken from the selected count, and compares every drained word with a model.
BANK_SATURATION_DIR := $(BENCH_DIR)/bank_saturation

.PHONY: bank-saturation
bank-saturation:
	rm -rf $(BANK_SATURATION_DIR)
	mkdir -p $(BANK_SATURATION_DIR)
	$(call check_sim,bank_saturation_tb) $(UNIT_GATE) $(UNIT_RTL)/bank_ram.sv $(UNIT_RTL)/bank_engine.sv $(UNIT_MEMORY) \
	  tests/bank_saturation/drop_watch.sv tests/bank_saturation/bank_saturation_tb.sv \
	  > $(BANK_SATURATION_DIR)/run.log 2>&1 || echo "simulator exit $$?" >> $(BANK_SATURATION_DIR)/run.log
	grep -E "^bank saturation|^drop check|^simulator exit" $(BANK_SATURATION_DIR)/run.log
	grep -qx "BANK SATURATION PASS" $(BANK_SATURATION_DIR)/run.log \
	  && ! grep -q -e "^ERROR" -e "^simulator exit" $(BANK_SATURATION_DIR)/run.log \
	  || { grep -m 3 ERROR $(BANK_SATURATION_DIR)/run.log; echo "bank-saturation: FAIL"; exit 1; }
	echo "bank-saturation: PASS"

# region edges over the whole range of g and s
# In the bench a pixel comes near a circle only within about 1,300 of its centre on each axis, or
# inside the circle that covers the whole plane, so no label there depends on the ninth bit of the
# upper part of the cross product.
REGION_EDGES_DIR := $(BENCH_DIR)/region_edges

.PHONY: region-edges
region-edges:
	rm -rf $(REGION_EDGES_DIR)
	mkdir -p $(REGION_EDGES_DIR)
	$(call check_sim,region_edges_tb) $(UNIT_RTL)/region_classifier.sv tests/region_edges/region_edges_tb.sv \
	  > $(REGION_EDGES_DIR)/run.log 2>&1 || echo "simulator exit $$?" >> $(REGION_EDGES_DIR)/run.log
	grep -E "^region edges|^simulator exit" $(REGION_EDGES_DIR)/run.log
	grep -qx "REGION EDGES PASS" $(REGION_EDGES_DIR)/run.log \
	  && ! grep -q -e "^ERROR" -e "^simulator exit" $(REGION_EDGES_DIR)/run.log \
	  || { grep -m 3 ERROR $(REGION_EDGES_DIR)/run.log; echo "region-edges: FAIL"; exit 1; }
	echo "region-edges: PASS"

# clock gate census and bank port cases on scratch copies of the RTL
# Each row of the table names a patch applied to a copy of rtl/, or '-' for the RTL as it stands,
# and each copy runs one test with the gate and port checkers bound. The census must fail a second
# banks gate, a gate in a unit that no region serves and a local gate whose test enable is tied
# low or high, and pass the local and port gates of the RTL. The port checker must fail a read of
# the word being written.
CENSUS_DIR := $(BENCH_DIR)/census
CENSUS_TABLE := tests/cases/census.tsv
CENSUS_CASES = $(shell tail -n +2 $(CENSUS_TABLE) | cut -f 1)
CENSUS_TEST ?= conflicts
PORT_WATCH_FILES := tests/ports/bank_port_watch.sv tests/ports/bank_port_bind.sv
CENSUS_BENCH_FILES := $(filter-out tb/pacc_slice_tb.sv,$(BENCH_FILES)) tb/gate_bind.sv $(PORT_WATCH_FILES) tb/pacc_slice_tb.sv

census_patch = $(shell awk -F '\t' '$$1 == "$(1)" { print $$2 }' $(CENSUS_TABLE))

# A patch that no longer fits must fail here rather than land on other lines, so it is applied
# with no fuzz.
copy_rtl = mkdir -p $(2) && cp -r rtl $(2)/ \
  && { test "$(3)" = - || patch -s -p1 --batch --forward --fuzz=0 -d $(2) < tests/cases/$(3); } \
  || { echo "$(1): the patch $(3) does not apply"; exit 1; };

census_run = $(call copy_rtl,census case $(1),$(CENSUS_DIR)/$(1),$(call census_patch,$(1))) \
  $(call check_sim,$(BENCH_TOP)) $(addprefix $(CENSUS_DIR)/$(1)/,$(RTL_FILES)) $(CENSUS_BENCH_FILES) \
  +test=$(CENSUS_TEST) +seed=1 +period_ns=0.8888 \
  > $(CENSUS_DIR)/$(1)/bench.log 2>&1 || echo "simulator exit $$?" >> $(CENSUS_DIR)/$(1)/bench.log;

.PHONY: census-cases
census-cases:
	rm -rf $(CENSUS_DIR)
	mkdir -p $(CENSUS_DIR)
	$(foreach case,$(CENSUS_CASES),$(call census_run,$(case)))
	scripts/cases.sh census $(CENSUS_TABLE) $(CENSUS_DIR)

# the census and the gate rules on a netlist, over every run of the bench
CENSUS_NETLISTS ?= $(SYNTH_NETLIST) $(CHECK_NETLIST)
CENSUS_NETLIST_DIR := $(CHECKS_DIR)/census
CENSUS_NETLIST_TESTS ?= workload idle conflicts saturation backpressure ring markers reset_core+reset_window \
  reset_fab reset_ring reset_all reset_crossing
CENSUS_NETLIST_BENCH := $(filter-out sim/% tb/pacc_slice_tb.sv,$(BENCH_FILES)) tb/gate_bind.sv $(PORT_WATCH_FILES) tb/pacc_slice_tb.sv
CENSUS_NETLIST_LINE := clock gate census: input 1 regional 12 local banks 1 regional 64 local drain 1 regional 0 local classifier 1 regional 0 local, 0 in no region

.PHONY: census-netlists
census-netlists: $(CELL_MODELS)
	rm -rf $(CENSUS_NETLIST_DIR)
	mkdir -p $(CENSUS_NETLIST_DIR)
	status=0; \
	for netlist in $(CENSUS_NETLISTS); do \
	  test -f $$netlist || { echo "missing $$netlist"; exit 1; }; \
	  name=$$(echo $$netlist | awk -F / '{ print $$(NF - 2) "_" $$(NF - 1) "_" $$NF }' | sed 's/\.v$$//'); \
	  for test in $(CENSUS_NETLIST_TESTS); do \
	    log=$(CENSUS_NETLIST_DIR)/$$name.$$test.log; \
	    $(call check_sim_gates,$(BENCH_TOP)) $(CELL_MODELS) $(MACRO_MODELS) $(CENSUS_NETLIST_BENCH) $$netlist \
	      +test=$$test +seed=1 +period_ns=0.8888 > $$log 2>&1 || echo "simulator exit $$?" >> $$log; \
	    if grep -q '^simulator exit' $$log || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ] \
	      || ! grep -q -F "$(CENSUS_NETLIST_LINE)" $$log; then \
	      echo "$$netlist $$test: FAIL ($$(grep -m 1 'ERROR\|BENCH FAIL\|simulator exit' $$log))"; status=1; \
	    else \
	      echo "$$netlist $$test: pass, four regional gates with their local and port gates"; \
	    fi; \
	  done; \
	done; \
	exit $$status

# P1 and P2 mutants of the bank engine over every run of the bench
# Each mutant is a patch applied to a copy of rtl/ and run on every test with the gate and port
# checkers bound. It must fail at least one run, and every run that its row of the table names.
MUTANT_DIR := $(BENCH_DIR)/mutants
MUTANT_TABLE := tests/cases/mutants.tsv
MUTANTS = $(shell tail -n +2 $(MUTANT_TABLE) | cut -f 1)
MUTANT_TESTS ?= $(CENSUS_NETLIST_TESTS)
MUTANT_LOG_LINES := 2000

# A mutant can fail an assertion at every edge, so a long log keeps only its head and tail.
mutant_run = $(call copy_rtl,mutant $(1),$(MUTANT_DIR)/$(1),$(1).patch) \
  for test in $(MUTANT_TESTS); do \
    log=$(MUTANT_DIR)/$(1)/$$test.log; \
    $(call check_sim,$(BENCH_TOP)) $(addprefix $(MUTANT_DIR)/$(1)/,$(RTL_FILES)) $(CENSUS_BENCH_FILES) \
      +test=$$test +seed=1 +period_ns=0.8888 > $$log 2>&1 || echo "simulator exit $$?" >> $$log; \
    lines=$$(wc -l < $$log); \
    if [ $$lines -gt $(MUTANT_LOG_LINES) ]; then \
      { head -n $(MUTANT_LOG_LINES) $$log; echo "$$lines lines in all, cut here"; tail -n 20 $$log; } > $$log.cut \
      && mv $$log.cut $$log; \
    fi; \
  done;

.PHONY: gate-mutants
gate-mutants:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	$(foreach mutant,$(MUTANTS),$(call mutant_run,$(mutant)))
	scripts/cases.sh mutants $(MUTANT_TABLE) $(MUTANT_DIR) $(MUTANT_TESTS)

# the config bridge with a slow core half
# The table port is held for up to 40 clk_core cycles, longer than a clk_ring period, and some
# accesses meet a core reset just after the ring hands them over. The ring half must stay busy
# until the core half has taken each access, and each read must return the port's word.
BRIDGE_HANDSHAKE_DIR := $(BENCH_DIR)/bridge_handshake

bridge_handshake_run = $(call check_sim,bridge_handshake_tb) $(1)/sync_bit.sv $(1)/reset_sync.sv $(1)/config_bridge.sv \
  tests/bridge_handshake/bridge_handshake_tb.sv > $(2) 2>&1 || echo "simulator exit $$?" >> $(2);

.PHONY: bridge-handshake
bridge-handshake:
	rm -rf $(BRIDGE_HANDSHAKE_DIR)
	mkdir -p $(BRIDGE_HANDSHAKE_DIR)
	$(call bridge_handshake_run,$(UNIT_RTL),$(BRIDGE_HANDSHAKE_DIR)/run.log)
	grep -E "^bridge handshake|^simulator exit" $(BRIDGE_HANDSHAKE_DIR)/run.log
	grep -qx "BENCH PASS" $(BRIDGE_HANDSHAKE_DIR)/run.log \
	  && ! grep -q -e " ns ERROR " -e "^simulator exit" $(BRIDGE_HANDSHAKE_DIR)/run.log \
	  || { grep -m 3 ERROR $(BRIDGE_HANDSHAKE_DIR)/run.log; echo "bridge-handshake: FAIL"; exit 1; }
	echo "bridge-handshake: PASS"

# pixel pairs of the drain with results apart
# The slice delivers the two results of a pair on consecutive edges. Here they come up to three
# cycles apart, with other data on result_pixel in between, so each FIFO word must still hold its
# own pair.
DRAIN_PAIRS_DIR := $(BENCH_DIR)/drain_pairs

drain_pairs_run = $(call check_sim,drain_pairs_tb) $(1)/frame_drain.sv tests/drain_pairs/drain_pairs_tb.sv \
  > $(2) 2>&1 || echo "simulator exit $$?" >> $(2);

.PHONY: drain-pairs
drain-pairs:
	rm -rf $(DRAIN_PAIRS_DIR)
	mkdir -p $(DRAIN_PAIRS_DIR)
	$(call drain_pairs_run,$(UNIT_RTL),$(DRAIN_PAIRS_DIR)/run.log)
	grep -E "^drain pairs|^simulator exit" $(DRAIN_PAIRS_DIR)/run.log
	grep -qx "BENCH PASS" $(DRAIN_PAIRS_DIR)/run.log \
	  && ! grep -q -e " ns ERROR " -e "^simulator exit" $(DRAIN_PAIRS_DIR)/run.log \
	  || { grep -m 3 ERROR $(DRAIN_PAIRS_DIR)/run.log; echo "drain-pairs: FAIL"; exit 1; }
	echo "drain-pairs: PASS"

# sign-off survivors on the focused runs
# Each row of the table names a mutant that the bench lets through, as a patch to a copy of rtl/.
# Every focused run reads its unit from the copy, and the runs that the row names must fail.
SURVIVOR_DIR := $(BENCH_DIR)/survivors
SURVIVOR_TABLE := tests/cases/survivors.tsv
SURVIVORS = $(shell tail -n +2 $(SURVIVOR_TABLE) | cut -f 1)
SURVIVOR_TESTS := bridge_handshake drain_pairs

survivor_run = $(call copy_rtl,mutant $(1),$(SURVIVOR_DIR)/$(1),$(1).patch) \
  $(foreach test,$(SURVIVOR_TESTS),$(call $(test)_run,$(SURVIVOR_DIR)/$(1)/rtl,$(SURVIVOR_DIR)/$(1)/$(test).log))

.PHONY: survivor-mutants
survivor-mutants:
	rm -rf $(SURVIVOR_DIR)
	mkdir -p $(SURVIVOR_DIR)
	$(foreach mutant,$(SURVIVORS),$(call survivor_run,$(mutant)))
	scripts/cases.sh mutants $(SURVIVOR_TABLE) $(SURVIVOR_DIR) $(SURVIVOR_TESTS)

# survivors that no port can tell apart, proved on their unit
# Two banks clear in step, so the sequencer needs no bank's own clear_busy. A low half loaded at
# every result gives the same FIFO words. The divider's overflow flag never changes a result.
MUTANT_PROOF_DIR := $(BENCH_DIR)/mutant_proofs
MUTANT_PROOFS := clear_lockstep drain_low_half divider_overflow

.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(MUTANT_PROOF_DIR)
	mkdir -p $(MUTANT_PROOF_DIR)
	status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  sby -f -d $(MUTANT_PROOF_DIR)/$$proof tests/mutant_proofs/$$proof.sby > $(MUTANT_PROOF_DIR)/$$proof.log 2>&1 || status=1; \
	  echo "$$proof: $$(tail -n 1 $(MUTANT_PROOF_DIR)/$$proof.log | sed 's/.*DONE/DONE/')"; \
	done; \
	exit $$status

# lane_enable written during a drain and in the last cycles of a bank clear
# The cases are tasks of the slice bench kept beside it, so the target builds a copy of the
# bench with them included (tests/lane_enable/bench.patch, applied with no fuzz). LANE_ENABLE_RTL
# names the folder that the slice's RTL is read from. The drain cases run at 888.8 ps, with
# axis_tready high and held low in long stretches. The clear cases move the enable across the
# end of the clear, after a core reset by the pin's rise and after a lane disable by the clk_core
# period around LANE_ENABLE_CLEAR_PERIOD_NS, and fail unless the points reach every offset around
# the clear's last cycle.
LANE_ENABLE_DIR := $(BENCH_DIR)/lane_enable
LANE_ENABLE_RTL ?= rtl
LANE_ENABLE_CLEAR_PERIOD_NS ?= 2.0
LANE_ENABLE_CASES := drain drain_stalled clear_reset clear_disable
LANE_ENABLE_PERIOD_drain := 0.8888
LANE_ENABLE_PERIOD_drain_stalled := 0.8888
LANE_ENABLE_PERIOD_clear_reset = $(LANE_ENABLE_CLEAR_PERIOD_NS)
LANE_ENABLE_PERIOD_clear_disable = $(LANE_ENABLE_CLEAR_PERIOD_NS)
LANE_ENABLE_BENCH = $(patsubst tb/pacc_slice_tb.sv,$(LANE_ENABLE_DIR)/tb/pacc_slice_tb.sv,$(BENCH_FILES))

lane_enable_run = $(call check_sim,$(BENCH_TOP)) $(patsubst rtl/%,$(LANE_ENABLE_RTL)/%,$(RTL_FILES)) $(LANE_ENABLE_BENCH) \
  +test=lane_enable_$(1) +seed=1 +period_ns=$(LANE_ENABLE_PERIOD_$(1)) \
  > $(LANE_ENABLE_DIR)/$(1).log 2>&1 || echo "simulator exit $$?" >> $(LANE_ENABLE_DIR)/$(1).log;

.PHONY: lane-enable
lane-enable:
	rm -rf $(LANE_ENABLE_DIR)
	mkdir -p $(LANE_ENABLE_DIR)/tb
	cp tb/pacc_slice_tb.sv tests/lane_enable/lane_enable_tasks.svh $(LANE_ENABLE_DIR)/tb/
	patch -s -p1 --batch --forward --fuzz=0 -d $(LANE_ENABLE_DIR) < tests/lane_enable/bench.patch \
	  || { echo "lane-enable: tests/lane_enable/bench.patch does not apply to the bench"; exit 1; }
	$(foreach case,$(LANE_ENABLE_CASES),$(call lane_enable_run,$(case)))
	status=0; \
	for case in $(LANE_ENABLE_CASES); do \
	  log=$(LANE_ENABLE_DIR)/$$case.log; \
	  grep -s -E "^lane_enable_[a-z_]+: |^lane_enable_[a-z_]+ point .*FAIL$$|^simulator exit" $$log; \
	  if [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] && ! grep -q -e " ns ERROR " -e "^simulator exit" $$log; then \
	    echo "lane-enable $$case: PASS"; \
	  else \
	    grep -s -m 3 ERROR $$log; echo "lane-enable $$case: FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status
