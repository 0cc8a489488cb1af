{
  "top": "tmu_pipe",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_address.sv",
    "rtl/tmu_banks.sv",
    "rtl/tmu_bilinear.sv",
    "rtl/tmu_clamp.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_lerp.sv",
    "rtl/tmu_level_lerp.sv",
    "rtl/tmu_miss.sv",
    "rtl/tmu_pipe.sv",
    "rtl/tmu_region.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_skid.sv",
    "rtl/tmu_sram_bank.sv",
    "rtl/tmu_tags.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "loach_tmu_tb",
    "files": [
      "rtl/loach_tmu.sv",
      "rtl/tmu_axi_master.sv",
      "rtl/tmu_collector.sv",
      "rtl/tmu_distributor.sv",
      "rtl/tmu_fill_bus.sv",
      "rtl/tmu_level_table.sv",
      "tb/tmu_tb_pkg.sv",
      "tb/tmu_axi_memory.sv",
      "tb/loach_tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=testmode",
      "+test=config",
      "+test=reset",
      "+test=edges",
      "+test=errors",
      "+test=dr1_hold",
      "+test=dr1_release",
      "+test=dr6",
      "+test=dr3",
      "+test=stress"
    ],
    "instance": "dut.u_pipe0"
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tmu_pipe/config.mk",
    "sdc": [
      "constraints/tmu_pipe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
