include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice.sources.toml", "signoff/llc_slice.common.toml"]
design = "designs/llc_slice.json"

# RTL, bench and SRAM models from the checkout
[vars]
source_tree = ""

[files]
synth = "build/flow/llc_slice/results/asap7/llc_slice/base/1_2_yosys.v"
odb = "build/flow/llc_slice/results/asap7/llc_slice/base/6_final.odb"
gds = "build/flow/llc_slice/results/asap7/llc_slice/base/6_final.gds"
