// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS       = 4;
  localparam int    COMPARED     = 256;
  localparam real   SHIFT_PERIOD = 40.0;

  // ==========================================================================
  // Die
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        smp_clk;
  logic [9:0]  smp_data;
  logic        smp_sync;
  logic        smp_valid;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic [3:0]  scan_in;
  logic        scan_en;
  logic        test_mode;
  wire         fec_clk;
  wire  [2:0]  fec_decision;
  wire  [7:0]  fec_soft;
  wire         fec_seg_sync;
  wire         fec_field_sync;
  wire         fec_valid;
  wire         spi_miso;
  wire         sts_lock;
  wire         sts_irq;
  wire  [3:0]  scan_out;

  iloilo dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_clk        (smp_clk),
    .smp_data       (smp_data),
    .smp_sync       (smp_sync),
    .smp_valid      (smp_valid),
    .fec_clk        (fec_clk),
    .fec_decision   (fec_decision),
    .fec_soft       (fec_soft),
    .fec_seg_sync   (fec_seg_sync),
    .fec_field_sync (fec_field_sync),
    .fec_valid      (fec_valid),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .sts_lock       (sts_lock),
    .sts_irq        (sts_irq),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  int unsigned length [CHAINS];
  int unsigned longest;
  logic        pattern [CHAINS][$];
  int unsigned first_known [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned first_mismatch [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Flops start unknown and are never reset, so the first known bit at a
  // scan output marks the end of its chain.
  initial begin
    clk       = 1'b0;
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    smp_clk   = 1'b0;
    smp_data  = '0;
    smp_sync  = 1'b0;
    smp_valid = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned given;
      given = 0;
      void'($value$plusargs($sformatf("chain%0d=%%d", chain), given));
      length[chain] = given;
      if (length[chain] == 0) begin
        $display("FAIL chain %0d: no length given (+chain%0d=N)", chain, chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain]           = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      first_known[chain]    = 0;
      compared[chain]       = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = 0;
    end

    // scan_in changes and scan_out is sampled while clk is low, half a
    // period from the rising edge on which every chain shifts.
    for (int unsigned shift = 0; shift <= longest + COMPARED; shift++) begin
      if (shift > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          check_output(chain, shift);
        end
      end
      if (shift == longest + COMPARED) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][$];
      end
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
    end

    report();
  end

  // shift counts the rising edges seen, so bit k of the pattern is expected
  // after shift k + length.
  task automatic check_output(int chain, int unsigned shift);
    logic seen;
    logic expected;
    seen = scan_out[chain];
    if (first_known[chain] == 0 && seen !== 1'bx && seen !== 1'bz) begin
      first_known[chain] = shift;
    end
    if (shift >= length[chain] && shift < length[chain] + COMPARED) begin
      expected = pattern[chain][shift - length[chain]];
      compared[chain]++;
      if (seen !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = shift;
        end
        mismatches[chain]++;
      end
    end
  endtask

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] == 0) begin
        $display("FAIL chain %0d: no known bit after %0d shifts, expected after exactly %0d",
                 chain, longest + COMPARED, length[chain]);
        failed++;
      end else if (first_known[chain] != length[chain]) begin
        $display("FAIL chain %0d: first known bit after %0d shifts, expected after exactly %0d",
                 chain, first_known[chain], length[chain]);
        failed++;
      end else if (compared[chain] != COMPARED || mismatches[chain] != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits differ, the first after %0d shifts",
                 chain, mismatches[chain], compared[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d flops, pattern back after exactly %0d shifts, %0d bits compared",
                 chain, length[chain], length[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  endtask

endmodule
