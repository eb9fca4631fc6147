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
	scripts/regions_throughput.sh "$(REGIONS_FIGURES)" $(foreach count,$(REGIONS_CHECKED),$(REGIONS_DIR)/regions_$(count).log)

# saturated label of release 1.1, tested on patched copies of the sources
ECO_TEST_DIR ?= build/eco/label_test

.PHONY: eco-label-test
eco-label-test:
	ECO_SIM="$(call check_sim,$(BENCH_TOP))" ECO_TEST_DIR=$(ECO_TEST_DIR) \
	  scripts/eco_label_test.sh eco/saturated_label.patch eco/tests/dim_wins.patch
