// ============================================================================
// xprop_tb.sv : no control output unknown after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       smp_clk = 1'b0;
  logic [9:0] smp_data = '0;
  logic       smp_sync = 1'b0;
  logic       smp_valid = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic [3:0] scan_in = '0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;

  wire        fec_clk;
  wire [2:0]  fec_decision;
  wire [7:0]  fec_soft;
  wire        fec_seg_sync;
  wire        fec_field_sync;
  wire        fec_valid;
  wire        spi_miso;
  wire        sts_lock;
  wire        sts_irq;
  wire [3:0]  scan_out;

  int         unknown_count = 0;
  int         sample_count = 0;

  iloilo dut (.*);

  // clocks, locked 1:5
  always #4.646 clk = ~clk;
  always #23.23 smp_clk = ~smp_clk;

  // stimulus
  initial begin
    #400;
    rst_n = 1'b1;
    #3000;
    if (sample_count == 0) begin
      $display("XPROP FAIL no samples were taken");
    end else if (unknown_count != 0) begin
      $display("XPROP FAIL %0d samples with an unknown control output", unknown_count);
    end else begin
      $display("XPROP PASS %0d samples", sample_count);
    end
    $finish;
  end

  // control outputs after reset
  always @(negedge clk) begin
    if (rst_n && $time > 600) begin
      sample_count++;
      if ($isunknown({fec_clk, fec_valid, fec_seg_sync, fec_field_sync, spi_miso, sts_lock, sts_irq})) begin
        unknown_count++;
        if (unknown_count <= 5) begin
          $display("unknown at %0t: fec_clk=%b fec_valid=%b fec_seg_sync=%b fec_field_sync=%b spi_miso=%b sts_lock=%b sts_irq=%b",
                   $time, fec_clk, fec_valid, fec_seg_sync, fec_field_sync, spi_miso, sts_lock, sts_irq);
        end
      end
    end
  end

endmodule
