{
  "top": "iloilo",
  "files": [
    "build/iloilo-eco4/src/rtl/iloilo_pkg.sv",
    "build/iloilo-eco4/src/rtl/clock_buffer.sv",
    "build/iloilo-eco4/src/rtl/clock_gate.sv",
    "build/iloilo-eco4/src/rtl/clock_mux.sv",
    "build/iloilo-eco4/src/rtl/clock_reset.sv",
    "build/iloilo-eco4/src/rtl/fec_port.sv",
    "build/iloilo-eco4/src/rtl/feedback.sv",
    "build/iloilo-eco4/src/rtl/feedback_history.sv",
    "build/iloilo-eco4/src/rtl/feedback_lane.sv",
    "build/iloilo-eco4/src/rtl/feedback_window.sv",
    "build/iloilo-eco4/src/rtl/feedforward.sv",
    "build/iloilo-eco4/src/rtl/iloilo.sv",
    "build/iloilo-eco4/src/rtl/path_tracker.sv",
    "build/iloilo-eco4/src/rtl/path_tracker_divider.sv",
    "build/iloilo-eco4/src/rtl/preload_store.sv",
    "build/iloilo-eco4/src/rtl/register_file.sv",
    "build/iloilo-eco4/src/rtl/reset_synchronizer.sv",
    "build/iloilo-eco4/src/rtl/sample_port.sv",
    "build/iloilo-eco4/src/rtl/slicer.sv",
    "build/iloilo-eco4/src/rtl/spi_target.sv",
    "build/iloilo-eco4/src/rtl/sram_512x16.sv",
    "build/iloilo-eco4/src/rtl/sram_512x32.sv",
    "build/iloilo-eco4/src/rtl/sram_512x64.sv",
    "build/iloilo-eco4/src/rtl/sram_64x64.sv",
    "build/iloilo-eco4/src/rtl/status_port.sv",
    "build/iloilo-eco4/src/rtl/synchronizer.sv",
    "build/iloilo-eco4/src/rtl/training.sv",
    "build/iloilo-eco4/src/rtl/training_access.sv",
    "build/iloilo-eco4/src/rtl/training_capture.sv",
    "build/iloilo-eco4/src/rtl/training_correlator.sv",
    "build/iloilo-eco4/src/rtl/training_peaks.sv",
    "build/iloilo-eco4/src/rtl/training_pn.sv",
    "build/iloilo-eco4/src/rtl/training_search.sv"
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
      "build/iloilo-eco4/src/tb/sample_source.sv",
      "build/iloilo-eco4/src/tb/spi_host.sv",
      "build/iloilo-eco4/src/tb/fec_monitor.sv",
      "build/iloilo-eco4/src/tb/iloilo_tb.sv"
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
