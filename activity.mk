# local and port gate activity
# Each window run has a checker bound to every local and port gate. It counts open edges and the
# edges at which the gate's registers must load, fails on a closed gate at such an edge and on an
# open share above the valid share by more than ACTIVITY_BOUND. A first run of the plain bench
# prints the window, as for the power check. The conflicts run has no window and is checked over
# the whole run, because it is the run that fills the skid entries.
ACTIVITY_DIR ?= build/bench/activity
ACTIVITY_BOUND ?= 0.02
ACTIVITY_PERIOD_NS ?= 0.8888
ACTIVITY_WINDOWS ?= workload idle
ACTIVITY_WHOLE_RUNS ?= conflicts
ACTIVITY_BENCH_FILES = $(filter-out tb/pacc_slice_tb.sv,$(BENCH_FILES)) tests/activity/gate_activity.sv \
  tests/activity/gate_activity_bind.sv tb/gate_bind.sv tb/pacc_slice_tb.sv

activity_bench = $(call check_sim,$(BENCH_TOP)) $(1) $(BENCH_FILES) +test=$(2) +seed=1 +period_ns=$(ACTIVITY_PERIOD_NS) \
  > $(3) 2>&1 || echo "simulator exit $$?" >> $(3)

activity_checked = $(call check_sim,$(BENCH_TOP)) $(1) $(ACTIVITY_BENCH_FILES) +test=$(2) +seed=1 \
  +period_ns=$(ACTIVITY_PERIOD_NS) +activity_window=$(2) +activity_bound=$(ACTIVITY_BOUND) $(3) \
  > $(4) 2>&1 || echo "simulator exit $$?" >> $(4)

activity_edges = edges=$$(scripts/bench_window.sh $(1) $(2)) || exit 1; edges=$$(echo "$$edges" | sed 's/+dump_/+activity_/g')

.PHONY: gate-activity
gate-activity:
	mkdir -p $(ACTIVITY_DIR)
	rm -f $(ACTIVITY_DIR)/*.log
	$(foreach window,$(ACTIVITY_WINDOWS),$(call activity_bench,$(RTL_FILES),$(window),$(ACTIVITY_DIR)/$(window).window.log); \
	  $(call activity_edges,$(ACTIVITY_DIR)/$(window).window.log,$(window)); \
	  $(call activity_checked,$(RTL_FILES),$(window),$$edges,$(ACTIVITY_DIR)/$(window).log);)
	$(foreach run,$(ACTIVITY_WHOLE_RUNS),$(call activity_checked,$(RTL_FILES),$(run),+activity_whole_run,$(ACTIVITY_DIR)/$(run).log);)
	python3 scripts/gate_activity.py --bound $(ACTIVITY_BOUND) --drain workload \
	  $(foreach run,$(ACTIVITY_WINDOWS) $(ACTIVITY_WHOLE_RUNS),$(run)=$(ACTIVITY_DIR)/$(run).log)

# activity cases on scratch copies of the RTL
# Each patch breaks one gate enable and is run on the workload with the RTL's window. The checker
# must fail an enable tied high on its excess, and a first write-behind copy enabled by
# result_valid on the clear and drain writes that it misses.
ACTIVITY_CASE_DIR ?= $(ACTIVITY_DIR)/cases
ACTIVITY_CASE_TABLE := tests/cases/activity.tsv
ACTIVITY_CASES = $(shell tail -n +2 $(ACTIVITY_CASE_TABLE) | cut -f 1)

activity_case = mkdir -p $(ACTIVITY_CASE_DIR)/$(1) && cp -r rtl $(ACTIVITY_CASE_DIR)/$(1)/ \
  && patch -s -p1 --batch --forward --fuzz=0 -d $(ACTIVITY_CASE_DIR)/$(1) < tests/cases/activity_$(1).patch \
  || { echo "activity case $(1): the patch does not apply"; exit 1; }; \
  $(call activity_checked,$(addprefix $(ACTIVITY_CASE_DIR)/$(1)/,$(RTL_FILES)),workload,$$edges,$(ACTIVITY_CASE_DIR)/$(1)/bench.log);

.PHONY: gate-activity-cases
gate-activity-cases:
	rm -rf $(ACTIVITY_CASE_DIR)
	mkdir -p $(ACTIVITY_CASE_DIR)
	$(call activity_bench,$(RTL_FILES),workload,$(ACTIVITY_CASE_DIR)/workload.window.log)
	$(call activity_edges,$(ACTIVITY_CASE_DIR)/workload.window.log,workload); \
	$(foreach case,$(ACTIVITY_CASES),$(call activity_case,$(case)))
	python3 scripts/gate_activity.py --cases $(ACTIVITY_CASE_TABLE) --dir $(ACTIVITY_CASE_DIR)
