// ============================================================================
// top7_witness.sv : pin-level witness that top mutant 7 is not equivalent
// ============================================================================

// Evidence for formal/README.rst, not a bench run: scripts/prove_mutants.sh
// top7 builds it once on the original RTL and once on the mutated copy and
// compares the pins that it writes to pins.txt, one line per rising edge of
// clk. It drives the chip's pins alone (clk at 10 ns here, smp_clk at five
// of its periods, 3 ns after a clk edge):
//   1. rst_n low from 12 to 212 ns;
//   2. a write of STEP with mu_ff = 0 (spi_cs_n rises at 3352 ns);
//   3. a noiseless 8-VSB stream whose segment sync aligns the port, LMS on
//      (CONTROL's reset value);
//   4. the second sample of pair 22 (smp_clk edge at 6263 ns) one core
//      period late, as a crossing that resolves a cycle late: it arrives in
//      slot 1 instead of slot 0;
//   5. a write of CONTROL = 0x0013 (sample_reset set, LMS bits kept) whose
//      spi_cs_n rises at 6242 ns, so that sample_reset takes effect in the
//      cycle after that arrival.
// The reset clears held_valid (the pair is strobed with a loss of lock) and
// held_toggle, whose change arrives in slot 3 while the port searches. The
// search hold repeats slot 3 right after the strobe, and the mutant's word-0
// update operand is then the shifted history: ff_sum of that symbol differs
// and so does fec_soft of the symbol the pads show with fec_valid = 1.

`timescale 1ns/1ps

module top7_witness;

  localparam integer T0       = 4003;   // first smp_clk edge of the stream
  localparam integer PAIR     = 22;     // pair whose second sample is late
  localparam integer CS_RISE  = 6242;   // end of the CONTROL write
  localparam integer STEP_END = 3352;   // end of the STEP write

  logic       clk = 0, rst_n = 1, smp_clk = 0, smp_sync = 0, smp_valid = 1;
  logic       spi_sclk = 0, spi_cs_n = 1, spi_mosi = 0;
  logic [9:0] smp_data = 0;
  wire        fec_clk, fec_seg_sync, fec_field_sync, fec_valid, spi_miso, sts_lock, sts_irq;
  wire  [2:0] fec_decision;
  wire  [7:0] fec_soft;
  wire  [3:0] scan_out;

  iloilo dut (
    .clk(clk), .rst_n(rst_n), .smp_clk(smp_clk), .smp_data(smp_data), .smp_sync(smp_sync),
    .smp_valid(smp_valid), .fec_clk(fec_clk), .fec_decision(fec_decision), .fec_soft(fec_soft),
    .fec_seg_sync(fec_seg_sync), .fec_field_sync(fec_field_sync), .fec_valid(fec_valid),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .sts_lock(sts_lock), .sts_irq(sts_irq), .scan_in(4'd0), .scan_out(scan_out),
    .scan_en(1'b0), .test_mode(1'b0)
  );

  always #5 clk = ~clk;

  initial begin
    #12  rst_n = 0;
    #200 rst_n = 1;
  end

  // --------------------------------------------------------------------------
  // Samples: segment sync symbols (+5, -5, -5, +5 on both samples, smp_sync
  // with the first) every 832 pairs, random levels elsewhere
  // --------------------------------------------------------------------------

  integer      k, pos, t_rise;
  logic [9:0]  x0, x1;
  logic        sync;
  logic [31:0] rnd = 32'h1234567;

  function automatic logic [9:0] level(input integer l);
    return 10'(l * 32);
  endfunction

  task automatic next_rand();
    rnd = rnd ^ (rnd << 13);
    rnd = rnd ^ (rnd >> 17);
    rnd = rnd ^ (rnd << 5);
  endtask

  initial begin
    pos = 830;
    #(T0 - 50 - $time) smp_clk = 1;
    #15 smp_clk = 0;
    for (k = 0; k < 400; k++) begin
      if (k % 2 == 0) begin
        if (pos < 4) begin
          x0 = level((pos == 0 || pos == 3) ? 5 : -5);
          x1 = x0;
        end else begin
          next_rand();
          x1 = level(2 * int'(rnd[10:8]) - 7);
          next_rand();
          x0 = level(2 * int'(rnd[10:8]) - 7) + 10'(rnd[4:0]) - 10'd16;
        end
        sync = (pos == 0);
        pos  = (pos + 1) % 832;
      end
      t_rise = T0 + 50 * k + ((k == 2 * PAIR + 1) ? 10 : 0);
      #(t_rise - 20 - $time);
      smp_data = (k % 2 == 0) ? x0 : x1;
      smp_sync = (k % 2 == 0) && sync;
      #(t_rise - $time) smp_clk = 1;
      #15 smp_clk = 0;
    end
  end

  // --------------------------------------------------------------------------
  // SPI writes, mode 0, 110 ns a bit, spi_cs_n rising at the given time
  // --------------------------------------------------------------------------

  task automatic spi_write(input logic [23:0] word, input integer rise);
    #(rise - 24 * 110 - 60 - $time) spi_cs_n = 0;
    for (int i = 23; i >= 0; i--) begin
      #25 spi_mosi = word[i];
      #30 spi_sclk = 1;
      #55 spi_sclk = 0;
    end
    #(rise - $time) spi_cs_n = 1;
  endtask

  initial begin
    spi_write({1'b1, 7'h04, 16'h0000}, STEP_END);
    spi_write({1'b1, 7'h01, 16'h0013}, CS_RISE);
  end

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  integer out, cycle = 0;

  initial out = $fopen("pins.txt", "w");

  always @(posedge clk) begin
    cycle <= cycle + 1;
    $fwrite(out, "%0d fec_clk=%b fec_valid=%b fec_decision=%h fec_soft=%h fec_seg_sync=%b fec_field_sync=%b sts_lock=%b sts_irq=%b spi_miso=%b\n",
            cycle, fec_clk, fec_valid, fec_decision, fec_soft, fec_seg_sync, fec_field_sync,
            sts_lock, sts_irq, spi_miso);
  end

  initial begin
    #8000;
    $fclose(out);
    $finish;
  end

endmodule
