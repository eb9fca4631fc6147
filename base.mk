# released layouts against their releases
# Chips integrate the base and the square (layout pacc_slice_square_1250) of release 1.8. Each
# layout built here must equal its release byte for byte. The digests of each released layout's
# final DEF and netlist are committed, and make layout-digests holds a layout's files to them.
# The flow repeats exactly only at a fixed thread count, and every digest was taken from a build
# at THREADS=4 in an empty build folder.
DIGEST_LAYOUTS := pacc_slice pacc_slice_square_1250
DIGESTS_pacc_slice := tests/base/base_release_1_8.sha256
DIGEST_RELEASE_pacc_slice := release 1.8
DIGEST_COMMIT_pacc_slice := 3690e3c
DIGESTS_pacc_slice_square_1250 := tests/base/square_1250_release_1_8.sha256
DIGEST_RELEASE_pacc_slice_square_1250 := release 1.8
DIGEST_COMMIT_pacc_slice_square_1250 := 3690e3c

BASE_RELEASE := $(DIGEST_COMMIT_pacc_slice)
BASE_RELEASE_NAME := $(DIGEST_RELEASE_pacc_slice)
BASE_RELEASE_DIR := build/base_release
DIGEST_FLOW_DIR ?= $(FLOW_DIR)
DIGEST_CASES := build/digest_cases/$(LAYOUT)

# The files of folder $(1) against digest file $(2) of release $(3) at commit $(4), a line each,
# each line led by $(5).
digest_check = status=0; \
	for file in $$(grep -v "^\#" $(2) | awk '{ print $$2 }'); do \
	  expected=$$(awk -v file=$$file '$$2 == file { print $$1 }' $(2)); \
	  if test ! -f $(1)/$$file; then \
	    echo "$(5): $(1)/$$file missing"; status=1; \
	  elif test "$$(sha256sum < $(1)/$$file | cut -d' ' -f1)" = "$$expected"; then \
	    echo "$(5): $(1)/$$file equal to $(3) ($(4))"; \
	  else \
	    echo "$(5): $(1)/$$file differs from $(3) ($(4))"; status=1; \
	  fi; \
	done; \
	test $$(grep -cv "^\#" $(2)) = 2 || { echo "$(5): $(2) holds no two digests"; status=1; }; \
	test $$status = 0

# the digest check of this layout, on folder $(1)
layout_digest_check = $(call digest_check,$(1),$(DIGESTS_$(LAYOUT)),$(DIGEST_RELEASE_$(LAYOUT)),$(DIGEST_COMMIT_$(LAYOUT)),layout-digests $(LAYOUT))

.PHONY: layout-digests layout-digests-cases layout-digests-write release-digests
.PHONY: base-digests base-digests-cases base-digests-write base-release base-compare
layout-digests:
	@test -n "$(DIGESTS_$(LAYOUT))" || { echo "layout-digests: $(LAYOUT) has no release digests; DIGEST_LAYOUTS are $(DIGEST_LAYOUTS)"; exit 1; }
	@test -f $(DIGESTS_$(LAYOUT)) || { echo "layout-digests $(LAYOUT): $(DIGESTS_$(LAYOUT)) missing"; exit 1; }
	@$(call layout_digest_check,$(DIGEST_FLOW_DIR)) \
	  || { echo "layout-digests $(LAYOUT): $(if $(filter pacc_slice,$(LAYOUT)),make base-compare lists what moved,the layout differs from its release)"; exit 1; }

# One coordinate of the first placed cell moves by one digit, and the netlist goes missing.
layout-digests-cases:
	@test -n "$(DIGESTS_$(LAYOUT))" || { echo "layout-digests-cases: $(LAYOUT) has no release digests"; exit 1; }
	rm -rf $(DIGEST_CASES)
	mkdir -p $(DIGEST_CASES)/moved $(DIGEST_CASES)/missing
	awk '!done && /\+ PLACED \( [0-9]+ / { match($$0, /\+ PLACED \( [0-9]+/); \
	  digit = substr($$0, RSTART + RLENGTH - 1, 1); \
	  $$0 = substr($$0, 1, RSTART + RLENGTH - 2) ((digit + 1) % 10) substr($$0, RSTART + RLENGTH); done = 1 } \
	  { print }' $(DIGEST_FLOW_DIR)/6_final.def > $(DIGEST_CASES)/moved/6_final.def
	ln -s $(abspath $(DIGEST_FLOW_DIR))/6_final.v $(DIGEST_CASES)/moved/6_final.v
	cmp -l $(DIGEST_FLOW_DIR)/6_final.def $(DIGEST_CASES)/moved/6_final.def | wc -l | grep -qx 1
	ln -s $(abspath $(DIGEST_FLOW_DIR))/6_final.def $(DIGEST_CASES)/missing/6_final.def
	status=0; \
	for case in moved missing; do \
	  if ( $(call layout_digest_check,$(DIGEST_CASES)/$$case) ); then \
	    echo "layout-digests-cases $(LAYOUT): $$case passes, and must fail"; status=1; \
	  else \
	    echo "layout-digests-cases $(LAYOUT): $$case fails as it must"; \
	  fi; \
	done; \
	exit $$status

# every released layout's check and cases, one after the other
release-digests:
	status=0; for layout in $(DIGEST_LAYOUTS); do \
	  $(MAKE) --no-print-directory LAYOUT=$$layout layout-digests || status=1; \
	  $(MAKE) --no-print-directory LAYOUT=$$layout layout-digests-cases || status=1; \
	done; exit $$status

# written once from a build of the release's layout in an empty folder: DIGEST_SOURCE is the
# layout's flow folder there, and DIGEST_SOURCE_TARGET the target that wrote the files
DIGEST_SOURCE ?=
DIGEST_SOURCE_TARGET ?= make signoff
layout-digests-write:
	test -n "$(DIGESTS_$(LAYOUT))" || { echo "layout-digests-write: $(LAYOUT) has no digest file in DIGESTS_$(LAYOUT)"; exit 1; }
	test -n "$(DIGEST_SOURCE)" || { echo "layout-digests-write needs DIGEST_SOURCE=<flow folder of the release run>"; exit 1; }
	mkdir -p $(dir $(DIGESTS_$(LAYOUT)))
	{ echo "# sha256 of the final DEF and netlist of layout $(LAYOUT) of $(DIGEST_RELEASE_$(LAYOUT)) (commit $(DIGEST_COMMIT_$(LAYOUT)), built at THREADS=4 from an empty build folder by $(DIGEST_SOURCE_TARGET)), written by make layout-digests-write"; \
	  cd $(DIGEST_SOURCE) && sha256sum 6_final.def 6_final.v; } > $(DIGESTS_$(LAYOUT))
	cat $(DIGESTS_$(LAYOUT))

# the base's names for its check and cases
base-digests:
	@$(MAKE) --no-print-directory LAYOUT=pacc_slice layout-digests
base-digests-cases:
	@$(MAKE) --no-print-directory LAYOUT=pacc_slice layout-digests-cases
base-digests-write:
	$(MAKE) LAYOUT=pacc_slice layout-digests-write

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
