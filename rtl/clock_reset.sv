// ============================================================================
// clock_reset.sv : FEC divider, test clock muxes and reset synchronizers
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
  output logic        spi_miso_clk,
  output logic        fec_capture_clk,
  output logic        fec_clk_out,
  output logic        core_rst_n,
  output logic        datapath_rst_n,
  output logic        sample_rst_n,
  output logic        fec_rst_n,
  output logic        spi_rst_n
);

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================

  clock_mux u_smp_clk_mux (
    .functional_clk (smp_clk_in),
    .test_clk       (clk),
    .select_test    (test_mode),
    .clk_out        (smp_clk)
  );

  clock_mux u_spi_clk_mux (
    .functional_clk (spi_sclk_in),
    .test_clk       (clk),
    .select_test    (test_mode),
    .clk_out        (spi_clk)
  );

  // MISO changes on the fall of spi_sclk. Its registers take the inverted
  // clock, so that in shift mode they capture on the rising edge of clk
  // like every other register and scan_en has a whole period to reach them.
  logic spi_sclk_inverted;

  assign spi_sclk_inverted = ~spi_sclk_in;

  clock_mux u_spi_miso_clk_mux (
    .functional_clk (spi_sclk_inverted),
    .test_clk       (clk),
    .select_test    (test_mode),
    .clk_out        (spi_miso_clk)
  );

  // ==========================================================================
  // FEC clock divider
  // ==========================================================================

  logic fec_div;

  // Loaded from the slot of the cycle before, so that it rises with the
  // 4-to-5 slot edge and falls with the 9-to-0 edge. A held slot only
  // lengthens the phase it falls in.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fec_div <= 1'b0;
    end else begin
      fec_div <= (slot >= 4'd4) && (slot <= 4'd8);
    end
  end

  // the generated clock fec_div is defined on this buffer's output
  clock_buffer u_fec_div_buffer (
    .clk_in  (fec_div),
    .clk_out (fec_clk_out)
  );

  // The FEC registers capture on the fall of fec_div, through an inverted
  // copy, so that in shift mode they too capture on the rising edge of clk.
  logic fec_div_inverted;

  assign fec_div_inverted = ~fec_clk_out;

  clock_mux u_fec_capture_mux (
    .functional_clk (fec_div_inverted),
    .test_clk       (clk),
    .select_test    (test_mode),
    .clk_out        (fec_capture_clk)
  );
  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic datapath_rst_in_n;
  logic sample_rst_in_n;

  // The register bits are masked in test mode, where they sit in the scan
  // chains, so that rst_n alone drives every reset pin.
  assign datapath_rst_in_n = rst_n_in & ~(datapath_reset & ~test_mode);
  assign sample_rst_in_n   = rst_n_in & ~(sample_reset & ~test_mode);

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n_in),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_synchronizer u_datapath_reset (
    .clk       (clk),
    .rst_in_n  (datapath_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (datapath_rst_n)
  );

  reset_synchronizer u_sample_reset (
    .clk       (smp_clk),
    .rst_in_n  (sample_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (sample_rst_n)
  );

  // Released on the fall of fec_div, a whole period ahead of the next
  // capture by the FEC output registers.
  reset_synchronizer u_fec_reset (
    .clk       (fec_capture_clk),
    .rst_in_n  (rst_n_in),
    .test_mode (test_mode),
    .rst_out_n (fec_rst_n)
  );

  // ==========================================================================
  // SPI frame reset
  // ==========================================================================

  logic       spi_cs_n_synced;
  logic [1:0] cs_high_cycles;
  logic       armed;

  synchronizer u_spi_cs_n_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (spi_cs_n),
    .data_out (spi_cs_n_synced)
  );

  // armed after spi_cs_n has been seen high for 3 cycles
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cs_high_cycles <= 2'd0;
      armed          <= 1'b0;
    end else if (!spi_cs_n_synced) begin
      cs_high_cycles <= 2'd0;
    end else if (!armed) begin
      cs_high_cycles <= cs_high_cycles + 2'd1;
      armed          <= cs_high_cycles == 2'd2;
    end
  end

  // The shift logic leaves reset directly on the fall of spi_cs_n, timed as
  // recovery against the first spi_sclk rise, because spi_sclk has no edge
  // before the first bit.
  assign spi_rst_n = test_mode ? rst_n_in : (armed & ~spi_cs_n);

endmodule
