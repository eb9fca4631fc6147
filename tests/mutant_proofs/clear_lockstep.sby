[options]
mode prove

[engines]
abc pdr

[script]
read_slang clear_cells.sv clock_gate.sv bank_ram.sv bank_engine.sv clear_lockstep.sv --top clear_lockstep
prep -top clear_lockstep
flatten
chformal -remove -assert a:src=*bank_engine.sv*

[files]
tests/mutant_proofs/clear_cells.sv
rtl/clock_gate.sv
rtl/bank_ram.sv
rtl/bank_engine.sv
tests/mutant_proofs/clear_lockstep.sv
