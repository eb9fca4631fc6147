# abstract against its release
# A chip that integrated release 1.5 keeps its pins, supplies, layers and outline, so each
# layout's LEF must equal the digest of its release 1.5 abstract, supply straps included. The
# target reads the views as built and builds nothing, so make views comes first.
LEF_COMPARE_LEF ?= $(FLOW_DIR)/6_final.lef
LEF_REFERENCE ?= tests/views/lef_release_1_5_$(LAYOUT).tsv
LEF_COMPARE_OPTIONS ?=

.PHONY: lef-compare lef-compare-cases lef-reference
lef-compare:
	python3 scripts/lef_compare.py $(LEF_COMPARE_LEF) --reference $(LEF_REFERENCE) $(LEF_COMPARE_OPTIONS)

# The comparison must fail on a copy of the abstract with a supply strap moved by one M9 pitch
# step of 0.1 um, and with a signal pin moved by one track.
LEF_CASES_DIR := $(BUILD)/lef_cases
lef-compare-cases:
	mkdir -p $(LEF_CASES_DIR)
	python3 scripts/lef_move_pin.py $(LEF_COMPARE_LEF) $(LEF_CASES_DIR)/vdd_moved.lef --pin VDD --dx 0.1
	python3 scripts/lef_move_pin.py $(LEF_COMPARE_LEF) $(LEF_CASES_DIR)/scan_en_moved.lef --pin scan_en --dy 0.144
	for case in vdd_moved scan_en_moved; do \
	  if python3 scripts/lef_compare.py $(LEF_CASES_DIR)/$$case.lef --reference $(LEF_REFERENCE) $(LEF_COMPARE_OPTIONS) \
	    > $(LEF_CASES_DIR)/$$case.log 2>&1; then echo "lef compare cases: FAIL: $$case passed"; exit 1; fi; \
	  grep -q "^lef compare: FAIL" $(LEF_CASES_DIR)/$$case.log || { cat $(LEF_CASES_DIR)/$$case.log; exit 1; }; \
	  echo "lef compare cases: $$case fails as it must: $$(head -1 $(LEF_CASES_DIR)/$$case.log)"; \
	done

# The digest is written once from the released abstract and committed. LEF_SOURCE is that LEF
# and LEF_SOURCE_NAME what the digest's first line calls it.
lef-reference:
	test -n "$(LEF_SOURCE)" -a -n "$(LEF_SOURCE_NAME)" || { echo "lef-reference needs LEF_SOURCE=<lef> and LEF_SOURCE_NAME"; exit 1; }
	python3 scripts/lef_compare.py $(LEF_SOURCE) --write $(LEF_REFERENCE) --source "$(LEF_SOURCE_NAME)"

# supply straps over the macros
# Every macro flush with a core edge must have an M9 VDD and an M9 VSS strap wholly over it.
STRAP_CHECK_DEF ?= $(FINAL).def
STRAP_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: strap-check
strap-check:
	python3 scripts/check_straps.py $(STRAP_CHECK_DEF) --lef $(STRAP_LEFS)
