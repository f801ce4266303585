{
  "top": "bru",
  "files": [
    "rtl/bru_pkg.sv",
    "rtl/bru_clock_gate.sv",
    "rtl/bru_reset_sync.sv",
    "rtl/bru_sram_64x64.sv",
    "rtl/bru_sram_256x64.sv",
    "rtl/bru_sram_256x32.sv",
    "rtl/bru_parser.sv",
    "rtl/bru_regs.sv",
    "rtl/bru_sequencer.sv",
    "rtl/bru_short_comp.sv",
    "rtl/bru_fir_lane.sv",
    "rtl/bru_long_comp.sv",
    "rtl/bru_stats.sv",
    "rtl/bru_solver.sv",
    "rtl/bru_blend.sv",
    "rtl/bru_out.sv",
    "rtl/bru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bru_tb",
    "files": [
      "tb/bru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_only",
      "+test=idle",
      "+test=reset",
      "+test=coefficients",
      "+test=settings",
      "+test=window",
      "+test=statistics",
      "+test=solver",
      "+test=boundary",
      "+test=protocol",
      "+test=lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bru_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 28
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
