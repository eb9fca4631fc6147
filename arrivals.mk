# per-bank arrival table at both corners, on the final layout unless a stage is named
# Each stage is timed on its own parasitics: the SPEF where the stage has one, the global routes
# from 5_1_grt on, and the placement estimate before. OpenROAD reads the stage's DEF, and a
# stage without one (5_1_grt) is read from its database by the router.
ARRIVAL_STAGE ?= $(notdir $(FINAL))
ARRIVAL_DIR ?= $(patsubst %/,%,$(dir $(FINAL)))
ARRIVAL_REPORT_DIR ?= $(REPORT_DIR)
ARRIVAL_LOG_DIR ?= $(LOG_DIR)
ARRIVAL_SDC ?= $(GRADE_SDC)
ARRIVAL_SPEF = $(wildcard $(ARRIVAL_DIR)/$(ARRIVAL_STAGE).spef)
ARRIVAL_PARASITICS ?= $(or $(ARRIVAL_SPEF),$(if $(filter 2_% 3_% 4_%,$(ARRIVAL_STAGE)),placement,global))
ARRIVAL_DEF = $(wildcard $(ARRIVAL_DIR)/$(ARRIVAL_STAGE).def)
ARRIVAL_DATABASE = $(or $(ARRIVAL_DEF),$(ARRIVAL_DIR)/$(ARRIVAL_STAGE).odb)
ARRIVAL_RUN = $(if $(ARRIVAL_DEF),$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit,$(PNR_RUN))
ARRIVAL_REPORT = $(ARRIVAL_REPORT_DIR)/bank_arrivals_$(ARRIVAL_STAGE).rpt
ARRIVAL_SINKS = $(ARRIVAL_REPORT_DIR)/sinks_$(ARRIVAL_STAGE)_ss.tsv

# The database is checked here rather than made a prerequisite, so that a report on a stage
# never starts a build of the layout.
.PHONY: bank-arrivals
bank-arrivals: scripts/bank_arrivals.tcl
	test -f $(ARRIVAL_DATABASE) || { echo "bank arrivals: no layout $(ARRIVAL_DATABASE)"; exit 1; }
	mkdir -p $(ARRIVAL_LOG_DIR) $(ARRIVAL_REPORT_DIR)
	rm -f $(ARRIVAL_REPORT) $(ARRIVAL_SINKS)
	status=0; \
	for corner in ss ff; do \
	  log=$(ARRIVAL_LOG_DIR)/bank_arrivals_$(ARRIVAL_STAGE)_$$corner.log; \
	  CORNER=$$corner DATABASE=$(ARRIVAL_DATABASE) PARASITICS=$(ARRIVAL_PARASITICS) SDC=$(ARRIVAL_SDC) TRUNK_HOOK=$(TRUNK_HOOK) \
	    SINK_TABLE=$$(test $$corner = ss && echo $(ARRIVAL_SINKS)) LEFS="$(SYNTH_LEFS)" \
	    LIBS="$$(test $$corner = ss && echo $(SS_LIBS) || echo $(FF_LIBS)) $(MACRO_LIBS)" \
	    $(ARRIVAL_RUN) scripts/bank_arrivals.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^Bank arrivals/,$$p' $$log >> $(ARRIVAL_REPORT); \
	  grep -q "^Bank arrivals" $$log || { tail -5 $$log; status=1; }; \
	  grep -q "^complete$$" $$log || status=1; \
	  echo >> $(ARRIVAL_REPORT); \
	done; \
	cat $(ARRIVAL_REPORT); exit $$status

# picture of the clk_core sinks by arrival at SS, from the table of the stage's bank arrivals
# SINK_COMPARE names a second table, drawn in a panel to the left of this one.
SINK_TAG ?= $(ARRIVAL_STAGE)
SINK_PICTURE ?= runs/sinks_$(LAYOUT)_$(SINK_TAG).png
SINK_TITLE ?= $(LAYOUT) $(SINK_TAG)
SINK_COMPARE ?=
SINK_COMPARE_TITLE ?= earlier

.PHONY: sink-picture
sink-picture: scripts/sink_picture.py
	test -f $(ARRIVAL_SINKS) || { echo "sink picture: no table $(ARRIVAL_SINKS), run make bank-arrivals first"; exit 1; }
	python3 scripts/sink_picture.py $(if $(SINK_COMPARE),--table $(SINK_COMPARE) --title "$(SINK_COMPARE_TITLE)") \
	  --table $(ARRIVAL_SINKS) --title "$(SINK_TITLE)" --output $(SINK_PICTURE)
