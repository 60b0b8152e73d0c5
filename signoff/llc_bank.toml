include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"

[files]
synth = "build/flow/llc_bank/results/asap7/llc_bank/base/1_synth.v"
odb = "build/flow/llc_bank/results/asap7/llc_bank/base/6_final.odb"
gds = "build/flow/llc_bank/results/asap7/llc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/bank/llc_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/bank/llc_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
