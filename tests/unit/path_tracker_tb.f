// ============================================================================
// path_tracker_tb.f : sources of the path tracker unit test
// ============================================================================

tb/cell_models.sv
rtl/clock_gate.sv
rtl/path_tracker_divider.sv
rtl/path_tracker.sv
tests/unit/path_tracker_tb.sv
