{
  "top": "tiadc_corrector",
  "files": [
    "rtl/tiadc_pkg.sv",
    "rtl/tiadc_coeff_pkg.sv",
    "rtl/tiadc_sync.sv",
    "rtl/tiadc_reset_sync.sv",
    "rtl/tiadc_clock_gate.sv",
    "rtl/tiadc_sram_snapshot.sv",
    "rtl/tiadc_sram_stats.sv",
    "rtl/tiadc_lane_capture.sv",
    "rtl/tiadc_lane_align.sv",
    "rtl/tiadc_window.sv",
    "rtl/tiadc_farrow_branches.sv",
    "rtl/tiadc_farrow_horner.sv",
    "rtl/tiadc_trim.sv",
    "rtl/tiadc_corr_path.sv",
    "rtl/tiadc_snapshot.sv",
    "rtl/tiadc_est_ring.sv",
    "rtl/tiadc_est_accumulate.sv",
    "rtl/tiadc_est_totals.sv",
    "rtl/tiadc_est_step.sv",
    "rtl/tiadc_estimator.sv",
    "rtl/tiadc_corrections.sv",
    "rtl/tiadc_core_regs.sv",
    "rtl/tiadc_ahb_slave.sv",
    "rtl/tiadc_corrector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "fwd_clk0",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    },
    {
      "port": "fwd_clk1",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    },
    {
      "port": "fwd_clk2",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    },
    {
      "port": "fwd_clk3",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    },
    {
      "port": "hclk",
      "period_ns": 3.3333,
      "target_ns": 3.3333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiadc_tb",
    "files": [
      "tb/tiadc_tb_pkg.sv",
      "tb/tiadc_converter_model.sv",
      "tb/tiadc_output_checker.sv",
      "tb/tiadc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/corr_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=fifo",
      "+test=estimator",
      "+test=estimator_100mhz",
      "+test=registers",
      "+test=statistics",
      "+test=limits",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tiadc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/tiadc_corrector_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
