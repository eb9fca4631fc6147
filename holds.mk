# hold buffers by cause
# Each stage's hold buffers are classed on that stage's parasitics by the endpoints they feed,
# with the routed slack of those endpoints beside them. HOLD_BUILD names the layout's flow
# folder and HOLD_COMMIT the commit that built it, whose constraints and plan are taken.
HOLD_BUILD ?= $(FLOW_DIR)
HOLD_COMMIT ?= HEAD
HOLD_OUT ?= $(REPORT_DIR)/hold_classes
HOLD_SOURCE = $(HOLD_OUT)/source

# One corner a session. The routed fix-up is timed on the routed layout it started from, with
# the extraction it read, since its own buffers have no wires in that file.
hold_session = HOLD_LEFS="$(SYNTH_LEFS)" HOLD_OUT=$(2) $(1) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/hold_classes.tcl > $(2).log 2>&1 \
	  || { tail -5 $(2).log; exit 1; }
hold_libs = $$(test $(1) = ss && echo $(SS_LIBS) || echo $(FF_LIBS)) $(MACRO_LIBS)

.PHONY: hold-classes
hold-classes: scripts/hold_classes.tcl scripts/hold_classes.py
	$(call need_file,$(HOLD_BUILD)/6_final.spef)
	$(call need_file,$(HOLD_BUILD)/5_2_route.spef)
	rm -rf $(HOLD_OUT)
	mkdir -p $(HOLD_SOURCE)
	git archive $(HOLD_COMMIT) constraints flow/$(LAYOUT)/plan.tcl | tar -x -C $(HOLD_SOURCE)
	spef_first=$$(sed -n 's/^set spef_before_sdc \([01]\)$$/\1/p' $(HOLD_SOURCE)/flow/$(LAYOUT)/plan.tcl); \
	test -n "$$spef_first" || { echo "hold-classes: no spef_before_sdc in the plan of $(HOLD_COMMIT)"; exit 1; }; \
	echo $$spef_first > $(HOLD_OUT)/spef_first
	for stage in 5_1_grt 5_3_eco; do \
	  HOLD_STEP=def HOLD_ODB=$(HOLD_BUILD)/$$stage.odb HOLD_DEF=$(HOLD_OUT)/$$stage.def \
	    $(PNR_RUN) scripts/hold_classes.tcl > $(HOLD_OUT)/$$stage.def.log 2>&1 \
	    || { tail -5 $(HOLD_OUT)/$$stage.def.log; exit 1; }; \
	done
	python3 scripts/hold_classes.py candidates $(HOLD_BUILD)/3_place.def $(HOLD_BUILD)/4_cts.def $(HOLD_OUT)/4_cts.buffers
	python3 scripts/hold_classes.py candidates $(HOLD_BUILD)/4_cts.def $(HOLD_OUT)/5_1_grt.def $(HOLD_OUT)/5_1_grt.buffers
	python3 scripts/hold_classes.py candidates $(HOLD_BUILD)/5_2_route.def $(HOLD_OUT)/5_3_eco.def $(HOLD_OUT)/5_3_eco.buffers
	$(call hold_session,HOLD_STEP=walk HOLD_DEF=$(HOLD_BUILD)/4_cts.def HOLD_BUFFERS=$(HOLD_OUT)/4_cts.buffers,$(HOLD_OUT)/4_cts.walk)
	$(call hold_session,HOLD_STEP=walk HOLD_DEF=$(HOLD_OUT)/5_1_grt.def HOLD_BUFFERS=$(HOLD_OUT)/5_1_grt.buffers,$(HOLD_OUT)/5_1_grt.walk)
	$(call hold_session,HOLD_STEP=walk HOLD_DEF=$(HOLD_OUT)/5_3_eco.def HOLD_BUFFERS=$(HOLD_OUT)/5_3_eco.buffers,$(HOLD_OUT)/5_3_eco.walk)
	for corner in ss ff; do \
	  $(call hold_session,HOLD_STEP=time HOLD_CORNER=$$corner HOLD_LIBS="$(call hold_libs,$$corner)" \
	    HOLD_DEF=$(HOLD_BUILD)/4_cts.def HOLD_PARASITICS=placement HOLD_SDC=$(HOLD_SOURCE)/$(FLOW_SDC) \
	    HOLD_WALK=$(HOLD_OUT)/4_cts.walk HOLD_THROUGH=1 HOLD_SPEF_FIRST=0,$(HOLD_OUT)/4_cts_$$corner.paths); \
	  $(call hold_session,HOLD_STEP=time HOLD_CORNER=$$corner HOLD_LIBS="$(call hold_libs,$$corner)" \
	    HOLD_DEF=$(HOLD_OUT)/5_1_grt.def HOLD_PARASITICS=global HOLD_SDC=$(HOLD_SOURCE)/$(FLOW_SDC) \
	    HOLD_WALK=$(HOLD_OUT)/5_1_grt.walk HOLD_THROUGH=1 HOLD_SPEF_FIRST=0,$(HOLD_OUT)/5_1_grt_$$corner.paths); \
	  if test -s $(HOLD_OUT)/5_3_eco.buffers; then \
	    $(call hold_session,HOLD_STEP=time HOLD_CORNER=$$corner HOLD_LIBS="$(call hold_libs,$$corner)" \
	      HOLD_DEF=$(HOLD_BUILD)/5_2_route.def HOLD_PARASITICS=$(HOLD_BUILD)/5_2_route.spef \
	      HOLD_SDC=$(HOLD_SOURCE)/$(FLOW_SDC) HOLD_WALK=$(HOLD_OUT)/5_3_eco.walk HOLD_THROUGH=0 \
	      HOLD_SPEF_FIRST=$$(cat $(HOLD_OUT)/spef_first),$(HOLD_OUT)/5_3_eco_$$corner.paths); \
	  fi; \
	  $(call hold_session,HOLD_STEP=time HOLD_CORNER=$$corner HOLD_LIBS="$(call hold_libs,$$corner)" \
	    HOLD_DEF=$(HOLD_BUILD)/6_final.def HOLD_PARASITICS=$(HOLD_BUILD)/6_final.spef HOLD_SDC=$(HOLD_SOURCE)/$(FLOW_SDC) \
	    HOLD_WALK="$(HOLD_OUT)/4_cts.walk $(HOLD_OUT)/5_1_grt.walk $(HOLD_OUT)/5_3_eco.walk" HOLD_THROUGH=0 \
	    HOLD_SPEF_FIRST=$$(cat $(HOLD_OUT)/spef_first),$(HOLD_OUT)/6_final_$$corner.paths); \
	done
	python3 scripts/hold_classes.py tables --dir $(HOLD_OUT) --logs $(HOLD_BUILD)/logs --layout $(LAYOUT) \
	  --build $(HOLD_BUILD) --commit $$(git rev-parse --short $(HOLD_COMMIT))
