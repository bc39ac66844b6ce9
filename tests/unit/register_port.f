// ============================================================================
// register_port.f : sources of the register port unit test
// ============================================================================

rtl/synchronizer.sv
rtl/spi_target.sv
rtl/register_file.sv
tests/unit/register_port_tb.sv
