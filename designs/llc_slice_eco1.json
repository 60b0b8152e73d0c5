{
  "top": "llc_slice",
  "files": [
    "build/eco/src/rtl/common/llc_clock_gate.sv",
    "build/eco/src/rtl/common/llc_reset_sync.sv",
    "build/eco/src/rtl/common/llc_sram_128x64.sv",
    "build/eco/src/rtl/common/llc_sram_256x128.sv",
    "build/eco/src/rtl/common/llc_sram_256x64.sv",
    "build/eco/src/rtl/common/llc_sram_64x28.sv",
    "build/eco/src/rtl/common/llc_sync.sv",
    "build/eco/src/rtl/bank/llc_ecc_code_pkg.sv",
    "build/eco/src/rtl/bank/llc_bank.sv",
    "build/eco/src/rtl/bank/llc_bank_metadata.sv",
    "build/eco/src/rtl/bank/llc_ecc_decode.sv",
    "build/eco/src/rtl/bank/llc_ecc_encode.sv",
    "build/eco/src/rtl/top/llc_borrow_ctrl.sv",
    "build/eco/src/rtl/top/llc_csr.sv",
    "build/eco/src/rtl/top/llc_east_merge.sv",
    "build/eco/src/rtl/top/llc_fifo.sv",
    "build/eco/src/rtl/top/llc_hint_table.sv",
    "build/eco/src/rtl/top/llc_md_response.sv",
    "build/eco/src/rtl/top/llc_md_scheduler.sv",
    "build/eco/src/rtl/top/llc_missing_way_return.sv",
    "build/eco/src/rtl/top/llc_prefetch.sv",
    "build/eco/src/rtl/top/llc_reset_ctrl.sv",
    "build/eco/src/rtl/top/llc_reuse_monitor.sv",
    "build/eco/src/rtl/top/llc_ring_out_reg.sv",
    "build/eco/src/rtl/top/llc_ring_stop.sv",
    "build/eco/src/rtl/top/llc_sampler.sv",
    "build/eco/src/rtl/top/llc_slice.sv",
    "build/eco/src/rtl/top/llc_slot_table.sv",
    "build/eco/src/rtl/top/llc_training_unit.sv",
    "build/eco/src/rtl/top/llc_west_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_slice_tb",
    "files": [
      "build/eco/src/tb/llc_slice_tb_pkg.sv",
      "build/eco/src/tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/meta_chain.hex"
    ],
    "seconds": 40,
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
    "fakeram7_64x28",
    "llc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/llc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
