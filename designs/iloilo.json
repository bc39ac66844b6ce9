{
  "top": "iloilo",
  "files": [
    "rtl/iloilo_pkg.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/fec_port.sv",
    "rtl/feedback.sv",
    "rtl/feedback_history.sv",
    "rtl/feedback_lane.sv",
    "rtl/feedback_window.sv",
    "rtl/feedforward.sv",
    "rtl/iloilo.sv",
    "rtl/path_tracker.sv",
    "rtl/path_tracker_divider.sv",
    "rtl/preload_store.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sample_port.sv",
    "rtl/slicer.sv",
    "rtl/spi_target.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/status_port.sv",
    "rtl/synchronizer.sv",
    "rtl/training.sv",
    "rtl/training_access.sv",
    "rtl/training_capture.sv",
    "rtl/training_correlator.sv",
    "rtl/training_peaks.sv",
    "rtl/training_pn.sv",
    "rtl/training_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.292,
      "target_ns": 9.292
    },
    {
      "port": "smp_clk",
      "period_ns": 46.46,
      "target_ns": 46.46
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "iloilo_tb",
    "files": [
      "tb/sample_source.sv",
      "tb/spi_host.sv",
      "tb/fec_monitor.sv",
      "tb/iloilo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_together",
      "+test=spi_frames",
      "+test=relock",
      "+test=swap",
      "+test=span_ends",
      "+test=collisions",
      "+test=lock_loss",
      "+test=short_fields",
      "+test=two_path",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/equalizer.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "training"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iloilo/config.tcl",
    "sdc": [
      "constraints/iloilo_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
