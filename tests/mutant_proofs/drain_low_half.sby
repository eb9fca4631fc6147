[options]
mode prove
depth 3

[engines]
smtbmc

[script]
read_slang frame_drain.sv drain_low_half.sv --top frame_drain
prep -top frame_drain

[files]
rtl/frame_drain.sv
tests/mutant_proofs/drain_low_half.sv
