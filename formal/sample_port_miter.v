// ============================================================================
// sample_port_miter.v : original sample_port against a mutant of it
// ============================================================================

// Both copies take the same inputs. Their clocks and resets come from one
// copy of the original clock_reset ('env'), as in the chip, so the resets
// arrive through its synchronizers; everything else is free. The slot that
// env reads is gold's (both copies' slots are asserted equal).
//
// Assumptions:
//   R0  rst_n is low in the first step (power-on reset).
//   R1  rst_n rises only after a rising edge of clk that it spent wholly
//       low: the interface's minimum of 92.9 ns with clk running, cut to
//       one cycle.
//   T0  test_mode is static (interface: 0 in func, 1 in shift).
//   scan_en, the test enable of the clock gates, is free.
// With FUNC defined, T1 (test_mode and scan_en are 0) replaces T0 and R1 is
// dropped: in func the datapath reset passes a synchronizer, which makes R1.
// Checked: every output of sample_port is equal in both copies in every step.
module miter (
  input clk, input smp_clk_in, input spi_sclk_in, input rst_n_in, input spi_cs_n,
  input test_mode, input scan_en, input datapath_reset, input sample_reset,
  input [9:0] smp_data, input smp_sync, input smp_valid,
  input field_strobe, input [8:0] field_length
);
  wire       smp_clk, core_rst_n, datapath_rst_n, sample_rst_n;
  wire [3:0] slot_gold;

  env env (.clk(clk), .smp_clk_in(smp_clk_in), .spi_sclk_in(spi_sclk_in), .rst_n_in(rst_n_in),
    .spi_cs_n(spi_cs_n), .test_mode(test_mode), .slot(slot_gold), .datapath_reset(datapath_reset),
    .sample_reset(sample_reset), .smp_clk(smp_clk), .spi_clk(), .spi_miso_clk(),
    .fec_capture_clk(), .fec_clk_out(), .core_rst_n(core_rst_n), .datapath_rst_n(datapath_rst_n),
    .sample_rst_n(sample_rst_n), .fec_rst_n(), .spi_rst_n());

  wire [59:0] out_gold, out_gate;

  gold gold (.smp_clk(smp_clk), .sample_rst_n(sample_rst_n), .smp_data(smp_data),
    .smp_sync(smp_sync), .smp_valid(smp_valid), .clk(clk), .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n), .sample_reset(sample_reset), .test_enable(scan_en), .field_strobe(field_strobe),
    .field_length(field_length),
    .slot(out_gold[3:0]), .pair_strobe(out_gold[4]), .pair_x0(out_gold[14:5]),
    .pair_x1(out_gold[24:15]), .pair_first(out_gold[25]), .pair_seg_start(out_gold[26]),
    .pair_field_start(out_gold[27]), .pair_last_segment(out_gold[28]),
    .segment_index(out_gold[37:29]), .locked(out_gold[38]), .aligned(out_gold[39]),
    .lock_lost(out_gold[40]), .field_loaded(out_gold[41]), .symbol_seg_sync(out_gold[42]),
    .symbol_field_sync(out_gold[43]), .symbol_valid(out_gold[44]));

  gate gate (.smp_clk(smp_clk), .sample_rst_n(sample_rst_n), .smp_data(smp_data),
    .smp_sync(smp_sync), .smp_valid(smp_valid), .clk(clk), .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n), .sample_reset(sample_reset), .test_enable(scan_en), .field_strobe(field_strobe),
    .field_length(field_length),
    .slot(out_gate[3:0]), .pair_strobe(out_gate[4]), .pair_x0(out_gate[14:5]),
    .pair_x1(out_gate[24:15]), .pair_first(out_gate[25]), .pair_seg_start(out_gate[26]),
    .pair_field_start(out_gate[27]), .pair_last_segment(out_gate[28]),
    .segment_index(out_gate[37:29]), .locked(out_gate[38]), .aligned(out_gate[39]),
    .lock_lost(out_gate[40]), .field_loaded(out_gate[41]), .symbol_seg_sync(out_gate[42]),
    .symbol_field_sync(out_gate[43]), .symbol_valid(out_gate[44]));

  assign out_gold[59:45] = 15'd0;
  assign out_gate[59:45] = 15'd0;
  assign slot_gold = out_gold[3:0];

  // R1 monitor, on the solver's step: clk_edge_low is set by a rising edge
  // of clk taken while rst_n was low in this step and the one before.
  reg clk_past = 1'b1;
  reg rst_past = 1'b0;
  reg test_past = 1'b0;
  reg clk_edge_low = 1'b0;
  always @($global_clock) begin
    clk_past     <= clk;
    rst_past     <= rst_n_in;
    test_past    <= test_mode;
    clk_edge_low <= !rst_n_in && (clk_edge_low || (clk && !clk_past && !rst_past));
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_n_in);
`ifdef FUNC
      assume (!test_mode && !scan_en);
`endif
    end else begin
`ifdef FUNC
      assume (!test_mode && !scan_en);
`else
      assume (test_mode == test_past);
      if (rst_n_in && !rst_past) assume (clk_edge_low);
`endif
    end
    assert (out_gold == out_gate);
  end
endmodule
