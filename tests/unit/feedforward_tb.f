// ============================================================================
// feedforward_tb.f : sources of the feedforward filter unit test
// ============================================================================

rtl/iloilo_pkg.sv
tb/cell_models.sv
rtl/clock_gate.sv
rtl/feedforward.sv
tests/unit/feedforward_tb.sv
