{
  "top": "pwmc_chip",
  "files": [
    "rtl/pwmc_sync.sv",
    "rtl/pwmc_glitch_filter.sv",
    "rtl/pwmc_reset_sync.sv",
    "rtl/pwmc_clock_gate.sv",
    "rtl/pwmc_clock_mux.sv",
    "rtl/carrier.sv",
    "rtl/tdm_rx.sv",
    "rtl/sample_cdc.sv",
    "rtl/rate_tracker.sv",
    "rtl/hist_bank.sv",
    "rtl/coef_bank.sv",
    "rtl/bank_xbar.sv",
    "rtl/fir_lane.sv",
    "rtl/asrc_sched.sv",
    "rtl/asrc.sv",
    "rtl/cubic_pred.sv",
    "rtl/newton_solver.sv",
    "rtl/requant.sv",
    "rtl/edge_gen.sv",
    "rtl/edge_path.sv",
    "rtl/ring_if.sv",
    "rtl/reg_file.sv",
    "rtl/pwmc_core.sv",
    "rtl/pwmc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "tb/pwmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_160 +period_ns=6.25",
      "+test=latency_160 +period_ns=6.25",
      "+test=resets_160 +period_ns=6.25",
      "+test=ring_160 +period_ns=6.25",
      "+test=fault_160 +period_ns=6.25"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pwmc_model/chip.py",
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
