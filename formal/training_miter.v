// ============================================================================
// training_miter.v : original training partition against a mutant of it
// ============================================================================

// Both copies take the same inputs, all free (a superset of what the chip
// gives the partition). The three RAM macros are cut out of both copies
// (expose -evert), and each copy reads its own free read data from each
// macro. memory_check (memory_check.v) keeps the two copies' macros in step.
//
// Assumptions:
//   R0  rst_n is low in the first step (the partition's reset, driven by
//       the chip's datapath reset, which rst_n asserts at power-on).
//   C1  clk changes in every step: one solver step is one phase of clk.
//   S0  scan_en is 0. It is the test enable of every clock gate, and in
//       shift the scan chains, which are stitched after placement, replace
//       the loads that the RTL describes.
//   M2  a macro's read register (A_DOUT) loads only at a rising edge of
//       A_CLK with A_MEN and A_REN set, from the array at A_ADDR or, with
//       A_WEN set as well, from the word written. The array changes only
//       with A_MEN and A_WEN set. This is the code of the kit's model,
//       RM_IHPSG13_1P_core_behavioral_bm_bist, with A_BIST_EN at 0.
// Given M2, two macros that power up alike, take the same writes and last
// loaded their read registers by the same access hold equal read data, so
// the read data of the two copies are assumed equal exactly then.
// Checked in every step: every output of the partition is equal in both
// copies, and so is every write to each macro (A_MEN and A_WEN, and while
// both are set A_ADDR, A_DIN and A_BM). A_CLK is clk, A_BIST_EN is 0, and
// the delay and BIST pins are equal. Reads may differ.
`ifndef SAME_CAPTURE_A
`define SAME_CAPTURE_A 0
`endif
`ifndef SAME_CAPTURE_B
`define SAME_CAPTURE_B 0
`endif
`ifndef SAME_ESTIMATE
`define SAME_ESTIMATE 0
`endif

module miter (
  input clk, input rst_n, input scan_en, input test_mode, input scan_in,
  input pair_strobe, input [9:0] pair_x0, input [9:0] pair_x1,
  input pair_seg_start, input pair_field_start, input pair_last_segment, input locked,
  input [9:0] search_threshold, input [9:0] capture_lead, input [9:0] min_separation,
  input mem_request, input [8:0] mem_address,
  input [31:0] gold_capture_a_dout, input [31:0] gate_capture_a_dout,
  input [31:0] gold_capture_b_dout, input [31:0] gate_capture_b_dout,
  input [63:0] gold_estimate_dout, input [63:0] gate_estimate_dout
);
  wire [127:0] out_gold, out_gate;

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
    .\u_capture_a.u_macro.A_DOUT (gold_capture_a_dout), .\u_capture_a.u_macro.A_CLK (gold_capture_a_clk), .\u_capture_a.u_macro.A_MEN (gold_capture_a_men),
    .\u_capture_a.u_macro.A_WEN (gold_capture_a_wen), .\u_capture_a.u_macro.A_REN (gold_capture_a_ren), .\u_capture_a.u_macro.A_ADDR (gold_capture_a_addr),
    .\u_capture_a.u_macro.A_DIN (gold_capture_a_din), .\u_capture_a.u_macro.A_BM (gold_capture_a_bm), .\u_capture_a.u_macro.A_DLY (gold_capture_a_dly),
    .\u_capture_a.u_macro.A_BIST_CLK (gold_capture_a_bist[0]), .\u_capture_a.u_macro.A_BIST_EN (gold_capture_a_bist[1]), .\u_capture_a.u_macro.A_BIST_MEN (gold_capture_a_bist[2]),
    .\u_capture_a.u_macro.A_BIST_WEN (gold_capture_a_bist[3]), .\u_capture_a.u_macro.A_BIST_REN (gold_capture_a_bist[4]), .\u_capture_a.u_macro.A_BIST_ADDR (gold_capture_a_bist[13:5]),
    .\u_capture_a.u_macro.A_BIST_DIN (gold_capture_a_bist[45:14]), .\u_capture_a.u_macro.A_BIST_BM (gold_capture_a_bist[77:46]),
    .\u_capture_b.u_macro.A_DOUT (gold_capture_b_dout), .\u_capture_b.u_macro.A_CLK (gold_capture_b_clk), .\u_capture_b.u_macro.A_MEN (gold_capture_b_men),
    .\u_capture_b.u_macro.A_WEN (gold_capture_b_wen), .\u_capture_b.u_macro.A_REN (gold_capture_b_ren), .\u_capture_b.u_macro.A_ADDR (gold_capture_b_addr),
    .\u_capture_b.u_macro.A_DIN (gold_capture_b_din), .\u_capture_b.u_macro.A_BM (gold_capture_b_bm), .\u_capture_b.u_macro.A_DLY (gold_capture_b_dly),
    .\u_capture_b.u_macro.A_BIST_CLK (gold_capture_b_bist[0]), .\u_capture_b.u_macro.A_BIST_EN (gold_capture_b_bist[1]), .\u_capture_b.u_macro.A_BIST_MEN (gold_capture_b_bist[2]),
    .\u_capture_b.u_macro.A_BIST_WEN (gold_capture_b_bist[3]), .\u_capture_b.u_macro.A_BIST_REN (gold_capture_b_bist[4]), .\u_capture_b.u_macro.A_BIST_ADDR (gold_capture_b_bist[13:5]),
    .\u_capture_b.u_macro.A_BIST_DIN (gold_capture_b_bist[45:14]), .\u_capture_b.u_macro.A_BIST_BM (gold_capture_b_bist[77:46]),
    .\u_estimate.u_macro.A_DOUT (gold_estimate_dout), .\u_estimate.u_macro.A_CLK (gold_estimate_clk), .\u_estimate.u_macro.A_MEN (gold_estimate_men),
    .\u_estimate.u_macro.A_WEN (gold_estimate_wen), .\u_estimate.u_macro.A_REN (gold_estimate_ren), .\u_estimate.u_macro.A_ADDR (gold_estimate_addr),
    .\u_estimate.u_macro.A_DIN (gold_estimate_din), .\u_estimate.u_macro.A_BM (gold_estimate_bm), .\u_estimate.u_macro.A_DLY (gold_estimate_dly),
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
    .\u_capture_a.u_macro.A_DOUT (gate_capture_a_dout), .\u_capture_a.u_macro.A_CLK (gate_capture_a_clk), .\u_capture_a.u_macro.A_MEN (gate_capture_a_men),
    .\u_capture_a.u_macro.A_WEN (gate_capture_a_wen), .\u_capture_a.u_macro.A_REN (gate_capture_a_ren), .\u_capture_a.u_macro.A_ADDR (gate_capture_a_addr),
    .\u_capture_a.u_macro.A_DIN (gate_capture_a_din), .\u_capture_a.u_macro.A_BM (gate_capture_a_bm), .\u_capture_a.u_macro.A_DLY (gate_capture_a_dly),
    .\u_capture_a.u_macro.A_BIST_CLK (gate_capture_a_bist[0]), .\u_capture_a.u_macro.A_BIST_EN (gate_capture_a_bist[1]), .\u_capture_a.u_macro.A_BIST_MEN (gate_capture_a_bist[2]),
    .\u_capture_a.u_macro.A_BIST_WEN (gate_capture_a_bist[3]), .\u_capture_a.u_macro.A_BIST_REN (gate_capture_a_bist[4]), .\u_capture_a.u_macro.A_BIST_ADDR (gate_capture_a_bist[13:5]),
    .\u_capture_a.u_macro.A_BIST_DIN (gate_capture_a_bist[45:14]), .\u_capture_a.u_macro.A_BIST_BM (gate_capture_a_bist[77:46]),
    .\u_capture_b.u_macro.A_DOUT (gate_capture_b_dout), .\u_capture_b.u_macro.A_CLK (gate_capture_b_clk), .\u_capture_b.u_macro.A_MEN (gate_capture_b_men),
    .\u_capture_b.u_macro.A_WEN (gate_capture_b_wen), .\u_capture_b.u_macro.A_REN (gate_capture_b_ren), .\u_capture_b.u_macro.A_ADDR (gate_capture_b_addr),
    .\u_capture_b.u_macro.A_DIN (gate_capture_b_din), .\u_capture_b.u_macro.A_BM (gate_capture_b_bm), .\u_capture_b.u_macro.A_DLY (gate_capture_b_dly),
    .\u_capture_b.u_macro.A_BIST_CLK (gate_capture_b_bist[0]), .\u_capture_b.u_macro.A_BIST_EN (gate_capture_b_bist[1]), .\u_capture_b.u_macro.A_BIST_MEN (gate_capture_b_bist[2]),
    .\u_capture_b.u_macro.A_BIST_WEN (gate_capture_b_bist[3]), .\u_capture_b.u_macro.A_BIST_REN (gate_capture_b_bist[4]), .\u_capture_b.u_macro.A_BIST_ADDR (gate_capture_b_bist[13:5]),
    .\u_capture_b.u_macro.A_BIST_DIN (gate_capture_b_bist[45:14]), .\u_capture_b.u_macro.A_BIST_BM (gate_capture_b_bist[77:46]),
    .\u_estimate.u_macro.A_DOUT (gate_estimate_dout), .\u_estimate.u_macro.A_CLK (gate_estimate_clk), .\u_estimate.u_macro.A_MEN (gate_estimate_men),
    .\u_estimate.u_macro.A_WEN (gate_estimate_wen), .\u_estimate.u_macro.A_REN (gate_estimate_ren), .\u_estimate.u_macro.A_ADDR (gate_estimate_addr),
    .\u_estimate.u_macro.A_DIN (gate_estimate_din), .\u_estimate.u_macro.A_BM (gate_estimate_bm), .\u_estimate.u_macro.A_DLY (gate_estimate_dly),
    .\u_estimate.u_macro.A_BIST_CLK (gate_estimate_bist[0]), .\u_estimate.u_macro.A_BIST_EN (gate_estimate_bist[1]), .\u_estimate.u_macro.A_BIST_MEN (gate_estimate_bist[2]),
    .\u_estimate.u_macro.A_BIST_WEN (gate_estimate_bist[3]), .\u_estimate.u_macro.A_BIST_REN (gate_estimate_bist[4]), .\u_estimate.u_macro.A_BIST_ADDR (gate_estimate_bist[13:5]),
    .\u_estimate.u_macro.A_BIST_DIN (gate_estimate_bist[77:14]), .\u_estimate.u_macro.A_BIST_BM (gate_estimate_bist[141:78]));

  assign out_gold[127:122] = '0;
  assign out_gate[127:122] = '0;

  memory_check #(.DW(32), .SAME(`SAME_CAPTURE_A)) check_capture_a (.clk(clk),
    .clk_gold(gold_capture_a_clk), .men_gold(gold_capture_a_men), .wen_gold(gold_capture_a_wen), .ren_gold(gold_capture_a_ren),
    .addr_gold(gold_capture_a_addr), .din_gold(gold_capture_a_din), .bm_gold(gold_capture_a_bm), .dly_gold(gold_capture_a_dly),
    .bist_gold(gold_capture_a_bist), .dout_gold(gold_capture_a_dout),
    .clk_gate(gate_capture_a_clk), .men_gate(gate_capture_a_men), .wen_gate(gate_capture_a_wen), .ren_gate(gate_capture_a_ren),
    .addr_gate(gate_capture_a_addr), .din_gate(gate_capture_a_din), .bm_gate(gate_capture_a_bm), .dly_gate(gate_capture_a_dly),
    .bist_gate(gate_capture_a_bist), .dout_gate(gate_capture_a_dout), .same());

  memory_check #(.DW(32), .SAME(`SAME_CAPTURE_B)) check_capture_b (.clk(clk),
    .clk_gold(gold_capture_b_clk), .men_gold(gold_capture_b_men), .wen_gold(gold_capture_b_wen), .ren_gold(gold_capture_b_ren),
    .addr_gold(gold_capture_b_addr), .din_gold(gold_capture_b_din), .bm_gold(gold_capture_b_bm), .dly_gold(gold_capture_b_dly),
    .bist_gold(gold_capture_b_bist), .dout_gold(gold_capture_b_dout),
    .clk_gate(gate_capture_b_clk), .men_gate(gate_capture_b_men), .wen_gate(gate_capture_b_wen), .ren_gate(gate_capture_b_ren),
    .addr_gate(gate_capture_b_addr), .din_gate(gate_capture_b_din), .bm_gate(gate_capture_b_bm), .dly_gate(gate_capture_b_dly),
    .bist_gate(gate_capture_b_bist), .dout_gate(gate_capture_b_dout), .same());

  memory_check #(.DW(64), .SAME(`SAME_ESTIMATE)) check_estimate (.clk(clk),
    .clk_gold(gold_estimate_clk), .men_gold(gold_estimate_men), .wen_gold(gold_estimate_wen), .ren_gold(gold_estimate_ren),
    .addr_gold(gold_estimate_addr), .din_gold(gold_estimate_din), .bm_gold(gold_estimate_bm), .dly_gold(gold_estimate_dly),
    .bist_gold(gold_estimate_bist), .dout_gold(gold_estimate_dout),
    .clk_gate(gate_estimate_clk), .men_gate(gate_estimate_men), .wen_gate(gate_estimate_wen), .ren_gate(gate_estimate_ren),
    .addr_gate(gate_estimate_addr), .din_gate(gate_estimate_din), .bm_gate(gate_estimate_bm), .dly_gate(gate_estimate_dly),
    .bist_gate(gate_estimate_bist), .dout_gate(gate_estimate_dout), .same());

  always @* begin
    if ($initstate) assume (!rst_n);
    else assume (clk != clk_past);
    assume (!scan_en);
    assert (out_gold == out_gate);
  end

endmodule

`include "memory_check.v"
