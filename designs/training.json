{
  "top": "training",
  "files": [
    "rtl/iloilo_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iloilo_tb",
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
      "rtl/sram_64x64.sv",
      "rtl/status_port.sv",
      "rtl/synchronizer.sv",
      "tb/sample_source.sv",
      "tb/spi_host.sv",
      "tb/fec_monitor.sv",
      "tb/iloilo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_training",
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
  "model": "model/training.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/training/config.tcl",
    "sdc": [
      "constraints/training_func.sdc"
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
