// ============================================================================
// spi_target.sv : placeholder with the unit's ports
// ============================================================================

module spi_target (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        frame_strobe,
  output logic        frame_write,
  output logic [6:0]  frame_address,
  output logic [15:0] frame_data,
  input  logic [15:0] read_data
);

  assign spi_miso = '0;
  assign frame_strobe = '0;
  assign frame_write = '0;
  assign frame_address = '0;
  assign frame_data = '0;

endmodule
