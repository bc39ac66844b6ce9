// ============================================================================
// training_tb.f : sources of the training estimator unit test
// ============================================================================

${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tb/cell_models.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_512x64.sv
rtl/training_pn.sv
rtl/training_search.sv
rtl/training_capture.sv
rtl/training_correlator.sv
rtl/training_peaks.sv
rtl/training_access.sv
rtl/training.sv
tests/unit/training_tb.sv
