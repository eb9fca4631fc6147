# base layout against release 1.6
# Chips integrate the base of release 1.6, so the base built here must equal it byte for byte.
# The digests of that release's final DEF and netlist are committed, and make base-digests holds
# the base's files to them. The flow repeats exactly only at a fixed thread count, and the
# digests were taken at THREADS=4.
BASE_RELEASE := e307491
BASE_RELEASE_NAME := release 1.6
BASE_RELEASE_DIR := build/base_release_1_6
BASE_DIGESTS := tests/base/base_release_1_6.sha256
BASE_FLOW_DIR ?= $(FLOW_DIR)
BASE_DIGEST_CASES := build/base_digest_cases

# the files of folder $(1) against the digests, a line each
base_digest_check = status=0; \
	for file in $$(grep -v "^\#" $(BASE_DIGESTS) | awk '{ print $$2 }'); do \
	  expected=$$(awk -v file=$$file '$$2 == file { print $$1 }' $(BASE_DIGESTS)); \
	  if test ! -f $(1)/$$file; then \
	    echo "base-digests: $(1)/$$file missing"; status=1; \
	  elif test "$$(sha256sum < $(1)/$$file | cut -d' ' -f1)" = "$$expected"; then \
	    echo "base-digests: $(1)/$$file equal to $(BASE_RELEASE_NAME) ($(BASE_RELEASE))"; \
	  else \
	    echo "base-digests: $(1)/$$file differs from $(BASE_RELEASE_NAME) ($(BASE_RELEASE))"; status=1; \
	  fi; \
	done; \
	test $$status = 0

.PHONY: base-digests base-digests-cases base-digests-write base-release base-compare
base-digests:
	@test "$(LAYOUT)" = pacc_slice || { echo "base-digests: the base is LAYOUT=pacc_slice"; exit 1; }
	@$(call base_digest_check,$(BASE_FLOW_DIR)) || { echo "base-digests: make base-compare lists what moved"; exit 1; }

# One coordinate of the first placed cell moves by one digit, and the netlist goes missing.
base-digests-cases:
	rm -rf $(BASE_DIGEST_CASES)
	mkdir -p $(BASE_DIGEST_CASES)/moved $(BASE_DIGEST_CASES)/missing
	awk '!done && /\+ PLACED \( [0-9]+ / { match($$0, /\+ PLACED \( [0-9]+/); \
	  digit = substr($$0, RSTART + RLENGTH - 1, 1); \
	  $$0 = substr($$0, 1, RSTART + RLENGTH - 2) ((digit + 1) % 10) substr($$0, RSTART + RLENGTH); done = 1 } \
	  { print }' $(BASE_FLOW_DIR)/6_final.def > $(BASE_DIGEST_CASES)/moved/6_final.def
	ln -s $(abspath $(BASE_FLOW_DIR))/6_final.v $(BASE_DIGEST_CASES)/moved/6_final.v
	cmp -l $(BASE_FLOW_DIR)/6_final.def $(BASE_DIGEST_CASES)/moved/6_final.def | wc -l | grep -qx 1
	ln -s $(abspath $(BASE_FLOW_DIR))/6_final.def $(BASE_DIGEST_CASES)/missing/6_final.def
	status=0; \
	for case in moved missing; do \
	  if ( $(call base_digest_check,$(BASE_DIGEST_CASES)/$$case) ); then \
	    echo "base-digests-cases: $$case passes, and must fail"; status=1; \
	  else \
	    echo "base-digests-cases: $$case fails as it must"; \
	  fi; \
	done; \
	exit $$status

# written once from the release's own build
BASE_DIGEST_SOURCE ?=
base-digests-write:
	test -n "$(BASE_DIGEST_SOURCE)" || { echo "base-digests-write needs BASE_DIGEST_SOURCE=<flow folder of the release>"; exit 1; }
	mkdir -p $(dir $(BASE_DIGESTS))
	{ echo "# sha256 of the base's final DEF and netlist of $(BASE_RELEASE_NAME) (commit $(BASE_RELEASE), built at THREADS=4), written by make base-digests-write"; \
	  cd $(BASE_DIGEST_SOURCE) && sha256sum 6_final.def 6_final.v; } > $(BASE_DIGESTS)
	cat $(BASE_DIGESTS)

# Where the digests differ, the release is built in a folder of its own at the same thread count,
# and the sign-off command's frozen check lists what moved.
base-release:
	rm -rf $(BASE_RELEASE_DIR)
	mkdir -p $(BASE_RELEASE_DIR)
	git archive $(BASE_RELEASE) | tar -x -C $(BASE_RELEASE_DIR)
	$(MAKE) -C $(BASE_RELEASE_DIR) THREADS=$(THREADS) build/flow/6_final.def build/flow/6_final.v

base-compare: $(FLOW_DIR)/6_final.def
	test -f $(BASE_RELEASE_DIR)/build/flow/6_final.def || $(MAKE) base-release
	status=0; \
	for file in 6_final.def 6_final.v; do \
	  if cmp -s $(BASE_RELEASE_DIR)/build/flow/$$file $(FLOW_DIR)/$$file; then \
	    echo "base-compare: $$file equal to $(BASE_RELEASE_NAME) ($(BASE_RELEASE))"; \
	  else \
	    echo "base-compare: $$file differs from $(BASE_RELEASE_NAME) ($(BASE_RELEASE))"; status=1; \
	  fi; \
	done; \
	if test $$status != 0; then \
	  $(SIGNOFF) run signoff/$(TOP)_base.toml --only frozen -j $(THREADS) --out build/signoff_base_compare; \
	fi; \
	exit $$status
