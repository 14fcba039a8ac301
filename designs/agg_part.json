{
  "top": "agg_part",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/agg_part.sv",
    "rtl/agg_bank.sv",
    "rtl/agg_lane.sv",
    "rtl/agg_fma_bf16.sv",
    "rtl/agg_row_close.sv",
    "rtl/agg_partial_buffer.sv",
    "rtl/agg_fp32_addmax.sv",
    "rtl/agg_fp32_mul.sv",
    "rtl/agg_fp32_recip.sv",
    "rtl/agg_sram_256x64.sv",
    "rtl/agg_sram_256x128.sv",
    "rtl/agg_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "agg_tile_tb",
    "files": [
      "rtl/agg_pkg.sv",
      "rtl/agg_tile.sv",
      "rtl/agg_row_sched.sv",
      "rtl/agg_edge_list.sv",
      "rtl/agg_gather_queue.sv",
      "rtl/agg_tag_array.sv",
      "rtl/agg_xbar.sv",
      "rtl/agg_partial_switch.sv",
      "rtl/agg_axi_manager.sv",
      "rtl/agg_writeback.sv",
      "rtl/agg_ahb_regs.sv",
      "rtl/agg_core_ctrl.sv",
      "rtl/agg_mbist.sv",
      "rtl/agg_sync.sv",
      "rtl/agg_reset_sync.sv",
      "rtl/agg_clock_mux.sv",
      "rtl/agg_sram_128x64.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_128x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/tb_axi_memory.sv",
      "tb/tb_axi_checker.sv",
      "tb/tb_ahb_manager.sv",
      "tb/tb_ahb_checker.sv",
      "tb/agg_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=split",
      "+test=modes",
      "+test=axi",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +mem_fault=u_part1",
      "+test=bist_cache",
      "+test=random",
      "+test=evictions",
      "+test=scan_en"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agg_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agg_part/config.mk",
    "sdc": [
      "constraints/agg_part.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
