# trunk report on a faulty copy of the layout
# The copy has one local gate clocked from the ungated tap, one from the other region's gate,
# one through another local gate and one from clk_ring. The target passes only when the report
# fails and names each of them.
TRUNK_FAULT_DIR ?= $(BUILD)/trunk_fault
TRUNK_FAULT_MOVES ?= u_bank3.u_local_result.u_icg clk_core_free \
  u_bank6.u_local_input.u_icg u_gate_input.u_icg/GCLK \
  u_bank1.u_ram.u_port_write.u_icg u_bank1.u_local_behind1.u_icg/GCLK \
  u_bank4.u_local_behind2.u_icg clk_ring
TRUNK_FAULT_GATES = $(patsubst %.u_icg,%,$(filter-out %/GCLK,$(filter %.u_icg,$(TRUNK_FAULT_MOVES))))

.PHONY: trunk-report-fault
trunk-report-fault: $(TRUNK_DIR)/$(TRUNK_STAGE).def scripts/trunk_report.tcl scripts/trunk_fault.tcl
	mkdir -p $(TRUNK_FAULT_DIR)
	TRUNK_DEF=$< TRUNK_FAULT_DEF=$(TRUNK_FAULT_DIR)/$(TRUNK_STAGE)_fault.def TRUNK_FAULT_MOVES="$(TRUNK_FAULT_MOVES)" \
	  TRUNK_LEFS="$(SYNTH_LEFS)" $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/trunk_fault.tcl \
	  > $(TRUNK_FAULT_DIR)/trunk_fault.log 2>&1 || { tail -5 $(TRUNK_FAULT_DIR)/trunk_fault.log; exit 1; }
	grep "^trunk fault:" $(TRUNK_FAULT_DIR)/trunk_fault.log
	TRUNK_CORNER=ss TRUNK_DEF=$(TRUNK_FAULT_DIR)/$(TRUNK_STAGE)_fault.def TRUNK_SPEF=$(TRUNK_SPEF) TRUNK_IDLE= TRUNK_SDC=$(TRUNK_SDC) \
	  TRUNK_LEFS="$(SYNTH_LEFS)" TRUNK_LIBS="$(SS_LIBS) $(MACRO_LIBS)" \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/trunk_report.tcl \
	  > $(TRUNK_FAULT_DIR)/trunk_ss.log 2>&1; \
	status=$$?; \
	sed -n '/^FAIL$$/,$$p' $(TRUNK_FAULT_DIR)/trunk_ss.log; \
	test $$status -eq 1 || { echo "trunk report on the faulty copy exited $$status, not 1"; tail -5 $(TRUNK_FAULT_DIR)/trunk_ss.log; exit 1; }; \
	for gate in $(TRUNK_FAULT_GATES); do \
	  grep -q "^  gate $$gate is clocked" $(TRUNK_FAULT_DIR)/trunk_ss.log || { echo "no failure for $$gate"; exit 1; }; \
	done
