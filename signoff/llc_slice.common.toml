# Settings of the top that its ECOs keep

# The top holds eight banks and 84 SRAMs flat in its layout checks; each tool gets three
# times its usual time.
patience = 3

# Bank views: the routed bank's. The early run, before the bank is routed, names the estimate
# made from the bank's RTL ports with -D bank_views=build/flow/llc_slice/estimate.
[vars]
bank_views = "build/flow/llc_bank/views"

[[mode]]
name = "func"
sdc = ["flow/top/llc_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/top/llc_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The bank SRAMs run on the testbench's models, which can store a bit error that the bench
# arms in any word of a line (INJECT reaches only the first word). The top's window SRAM
# is the same macro and takes the same model. The models come from the same tree as the
# RTL and bench (source_tree).
[[macro]]
name = "fakeram_256x128"
model = ["${source_tree}tb/llc_bank_sram_models.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["${source_tree}tb/llc_bank_sram_models.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["${source_tree}rtl/models/fakeram_model.sv", "${source_tree}rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["${source_tree}rtl/models/fakeram_model.sv", "${source_tree}rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "llc_bank"
gds = "build/flow/llc_bank/results/asap7/llc_bank/base/6_final.gds"
report = "build/signoff/llc_bank_full/report.json"
lef = "$bank_views/llc_bank.lef"
lib = { slow = "$bank_views/llc_bank_slow.lib", typical = "$bank_views/llc_bank_typical.lib", fast = "$bank_views/llc_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_in = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the top's clk and ring_clk chains are stitched after global placement and again, in clock-leaf order, before the clock tree"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset is synchronized to its own clock by two stages before it reaches any other register, in both modes, with no reset bypass"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.req"]
reason = "four-phase request of a ring access, synchronized into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack"]
reason = "four-phase acknowledge, synchronized back into the ring stop"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_rst_n"]
reason = "the core's reset state, synchronized into the ring stop so that a frame for a core in reset is answered not done"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.req_write", "u_ring_stop.frame"]
reason = "request fields, held in ring_clk flops from before the request rises until the acknowledge is seen, and captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rsp_done", "u_csr.rsp_bad_address", "u_csr.rsp_rdata"]
reason = "response, held in clk flops until the request falls, and loaded into the frame under the synchronized acknowledge"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
