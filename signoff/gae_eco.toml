include = ["signoff/gae.limits.toml", "signoff/gae_common.toml"]
design = "$eco/src/design.json"
patience = 8

[vars]
build = "build/gae"                 # the 1.1 build folder, the ECO's start
eco = "build/gae_eco"               # make signoff passes the build folders of its run

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# FROZEN 1.1 LAYOUT
[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO TARGETS
# Set from the logic difference between the 1.1 netlist and the synthesized patched RTL, before the first ECO run:
# 19 cells to add and 39 nets that they touch (new nets, old nets that the patch reads, and the endpoint nets).
[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 39
