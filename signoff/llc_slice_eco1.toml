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

# The 85 gates of the old response and bad-address cones that the new cones replace, swept
# once nothing read them (the netlist stage's report, run eco-1), and the error log's 26 new
# flops, each a new sink on the ungated clk leaf of its neighbour
except = [
  "_23290_", "_23291_", "_23293_", "_23294_", "_23295_", "_23300_", "_23302_", "_23303_",
  "_23304_", "_23305_", "_23306_", "_23308_", "_23309_", "_23313_", "_23318_", "_23319_",
  "_23320_", "_23321_", "_23322_", "_23323_", "_23324_", "_23325_", "_23326_", "_23343_",
  "_23344_", "_23345_", "_23346_", "_23347_", "_23361_", "_23362_", "_23363_", "_23364_",
  "_23365_", "_23366_", "_23367_", "_23370_", "_23371_", "_23376_", "_23377_", "_23378_",
  "_23379_", "_23380_", "_23381_", "_23384_", "_23387_", "_23395_", "_23396_", "_23397_",
  "_23398_", "_23399_", "_23400_", "_23401_", "_23402_", "_23403_", "_23418_", "_23419_",
  "_23420_", "_23421_", "_23422_", "_23423_", "_23439_", "_23440_", "_23441_", "_23442_",
  "_23443_", "_23444_", "_23588_", "_23610_", "_23611_", "_23612_", "_23613_", "_23614_",
  "_23615_", "_23616_", "_23617_", "_23639_", "_23640_", "_23641_", "_28971_", "_28972_",
  "_28976_", "_28977_", "_28978_", "_28979_", "_28980_",
  "u_east_merge.data_err_tag*", "u_csr.event_tag*", "u_csr.error_log_*",
]
reason = "gates swept from the CSR's replaced cones, and the error log's new flops on the clock tree"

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
