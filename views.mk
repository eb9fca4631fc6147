# abstract against its release
# A chip that integrated release 1.4 keeps its pins, layers and outline, so each layout's LEF
# must equal the digest of its release 1.4 abstract. The target reads the views as built and
# builds nothing, so make views comes first.
LEF_COMPARE_LEF ?= $(FLOW_DIR)/6_final.lef
LEF_REFERENCE ?= tests/views/lef_release_1_4_$(LAYOUT).tsv
# The M9 straps of release 1.5 stand at a new pitch and offset, so that every macro flush with an
# edge has a VDD and a VSS strap over it. The supply pins, which are those straps, are compared by
# layer only.
LEF_COMPARE_OPTIONS ?= --supply-layers-only

.PHONY: lef-compare lef-reference
lef-compare:
	python3 scripts/lef_compare.py $(LEF_COMPARE_LEF) --reference $(LEF_REFERENCE) $(LEF_COMPARE_OPTIONS)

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
