// ============================================================================
// feedback_tb.f : sources of the feedback filter unit test
// ============================================================================

rtl/iloilo_pkg.sv
rtl/clock_gate.sv
rtl/sram_512x16.sv
rtl/feedback_lane.sv
rtl/feedback_history.sv
rtl/feedback_window.sv
rtl/slicer.sv
rtl/feedback.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/feedback_tb.sv
