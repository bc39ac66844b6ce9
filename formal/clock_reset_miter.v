// ============================================================================
// clock_reset_miter.v : original clock_reset against a mutant of it
// ============================================================================

// Every input is free and shared. Assumption R0: rst_n is low in the first
// step (the power-on reset the interface asks for). Every output of the two
// copies is equal in every step.
module miter (
  input clk, input smp_clk_in, input spi_sclk_in, input rst_n_in, input spi_cs_n,
  input test_mode, input [3:0] slot, input datapath_reset, input sample_reset
);
  wire [9:0] out_gold, out_gate;

  gold gold (.clk(clk), .smp_clk_in(smp_clk_in), .spi_sclk_in(spi_sclk_in), .rst_n_in(rst_n_in),
    .spi_cs_n(spi_cs_n), .test_mode(test_mode), .slot(slot), .datapath_reset(datapath_reset),
    .sample_reset(sample_reset), .smp_clk(out_gold[0]), .spi_clk(out_gold[1]),
    .spi_miso_clk(out_gold[2]), .fec_capture_clk(out_gold[3]), .fec_clk_out(out_gold[4]),
    .core_rst_n(out_gold[5]), .datapath_rst_n(out_gold[6]), .sample_rst_n(out_gold[7]),
    .fec_rst_n(out_gold[8]), .spi_rst_n(out_gold[9]));

  gate gate (.clk(clk), .smp_clk_in(smp_clk_in), .spi_sclk_in(spi_sclk_in), .rst_n_in(rst_n_in),
    .spi_cs_n(spi_cs_n), .test_mode(test_mode), .slot(slot), .datapath_reset(datapath_reset),
    .sample_reset(sample_reset), .smp_clk(out_gate[0]), .spi_clk(out_gate[1]),
    .spi_miso_clk(out_gate[2]), .fec_capture_clk(out_gate[3]), .fec_clk_out(out_gate[4]),
    .core_rst_n(out_gate[5]), .datapath_rst_n(out_gate[6]), .sample_rst_n(out_gate[7]),
    .fec_rst_n(out_gate[8]), .spi_rst_n(out_gate[9]));

  always @* begin
    if ($initstate) assume (!rst_n_in);
    assert (out_gold == out_gate);
  end
endmodule
