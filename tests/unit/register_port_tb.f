// ============================================================================
// register_port_tb.f : sources of the register port unit test
// ============================================================================

tb/cell_models.sv
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/spi_target.sv
rtl/register_file.sv
tests/unit/register_port_tb.sv
