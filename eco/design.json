{
  "top": "pwmc_chip",
  "files": [
    "build/eco/src/rtl/pwmc_sync.sv",
    "build/eco/src/rtl/pwmc_glitch_filter.sv",
    "build/eco/src/rtl/pwmc_reset_sync.sv",
    "build/eco/src/rtl/pwmc_clock_gate.sv",
    "build/eco/src/rtl/pwmc_clock_mux.sv",
    "build/eco/src/rtl/carrier.sv",
    "build/eco/src/rtl/tdm_rx.sv",
    "build/eco/src/rtl/sample_cdc.sv",
    "build/eco/src/rtl/rate_tracker.sv",
    "build/eco/src/rtl/hist_bank.sv",
    "build/eco/src/rtl/coef_bank.sv",
    "build/eco/src/rtl/bank_xbar.sv",
    "build/eco/src/rtl/fir_lane.sv",
    "build/eco/src/rtl/asrc_sched.sv",
    "build/eco/src/rtl/asrc.sv",
    "build/eco/src/rtl/cubic_pred.sv",
    "build/eco/src/rtl/newton_solver.sv",
    "build/eco/src/rtl/requant.sv",
    "build/eco/src/rtl/edge_gen.sv",
    "build/eco/src/rtl/edge_path.sv",
    "build/eco/src/rtl/ring_if.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/pwmc_core.sv",
    "build/eco/src/rtl/pwmc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "tdm_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "ring_clk",
      "period_ns": 80,
      "target_ns": 80
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pwmc_tb",
    "files": [
      "build/eco/src/tb/pwmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=ring",
      "+test=fault"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/pwmc_model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_carrier",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
