{
  "top": "loach_tmu",
  "files": [
    "build/revd/src/rtl/tmu_pkg.sv",
    "build/revd/src/rtl/loach_tmu.sv",
    "build/revd/src/rtl/tmu_address.sv",
    "build/revd/src/rtl/tmu_axi_master.sv",
    "build/revd/src/rtl/tmu_banks.sv",
    "build/revd/src/rtl/tmu_bilinear.sv",
    "build/revd/src/rtl/tmu_clamp.sv",
    "build/revd/src/rtl/tmu_clock_gate.sv",
    "build/revd/src/rtl/tmu_collector.sv",
    "build/revd/src/rtl/tmu_distributor.sv",
    "build/revd/src/rtl/tmu_fill_bus.sv",
    "build/revd/src/rtl/tmu_lerp.sv",
    "build/revd/src/rtl/tmu_level_lerp.sv",
    "build/revd/src/rtl/tmu_level_table.sv",
    "build/revd/src/rtl/tmu_miss.sv",
    "build/revd/src/rtl/tmu_pipe.sv",
    "build/revd/src/rtl/tmu_region.sv",
    "build/revd/src/rtl/tmu_reset_sync.sv",
    "build/revd/src/rtl/tmu_skid.sv",
    "build/revd/src/rtl/tmu_sram_bank.sv",
    "build/revd/src/rtl/tmu_tags.sv"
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
      "build/revd/src/tb/tmu_tb_pkg.sv",
      "build/revd/src/tb/tmu_axi_memory.sv",
      "build/revd/src/tb/loach_tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revd/src/tests/cases"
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
  "model": "build/revd/src/model/tmu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tmu_pipe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/loach_tmu_d/config.mk",
    "sdc": [
      "constraints/loach_tmu.func.sdc"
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
