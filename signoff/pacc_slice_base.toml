# The base layout built at this commit against the layout built from release 1.8 (commit
# 3690e3c), which chips integrate. make base-compare builds the release in a folder of its own
# with the same thread count. Where the two DEFs differ, the frozen check alone runs under this
# configuration and lists what moved. It refuses two identical files as the same layout.
include = ["signoff/pacc_slice.limits.toml", "signoff/pacc_slice.common.toml", "signoff/pacc_slice.files.toml"]
design = "designs/pacc_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/pacc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacc_slice.shift.sdc"]

[frozen]
start = "build/base_release/build/flow/6_final.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the derivative's settings live in its own configuration, so the base must come out as released: the same cells in the same places, every wire and via, and the same pins and outline"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
