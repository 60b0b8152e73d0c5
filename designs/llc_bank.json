{
  "top": "llc_bank",
  "files": [
    "rtl/common/llc_clock_gate.sv",
    "rtl/common/llc_reset_sync.sv",
    "rtl/common/llc_sram_128x64.sv",
    "rtl/common/llc_sram_256x128.sv",
    "rtl/common/llc_sram_256x64.sv",
    "rtl/common/llc_sram_64x28.sv",
    "rtl/common/llc_sync.sv",
    "rtl/bank/llc_ecc_code_pkg.sv",
    "rtl/bank/llc_bank.sv",
    "rtl/bank/llc_bank_metadata.sv",
    "rtl/bank/llc_ecc_decode.sv",
    "rtl/bank/llc_ecc_encode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llc_slice_tb",
    "files": [
      "rtl/common/llc_clock_gate.sv",
      "rtl/common/llc_reset_sync.sv",
      "rtl/common/llc_sram_128x64.sv",
      "rtl/common/llc_sram_256x128.sv",
      "rtl/common/llc_sram_256x64.sv",
      "rtl/common/llc_sram_64x28.sv",
      "rtl/common/llc_sync.sv",
      "rtl/top/llc_borrow_ctrl.sv",
      "rtl/top/llc_csr.sv",
      "rtl/top/llc_east_merge.sv",
      "rtl/top/llc_fifo.sv",
      "rtl/top/llc_hint_table.sv",
      "rtl/top/llc_md_response.sv",
      "rtl/top/llc_md_scheduler.sv",
      "rtl/top/llc_missing_way_return.sv",
      "rtl/top/llc_prefetch.sv",
      "rtl/top/llc_reset_ctrl.sv",
      "rtl/top/llc_reuse_monitor.sv",
      "rtl/top/llc_ring_out_reg.sv",
      "rtl/top/llc_ring_stop.sv",
      "rtl/top/llc_sampler.sv",
      "rtl/top/llc_slice.sv",
      "rtl/top/llc_slot_table.sv",
      "rtl/top/llc_training_unit.sv",
      "rtl/top/llc_west_regs.sv",
      "tb/llc_slice_tb_pkg.sv",
      "tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/meta_chain.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_bank[0]",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=meta",
      "+test=borrow +seed=3",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=ecc",
      "+test=ring",
      "+test=auto +seed=6",
      "+test=mixed +seed=7",
      "+test=banks +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/llc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "flow/bank/llc_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
