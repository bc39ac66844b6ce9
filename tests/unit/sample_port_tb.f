// ============================================================================
// sample_port_tb.f : sources of the sample port unit test
// ============================================================================

rtl/iloilo_pkg.sv
rtl/clock_gate.sv
rtl/clock_buffer.sv
rtl/clock_mux.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_reset.sv
rtl/sample_port.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/sample_port_tb.sv
