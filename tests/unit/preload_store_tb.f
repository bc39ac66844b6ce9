// ============================================================================
// preload_store_tb.f : sources of the preload store unit test
// ============================================================================

-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
tb/cell_models.sv
rtl/clock_gate.sv
rtl/iloilo_pkg.sv
rtl/synchronizer.sv
rtl/sram_64x64.sv
rtl/preload_store.sv
rtl/register_file.sv
tests/unit/preload_store_tb.sv
