include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice.sources.toml", "signoff/llc_slice.common.toml"]
design = "designs/llc_slice_eco1.json"

# Release 1.2: the error log, made as an ECO on release 1.1's routed top. Its RTL, bench and
# SRAM models are the copies that make eco-sources patches, and its layout is the top
# flow's variant eco1.
[vars]
source_tree = "build/eco/src/"

[files]
synth = "build/flow/llc_slice/results/asap7/llc_slice/eco1/1_2_yosys.v"
odb = "build/flow/llc_slice/results/asap7/llc_slice/eco1/6_final.odb"
gds = "build/flow/llc_slice/results/asap7/llc_slice/eco1/6_final.gds"

# Release 1.1's routed top
[frozen]
start = "build/flow/llc_slice/results/asap7/llc_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Removed cells and flops added to the clock tree, as the ECO's report names them
# except = []
# reason = ""

# Ceilings, set before the first routed run from the netlist stage's figures and the
# floorplan. Cells: the copied cones, 158 gates and 26 flops, plus the tag copies' repeaters.
# Each of the eight copies crosses the die beside the error event's own route, which has 26
# repeaters from the east merge to the CSR, so 208, and 28 more for slew or hold repair on
# the new nets (one for each new flop, and two). Nets: the 184 new cone nets, the 208 repeater
# nets, the 186 nets whose pins the cones change (loads gained, among them the reset and scan
# enable nets, and pins lost to swept gates), two broken chain links and the two new links
# after them, and the two clock leaf nets, 584 in all, with 36 for the repair cells' nets.
[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "nets_rerouted"
max = 620
