// ============================================================================
// training_miter.v : original training partition against a mutant of it
// ============================================================================

// Both copies take the same inputs, all free (a superset of what the chip
// gives the partition). The three RAM macros are cut out of both copies
// (expose -evert): each macro's read data is one free input that both
// copies read, and what each copy asks of its macro is compared instead.
//
// Assumptions:
//   R0  rst_n is low in the first step (the partition's reset, driven by
//       the chip's datapath reset, which rst_n asserts at power-on).
//   C1  clk changes in every step: one solver step is one phase of clk
//       (the partition has no other clock, and its reset, the synchronized
//       datapath reset, is low across a rising edge of clk each time).
//   M1  a macro's read data depends only on its contents at power-up and
//       on the cycles in which A_MEN is 1, with their A_WEN, A_REN, A_ADDR,
//       A_DIN and A_BM (BIST port tied off). formal/sram_model_miter.v
//       proves this of the kit's model, RM_IHPSG13_1P_core_behavioral_bm_bist.
// Given M1, equal requests in every cycle make equal read data, so one free
// read data for both copies loses no behaviour of either.
// Checked in every step: every output of the partition is equal in both
// copies, and so is each macro's request: A_MEN, and while it is 1,
// A_WEN, A_REN, A_ADDR, and A_DIN and A_BM while A_WEN is 1; the clock,
// delay and BIST pins always.
// Helper invariants, proved with the rest (the registers not named here
// are asserted equal by share_init.py --equal): pass and offset are equal
// while a pass is issued; the bank tags and sample window pairs are equal
// once the pass has issued long enough to fill them (G), and wherever a
// step tag will meet them (S).
module miter (
  input clk, input rst_n, input scan_en, input test_mode, input scan_in,
  input pair_strobe, input [9:0] pair_x0, input [9:0] pair_x1,
  input pair_seg_start, input pair_field_start, input pair_last_segment, input locked,
  input [9:0] search_threshold, input [9:0] capture_lead, input [9:0] min_separation,
  input mem_request, input [8:0] mem_address,
  input [31:0] dout_a, input [31:0] dout_b, input [63:0] dout_e
);
  wire [255:0] out_gold, out_gate;
  wire         issuing;
  wire [4:1]   step_tag;
  wire [5:0]   pass_gold, pass_gate;
  wire [9:0]   offset_gold, offset_gate;
  wire [3:1]   bank_gold, bank_gate;
  wire [159:0] window_gold, window_gate;   // lane 0 in the top bits

  reg clk_past = 1'b0;
  always @($global_clock) clk_past <= clk;

  wire gold_capture_a_clk, gold_capture_a_men, gold_capture_a_wen, gold_capture_a_ren, gold_capture_a_dly;
  wire [8:0] gold_capture_a_addr;
  wire [31:0] gold_capture_a_din, gold_capture_a_bm;
  wire [77:0] gold_capture_a_bist;
  wire gold_capture_b_clk, gold_capture_b_men, gold_capture_b_wen, gold_capture_b_ren, gold_capture_b_dly;
  wire [8:0] gold_capture_b_addr;
  wire [31:0] gold_capture_b_din, gold_capture_b_bm;
  wire [77:0] gold_capture_b_bist;
  wire gold_estimate_clk, gold_estimate_men, gold_estimate_wen, gold_estimate_ren, gold_estimate_dly;
  wire [8:0] gold_estimate_addr;
  wire [63:0] gold_estimate_din, gold_estimate_bm;
  wire [141:0] gold_estimate_bist;
  wire gate_capture_a_clk, gate_capture_a_men, gate_capture_a_wen, gate_capture_a_ren, gate_capture_a_dly;
  wire [8:0] gate_capture_a_addr;
  wire [31:0] gate_capture_a_din, gate_capture_a_bm;
  wire [77:0] gate_capture_a_bist;
  wire gate_capture_b_clk, gate_capture_b_men, gate_capture_b_wen, gate_capture_b_ren, gate_capture_b_dly;
  wire [8:0] gate_capture_b_addr;
  wire [31:0] gate_capture_b_din, gate_capture_b_bm;
  wire [77:0] gate_capture_b_bist;
  wire gate_estimate_clk, gate_estimate_men, gate_estimate_wen, gate_estimate_ren, gate_estimate_dly;
  wire [8:0] gate_estimate_addr;
  wire [63:0] gate_estimate_din, gate_estimate_bm;
  wire [141:0] gate_estimate_bist;

  gold gold (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in),
    .scan_out(out_gold[0]), .pair_strobe(pair_strobe), .pair_x0(pair_x0), .pair_x1(pair_x1),
    .pair_seg_start(pair_seg_start), .pair_field_start(pair_field_start),
    .pair_last_segment(pair_last_segment), .locked(locked), .search_threshold(search_threshold),
    .capture_lead(capture_lead), .min_separation(min_separation), .field_strobe(out_gold[1]),
    .report_strobe(out_gold[2]), .report(out_gold[54:3]), .report_unfinished(out_gold[55]),
    .busy(out_gold[56]), .mem_request(mem_request), .mem_address(mem_address),
    .mem_done(out_gold[57]), .mem_read_data(out_gold[121:58]),
    .\u_capture_a.u_macro.A_DOUT (dout_a), .\u_capture_b.u_macro.A_DOUT (dout_b),
    .\u_estimate.u_macro.A_DOUT (dout_e),
    .\u_correlator.issuing (issuing), .\u_correlator.step_tag (step_tag),
    .\u_correlator.pass (pass_gold), .\u_correlator.offset (offset_gold),
    .\u_correlator.bank_tag (bank_gold), .\u_correlator.window (window_gold),
    .\u_capture_a.u_macro.A_CLK (gold_capture_a_clk), .\u_capture_a.u_macro.A_MEN (gold_capture_a_men), .\u_capture_a.u_macro.A_WEN (gold_capture_a_wen), .\u_capture_a.u_macro.A_REN (gold_capture_a_ren),
    .\u_capture_a.u_macro.A_ADDR (gold_capture_a_addr), .\u_capture_a.u_macro.A_DIN (gold_capture_a_din), .\u_capture_a.u_macro.A_DLY (gold_capture_a_dly), .\u_capture_a.u_macro.A_BM (gold_capture_a_bm),
    .\u_capture_a.u_macro.A_BIST_CLK (gold_capture_a_bist[0]), .\u_capture_a.u_macro.A_BIST_EN (gold_capture_a_bist[1]), .\u_capture_a.u_macro.A_BIST_MEN (gold_capture_a_bist[2]),
    .\u_capture_a.u_macro.A_BIST_WEN (gold_capture_a_bist[3]), .\u_capture_a.u_macro.A_BIST_REN (gold_capture_a_bist[4]), .\u_capture_a.u_macro.A_BIST_ADDR (gold_capture_a_bist[13:5]),
    .\u_capture_a.u_macro.A_BIST_DIN (gold_capture_a_bist[45:14]), .\u_capture_a.u_macro.A_BIST_BM (gold_capture_a_bist[77:46]),
    .\u_capture_b.u_macro.A_CLK (gold_capture_b_clk), .\u_capture_b.u_macro.A_MEN (gold_capture_b_men), .\u_capture_b.u_macro.A_WEN (gold_capture_b_wen), .\u_capture_b.u_macro.A_REN (gold_capture_b_ren),
    .\u_capture_b.u_macro.A_ADDR (gold_capture_b_addr), .\u_capture_b.u_macro.A_DIN (gold_capture_b_din), .\u_capture_b.u_macro.A_DLY (gold_capture_b_dly), .\u_capture_b.u_macro.A_BM (gold_capture_b_bm),
    .\u_capture_b.u_macro.A_BIST_CLK (gold_capture_b_bist[0]), .\u_capture_b.u_macro.A_BIST_EN (gold_capture_b_bist[1]), .\u_capture_b.u_macro.A_BIST_MEN (gold_capture_b_bist[2]),
    .\u_capture_b.u_macro.A_BIST_WEN (gold_capture_b_bist[3]), .\u_capture_b.u_macro.A_BIST_REN (gold_capture_b_bist[4]), .\u_capture_b.u_macro.A_BIST_ADDR (gold_capture_b_bist[13:5]),
    .\u_capture_b.u_macro.A_BIST_DIN (gold_capture_b_bist[45:14]), .\u_capture_b.u_macro.A_BIST_BM (gold_capture_b_bist[77:46]),
    .\u_estimate.u_macro.A_CLK (gold_estimate_clk), .\u_estimate.u_macro.A_MEN (gold_estimate_men), .\u_estimate.u_macro.A_WEN (gold_estimate_wen), .\u_estimate.u_macro.A_REN (gold_estimate_ren),
    .\u_estimate.u_macro.A_ADDR (gold_estimate_addr), .\u_estimate.u_macro.A_DIN (gold_estimate_din), .\u_estimate.u_macro.A_DLY (gold_estimate_dly), .\u_estimate.u_macro.A_BM (gold_estimate_bm),
    .\u_estimate.u_macro.A_BIST_CLK (gold_estimate_bist[0]), .\u_estimate.u_macro.A_BIST_EN (gold_estimate_bist[1]), .\u_estimate.u_macro.A_BIST_MEN (gold_estimate_bist[2]),
    .\u_estimate.u_macro.A_BIST_WEN (gold_estimate_bist[3]), .\u_estimate.u_macro.A_BIST_REN (gold_estimate_bist[4]), .\u_estimate.u_macro.A_BIST_ADDR (gold_estimate_bist[13:5]),
    .\u_estimate.u_macro.A_BIST_DIN (gold_estimate_bist[77:14]), .\u_estimate.u_macro.A_BIST_BM (gold_estimate_bist[141:78]));

  gate gate (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in),
    .scan_out(out_gate[0]), .pair_strobe(pair_strobe), .pair_x0(pair_x0), .pair_x1(pair_x1),
    .pair_seg_start(pair_seg_start), .pair_field_start(pair_field_start),
    .pair_last_segment(pair_last_segment), .locked(locked), .search_threshold(search_threshold),
    .capture_lead(capture_lead), .min_separation(min_separation), .field_strobe(out_gate[1]),
    .report_strobe(out_gate[2]), .report(out_gate[54:3]), .report_unfinished(out_gate[55]),
    .busy(out_gate[56]), .mem_request(mem_request), .mem_address(mem_address),
    .mem_done(out_gate[57]), .mem_read_data(out_gate[121:58]),
    .\u_capture_a.u_macro.A_DOUT (dout_a), .\u_capture_b.u_macro.A_DOUT (dout_b),
    .\u_estimate.u_macro.A_DOUT (dout_e),
    .\u_correlator.issuing (), .\u_correlator.step_tag (),
    .\u_correlator.pass (pass_gate), .\u_correlator.offset (offset_gate),
    .\u_correlator.bank_tag (bank_gate), .\u_correlator.window (window_gate),
    .\u_capture_a.u_macro.A_CLK (gate_capture_a_clk), .\u_capture_a.u_macro.A_MEN (gate_capture_a_men), .\u_capture_a.u_macro.A_WEN (gate_capture_a_wen), .\u_capture_a.u_macro.A_REN (gate_capture_a_ren),
    .\u_capture_a.u_macro.A_ADDR (gate_capture_a_addr), .\u_capture_a.u_macro.A_DIN (gate_capture_a_din), .\u_capture_a.u_macro.A_DLY (gate_capture_a_dly), .\u_capture_a.u_macro.A_BM (gate_capture_a_bm),
    .\u_capture_a.u_macro.A_BIST_CLK (gate_capture_a_bist[0]), .\u_capture_a.u_macro.A_BIST_EN (gate_capture_a_bist[1]), .\u_capture_a.u_macro.A_BIST_MEN (gate_capture_a_bist[2]),
    .\u_capture_a.u_macro.A_BIST_WEN (gate_capture_a_bist[3]), .\u_capture_a.u_macro.A_BIST_REN (gate_capture_a_bist[4]), .\u_capture_a.u_macro.A_BIST_ADDR (gate_capture_a_bist[13:5]),
    .\u_capture_a.u_macro.A_BIST_DIN (gate_capture_a_bist[45:14]), .\u_capture_a.u_macro.A_BIST_BM (gate_capture_a_bist[77:46]),
    .\u_capture_b.u_macro.A_CLK (gate_capture_b_clk), .\u_capture_b.u_macro.A_MEN (gate_capture_b_men), .\u_capture_b.u_macro.A_WEN (gate_capture_b_wen), .\u_capture_b.u_macro.A_REN (gate_capture_b_ren),
    .\u_capture_b.u_macro.A_ADDR (gate_capture_b_addr), .\u_capture_b.u_macro.A_DIN (gate_capture_b_din), .\u_capture_b.u_macro.A_DLY (gate_capture_b_dly), .\u_capture_b.u_macro.A_BM (gate_capture_b_bm),
    .\u_capture_b.u_macro.A_BIST_CLK (gate_capture_b_bist[0]), .\u_capture_b.u_macro.A_BIST_EN (gate_capture_b_bist[1]), .\u_capture_b.u_macro.A_BIST_MEN (gate_capture_b_bist[2]),
    .\u_capture_b.u_macro.A_BIST_WEN (gate_capture_b_bist[3]), .\u_capture_b.u_macro.A_BIST_REN (gate_capture_b_bist[4]), .\u_capture_b.u_macro.A_BIST_ADDR (gate_capture_b_bist[13:5]),
    .\u_capture_b.u_macro.A_BIST_DIN (gate_capture_b_bist[45:14]), .\u_capture_b.u_macro.A_BIST_BM (gate_capture_b_bist[77:46]),
    .\u_estimate.u_macro.A_CLK (gate_estimate_clk), .\u_estimate.u_macro.A_MEN (gate_estimate_men), .\u_estimate.u_macro.A_WEN (gate_estimate_wen), .\u_estimate.u_macro.A_REN (gate_estimate_ren),
    .\u_estimate.u_macro.A_ADDR (gate_estimate_addr), .\u_estimate.u_macro.A_DIN (gate_estimate_din), .\u_estimate.u_macro.A_DLY (gate_estimate_dly), .\u_estimate.u_macro.A_BM (gate_estimate_bm),
    .\u_estimate.u_macro.A_BIST_CLK (gate_estimate_bist[0]), .\u_estimate.u_macro.A_BIST_EN (gate_estimate_bist[1]), .\u_estimate.u_macro.A_BIST_MEN (gate_estimate_bist[2]),
    .\u_estimate.u_macro.A_BIST_WEN (gate_estimate_bist[3]), .\u_estimate.u_macro.A_BIST_REN (gate_estimate_bist[4]), .\u_estimate.u_macro.A_BIST_ADDR (gate_estimate_bist[13:5]),
    .\u_estimate.u_macro.A_BIST_DIN (gate_estimate_bist[77:14]), .\u_estimate.u_macro.A_BIST_BM (gate_estimate_bist[141:78]));

  assign out_gold[255:122] = '0;
  assign out_gate[255:122] = '0;

  // lanes 2m and 2m + 1 of the window
  function automatic pair_equal(input integer m);
    pair_equal = window_gold[(14 - 2 * m) * 10 +: 20] == window_gate[(14 - 2 * m) * 10 +: 20];
  endfunction

  integer i, k, m;
  always @* begin
    i = 0;
    k = 0;
    m = 0;
    if ($initstate) assume (!rst_n);
    else assume (clk != clk_past);
    assert (out_gold == out_gate);
    assert (gold_capture_a_men == gate_capture_a_men);
    assert (gold_capture_a_clk == gate_capture_a_clk && gold_capture_a_dly == gate_capture_a_dly && gold_capture_a_bist == gate_capture_a_bist);
    if (gold_capture_a_men) begin
      assert (gold_capture_a_wen == gate_capture_a_wen && gold_capture_a_ren == gate_capture_a_ren && gold_capture_a_addr == gate_capture_a_addr);
      if (gold_capture_a_wen) assert (gold_capture_a_din == gate_capture_a_din && gold_capture_a_bm == gate_capture_a_bm);
    end
    assert (gold_capture_b_men == gate_capture_b_men);
    assert (gold_capture_b_clk == gate_capture_b_clk && gold_capture_b_dly == gate_capture_b_dly && gold_capture_b_bist == gate_capture_b_bist);
    if (gold_capture_b_men) begin
      assert (gold_capture_b_wen == gate_capture_b_wen && gold_capture_b_ren == gate_capture_b_ren && gold_capture_b_addr == gate_capture_b_addr);
      if (gold_capture_b_wen) assert (gold_capture_b_din == gate_capture_b_din && gold_capture_b_bm == gate_capture_b_bm);
    end
    assert (gold_estimate_men == gate_estimate_men);
    assert (gold_estimate_clk == gate_estimate_clk && gold_estimate_dly == gate_estimate_dly && gold_estimate_bist == gate_estimate_bist);
    if (gold_estimate_men) begin
      assert (gold_estimate_wen == gate_estimate_wen && gold_estimate_ren == gate_estimate_ren && gold_estimate_addr == gate_estimate_addr);
      if (gold_estimate_wen) assert (gold_estimate_din == gate_estimate_din && gold_estimate_bm == gate_estimate_bm);
    end

    if (issuing) assert (pass_gold == pass_gate && offset_gold == offset_gate);
    for (k = 1; k <= 11; k = k + 1) begin
      if (issuing && (pass_gold != 6'd0 || offset_gold >= k)) begin
        for (i = 1; i <= 3; i = i + 1) if (i <= k) assert (bank_gold[i] == bank_gate[i]);
        for (m = 0; m < 8; m = m + 1) if (m >= 11 - k) assert (pair_equal(m));
      end
    end
    for (k = 1; k <= 4; k = k + 1) begin
      if (step_tag[k]) begin
        for (i = 1; i <= 3; i = i + 1) if (i >= k) assert (bank_gold[i] == bank_gate[i]);
        for (m = 0; m < 8; m = m + 1) if (m >= 4 - k) assert (pair_equal(m));
      end
    end
  end

endmodule
