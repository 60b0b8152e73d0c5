include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"

# The routed bank: the flow's variant base, or eco after the ECO stage (-D variant=eco)
[vars]
variant = "base"

[files]
synth = "build/flow/llc_bank/results/asap7/llc_bank/base/1_2_yosys.v"
odb = "build/flow/llc_bank/results/asap7/llc_bank/$variant/6_final.odb"
gds = "build/flow/llc_bank/results/asap7/llc_bank/$variant/6_final.gds"

# Port budgets, as a share of the period outside the bank: the chains come from a
# neighbour's register through a 12 um channel, the metadata buses cross the middle
# channel from the west strip. The chains' valid bits split the cycle the other way
# round (25% outside at the inputs, 75% at the outputs), since they enable the
# receiver's clock gates and leave the sender straight from a register. The reset comes
# from a register beside the bank's column and gets 30% outside. The entry
# "*" holds the loosest share, and each named entry tightens it.
[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cmd_in_valid"
input_pct = [0, 25]

[[timing.port]]
name = "ret_in_valid"
input_pct = [0, 25]

[[timing.port]]
name = "cmd_out_valid"
output_pct = [0, 75]

[[timing.port]]
name = "ret_out_valid"
output_pct = [0, 75]

# The command write bit enables the command data gates with the valid bit, and its
# sender also selects the SRAM write with it: 10% of its link moves to the receiver.
[[timing.port]]
name = "cmd_in_write"
input_pct = [0, 50]

[[timing.port]]
name = "cmd_out_write"
output_pct = [0, 70]

[[timing.port]]
name = "cmd_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "ret_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "md_*"
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "rst_n"
input_pct = [0, 30]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# Power on the top's workload run, between the figures that the bench prints.
# The bank is fed over its M6 supply pins.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_in = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["flow/bank/llc_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/bank/llc_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The bank SRAMs run on the testbench's models, which can store a bit error that the bench
# arms in any word of a line (INJECT reaches only the first word). The top's window SRAM
# is the same macro and takes the same model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/llc_bank_sram_models.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/llc_bank_sram_models.sv"]

# The top's SRAMs, for the top's bench that the bank is tested in
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram_model.sv", "rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram_model.sv", "rtl/models/fakeram7_64x28.sv"]
