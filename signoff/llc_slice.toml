include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"

# Bank views: the estimate made from the bank's RTL ports until the routed bank's views
# exist (-D bank_views=build/flow/llc_slice/views)
[vars]
bank_views = "build/flow/llc_slice/estimate"

[files]
synth = "build/flow/llc_slice/results/asap7/llc_slice/base/1_2_yosys.v"
odb = "build/flow/llc_slice/results/asap7/llc_slice/base/6_final.odb"
gds = "build/flow/llc_slice/results/asap7/llc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/llc_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/top/llc_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_model.sv", "rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_model.sv", "rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram_model.sv", "rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram_model.sv", "rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "llc_bank"
lef = "$bank_views/llc_bank.lef"
lib = { slow = "$bank_views/llc_bank_slow.lib", typical = "$bank_views/llc_bank_typical.lib", fast = "$bank_views/llc_bank_fast.lib" }
