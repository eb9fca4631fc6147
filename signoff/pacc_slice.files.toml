# The 1.5:1 layout, which pacc_slice.toml (1.125 GHz) and pacc_slice_1250.toml (1.25 GHz) both
# judge.
[files]
synth = "build/synth/pacc_slice.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
