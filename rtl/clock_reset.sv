// ============================================================================
// clock_reset.sv : placeholder with the unit's ports
// ============================================================================

module clock_reset (
  input  logic        clk,
  input  logic        smp_clk_in,
  input  logic        spi_sclk_in,
  input  logic        rst_n_in,
  input  logic        spi_cs_n,
  input  logic        test_mode,
  input  logic [3:0]  slot,
  input  logic        datapath_reset,
  input  logic        sample_reset,
  output logic        smp_clk,
  output logic        spi_clk,
  output logic        fec_div_clk,
  output logic        fec_clk_out,
  output logic        core_rst_n,
  output logic        datapath_rst_n,
  output logic        sample_rst_n,
  output logic        fec_rst_n,
  output logic        spi_rst_n
);

  assign smp_clk = '0;
  assign spi_clk = '0;
  assign fec_div_clk = '0;
  assign fec_clk_out = '0;
  assign core_rst_n = '0;
  assign datapath_rst_n = '0;
  assign sample_rst_n = '0;
  assign fec_rst_n = '0;
  assign spi_rst_n = '0;

endmodule
