include = ["signoff/ldpc_core.limits.toml", "signoff/ldpc_core_eco.bumps.toml", "signoff/ldpc_core.common.toml"]

# release 1.0.1: the frozen design's routed block with the M9 straps in pairs
[vars]
build = "build/ldpc_core_eco"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "build/ldpc_core/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
# M8 is held by eco/check_m8.tcl, since this check counts the V8 arrays that the ECO adds on M8
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]
reason = "a metal-only ECO: it adds M9 straps, V8 arrays and M9 supply pin shapes, and nothing else may change"

# metal only: no cell added, removed, resized or moved, and no net routed again but VDD and VSS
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
max = 2
