{
  "top": "tmu_pipe",
  "files": [
    "build/revc/src/rtl/tmu_pkg.sv",
    "build/revc/src/rtl/tmu_address.sv",
    "build/revc/src/rtl/tmu_banks.sv",
    "build/revc/src/rtl/tmu_bilinear.sv",
    "build/revc/src/rtl/tmu_clamp.sv",
    "build/revc/src/rtl/tmu_clock_gate.sv",
    "build/revc/src/rtl/tmu_lerp.sv",
    "build/revc/src/rtl/tmu_level_lerp.sv",
    "build/revc/src/rtl/tmu_miss.sv",
    "build/revc/src/rtl/tmu_pipe.sv",
    "build/revc/src/rtl/tmu_region.sv",
    "build/revc/src/rtl/tmu_reset_sync.sv",
    "build/revc/src/rtl/tmu_skid.sv",
    "build/revc/src/rtl/tmu_sram_bank.sv",
    "build/revc/src/rtl/tmu_tags.sv"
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
      "build/revc/src/rtl/loach_tmu.sv",
      "build/revc/src/rtl/tmu_axi_master.sv",
      "build/revc/src/rtl/tmu_collector.sv",
      "build/revc/src/rtl/tmu_distributor.sv",
      "build/revc/src/rtl/tmu_fill_bus.sv",
      "build/revc/src/rtl/tmu_level_table.sv",
      "build/revc/src/tb/tmu_tb_pkg.sv",
      "build/revc/src/tb/tmu_axi_memory.sv",
      "build/revc/src/tb/loach_tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revc/src/tests/cases"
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
  "model": "build/revc/src/model/tmu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tmu_pipe_c/config.mk",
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
