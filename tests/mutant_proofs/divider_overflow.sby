[options]
mode prove
depth 2

[engines]
smtbmc

[script]
read_slang phasor_divider.sv divider_overflow.sv --top phasor_divider
prep -top phasor_divider

[files]
rtl/phasor_divider.sv
tests/mutant_proofs/divider_overflow.sv
