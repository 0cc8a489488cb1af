{
  "top": "loach_tmu",
  "files": [
    "build/grade/src/rtl/tmu_pkg.sv",
    "build/grade/src/rtl/loach_tmu.sv",
    "build/grade/src/rtl/tmu_address.sv",
    "build/grade/src/rtl/tmu_axi_master.sv",
    "build/grade/src/rtl/tmu_banks.sv",
    "build/grade/src/rtl/tmu_bilinear.sv",
    "build/grade/src/rtl/tmu_clamp.sv",
    "build/grade/src/rtl/tmu_clock_gate.sv",
    "build/grade/src/rtl/tmu_collector.sv",
    "build/grade/src/rtl/tmu_distributor.sv",
    "build/grade/src/rtl/tmu_fill_bus.sv",
    "build/grade/src/rtl/tmu_lerp.sv",
    "build/grade/src/rtl/tmu_level_lerp.sv",
    "build/grade/src/rtl/tmu_level_table.sv",
    "build/grade/src/rtl/tmu_miss.sv",
    "build/grade/src/rtl/tmu_pipe.sv",
    "build/grade/src/rtl/tmu_region.sv",
    "build/grade/src/rtl/tmu_reset_sync.sv",
    "build/grade/src/rtl/tmu_skid.sv",
    "build/grade/src/rtl/tmu_sram_bank.sv",
    "build/grade/src/rtl/tmu_tags.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "build/grade/src/tb/tmu_tb_pkg.sv",
      "build/grade/src/tb/tmu_axi_memory.sv",
      "build/grade/src/tb/loach_tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade/src/tests/cases"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade/src/model/tmu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "tmu_pipe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/loach_tmu_150/config.mk",
    "sdc": [
      "constraints/loach_tmu_150.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
