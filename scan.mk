# hand-off chain list
# Chains are stitched after the first placement and never reordered after it, but the repairs
# up to the routed fix-up add inverter pairs on chain nets. The hand-off's list is therefore
# written from the final netlist, in the stitching order, once that order has been traced in the
# netlist, and holds the final inversion counts.
SCAN_CHECK_DIR := $(CHECKS_DIR)/scan
SCAN_CHECK_NETLIST ?= $(FINAL).v
SCAN_HANDOFF := $(FLOW_DIR)/6_final_scan_chains.tsv
scan_chain_check = python3 scripts/check_scan_chains.py $(1) $(2) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(3)

.PHONY: scan-chain-list scan-chain-check scan-chain-check-cases
scan-chain-list: $(SCAN_HANDOFF)
$(SCAN_HANDOFF): $(FLOW_DIR)/6_final.odb $(SCAN_CHAINS) scripts/check_scan_chains.py
	mkdir -p $(SCAN_CHECK_DIR)
	$(call scan_chain_check,$(SCAN_CHAINS),$(FLOW_DIR)/6_final.v,--write $@) > $(SCAN_CHECK_DIR)/chain_list.log 2>&1 \
	  || { rm -f $@; cat $(SCAN_CHECK_DIR)/chain_list.log; exit 1; }
	tail -2 $(SCAN_CHECK_DIR)/chain_list.log

# the hand-off's list against the scan connections of the final netlist, inversion counts included
scan-chain-check:
	mkdir -p $(SCAN_CHECK_DIR)
	$(call need_file,$(SCAN_HANDOFF))
	$(call need_file,$(SCAN_CHECK_NETLIST))
	$(call scan_chain_check,$(SCAN_HANDOFF),$(SCAN_CHECK_NETLIST),--exact-inversions) > $(SCAN_CHECK_DIR)/chain_check.log 2>&1; \
	status=$$?; cat $(SCAN_CHECK_DIR)/chain_check.log; \
	test $$status = 0 && grep -q '^SCAN CHAIN CHECK PASS$$' $(SCAN_CHECK_DIR)/chain_check.log

# faulty copies of the list and the netlist, made from the real ones, each of which must fail
# with its own finding
SCAN_CASES_DIR := $(SCAN_CHECK_DIR)/cases
SCAN_CASES := swapped.tsv:netlist:position_10 unreadable.tsv:netlist:cannot_read \
  list:swapped_si.v:position_10 list:spare_si.v:branches

scan-chain-check-cases:
	$(call need_file,$(SCAN_HANDOFF))
	$(call need_file,$(SCAN_CHECK_NETLIST))
	python3 tests/scan/chain_cases.py $(SCAN_HANDOFF) $(SCAN_CHECK_NETLIST) $(SCAN_CASES_DIR)
	status=0; \
	for case in $(SCAN_CASES); do \
	  chains=$$(echo $$case | cut -d: -f1); netlist=$$(echo $$case | cut -d: -f2); finding=$$(echo $$case | cut -d: -f3 | tr _ ' '); \
	  test $$chains = list && chains=$(SCAN_HANDOFF) || chains=$(SCAN_CASES_DIR)/$$chains; \
	  test $$netlist = netlist && netlist=$(SCAN_CHECK_NETLIST) || netlist=$(SCAN_CASES_DIR)/$$netlist; \
	  log=$(SCAN_CASES_DIR)/$$(basename $$chains .tsv)_$$(basename $$netlist .v).log; \
	  $(call scan_chain_check,$$chains,$$netlist,--exact-inversions) > $$log 2>&1; \
	  code=$$?; \
	  if test $$code = 1 && grep -q '^SCAN CHAIN CHECK FAIL$$' $$log && grep -q "^FAIL.*$$finding" $$log; then \
	    echo "$$case: fails as it must"; grep -m 2 '^FAIL' $$log; \
	  else \
	    echo "$$case: exit $$code, without the finding '$$finding'"; tail -3 $$log; status=1; \
	  fi; \
	done; \
	exit $$status
