// ============================================================================
// feedforward_miter.v : patched feedforward against a mutant of it
// ============================================================================

// Both copies take their slot, strobe and pair from one sample_port
// ('port'), whose clocks and resets come from one clock_reset ('env'), as
// in the chip. Every other input is free, which covers whatever the rest
// of the chip drives (lms_enable, mu_ff, the decisions, load, save and
// the image words).
//
// Assumptions:
//   R0  rst_n is low in the first step (power-on reset).
//   T1  test_mode is 0 (func).
//   S0  scan_en, the test enable of the clock gates, is 0 (func).
//
// ff_sum is left unconnected, so the multipliers, lane sums and total
// that drive only it drop out of both copies. This is sound only for a
// mutant outside that logic, as top 7 is. In their place next_word is
// checked in every cycle that sets operand_valid, the first cycle of a
// select slot, which is the only cycle whose coefficient operand is ever
// accumulated. The sample operands come from the history and the slot,
// and the valid and first tags from the slot, all checked equal, so equal
// next_word in those cycles gives equal lane sums and ff_sum.
//
// Checked in every step: every other output of feedforward is equal in
// both copies, and so is next_word in those cycles.
//
// Helper invariants, proved with the rest (registers not named here are
// asserted equal by share_init.py --equal). The copies hold different
// update samples (update_tail) from the first cycle of slot 3 to the first
// cycle of slot 2, and equal ones wherever word 0 can take them.
module miter (
  input clk, input smp_clk_in, input spi_sclk_in, input rst_n_in, input spi_cs_n,
  input test_mode, input scan_en, input datapath_reset, input sample_reset,
  input [9:0] smp_data, input smp_sync, input smp_valid,
  input field_strobe, input [8:0] field_length,
  input lms_enable, input [3:0] mu_ff, input decision_valid, input error_sign,
  input load, input [63:0] image_word, input save
);
  wire       smp_clk, core_rst_n, datapath_rst_n, sample_rst_n;
  wire       core_first, core_second, datapath_first, datapath_second;
  wire [3:0] slot;
  wire       pair_strobe, pair_first;
  wire [9:0] pair_x0, pair_x1;

  env env (.clk(clk), .smp_clk_in(smp_clk_in), .spi_sclk_in(spi_sclk_in), .rst_n_in(rst_n_in),
    .spi_cs_n(spi_cs_n), .test_mode(test_mode), .slot(slot), .datapath_reset(datapath_reset),
    .sample_reset(sample_reset), .smp_clk(smp_clk), .spi_clk(), .spi_miso_clk(),
    .fec_capture_clk(), .fec_clk_out(), .core_rst_n(core_rst_n), .datapath_rst_n(datapath_rst_n),
    .sample_rst_n(sample_rst_n), .fec_rst_n(), .spi_rst_n(),
    .\u_core_reset.first_stage (core_first), .\u_core_reset.second_stage (core_second),
    .\u_datapath_reset.first_stage (datapath_first),
    .\u_datapath_reset.second_stage (datapath_second));

  port port (.smp_clk(smp_clk), .sample_rst_n(sample_rst_n), .smp_data(smp_data),
    .smp_sync(smp_sync), .smp_valid(smp_valid), .clk(clk), .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n), .field_strobe(field_strobe), .field_length(field_length),
    .slot(slot), .pair_strobe(pair_strobe), .pair_x0(pair_x0), .pair_x1(pair_x1),
    .pair_first(pair_first), .pair_seg_start(), .pair_field_start(), .pair_last_segment(),
    .segment_index(), .locked(), .aligned(), .lock_lost(), .field_loaded(),
    .symbol_seg_sync(), .symbol_field_sync(), .symbol_valid());

  wire [78:0]  out_gold, out_gate;
  wire [63:0]  next_gold, next_gate;
  wire         select_gold, select_gate, repeated_gold, repeated_gate;
  wire [39:0]  tail_gold, tail_gate;
  wire [359:0] history, history_gate;    // entry 0 in the top bits
  wire [3:0]   previous_slot;
  wire [2:0]   pairs_seen;
  wire         update_active;

  gold gold (.clk(clk), .rst_n(datapath_rst_n), .test_enable(scan_en), .slot(slot),
    .pair_strobe(pair_strobe), .pair_x0(pair_x0), .pair_x1(pair_x1), .pair_first(pair_first),
    .lms_enable(lms_enable), .mu_ff(mu_ff), .decision_valid(decision_valid),
    .error_sign(error_sign), .ff_sum(), .ff_sum_valid(out_gold[0]), .load(load),
    .image_read_request(out_gold[1]), .image_read_address(out_gold[7:2]),
    .image_word(image_word), .save(save), .save_request(out_gold[8]),
    .save_address(out_gold[14:9]), .save_word(out_gold[78:15]),
    .next_word(next_gold), .select_cycle(select_gold), .slot_repeated(repeated_gold),
    .update_tail(tail_gold), .history(history), .previous_slot(previous_slot),
    .pairs_seen(pairs_seen), .update_active(update_active));

  gate gate (.clk(clk), .rst_n(datapath_rst_n), .test_enable(scan_en), .slot(slot),
    .pair_strobe(pair_strobe), .pair_x0(pair_x0), .pair_x1(pair_x1), .pair_first(pair_first),
    .lms_enable(lms_enable), .mu_ff(mu_ff), .decision_valid(decision_valid),
    .error_sign(error_sign), .ff_sum(), .ff_sum_valid(out_gate[0]), .load(load),
    .image_read_request(out_gate[1]), .image_read_address(out_gate[7:2]),
    .image_word(image_word), .save(save), .save_request(out_gate[8]),
    .save_address(out_gate[14:9]), .save_word(out_gate[78:15]),
    .next_word(next_gate), .select_cycle(select_gate), .slot_repeated(repeated_gate),
    .update_tail(tail_gate), .history(history_gate), .previous_slot(), .pairs_seen(),
    .update_active());

  // ==========================================================================
  // Slot phases
  // ==========================================================================

  // From the slot and gold's previous_slot (asserted equal in both
  // copies), which trails the slot by at most one while pairs_seen or
  // update_active is set.
  wire [3:0] slot_before  = (slot == 4'd0) ? 4'd9 : slot - 4'd1;
  wire       in_step      = previous_slot == slot || previous_slot == slot_before;
  wire       first_two    = slot == 4'd2 && previous_slot == 4'd1;
  wire       after_strobe = previous_slot == 4'd2 && (slot == 4'd2 || slot == 4'd3);
  wire       window_open  = (slot == 4'd5 && previous_slot == 4'd5) ||
                            (slot >= 4'd6 && slot <= 4'd9) || slot == 4'd0 || slot == 4'd1;

  // update samples of the history as it stands (entries 4 to 7)
  wire [39:0] tail_now = history[319:280];

  // ==========================================================================
  // Assumptions and checks
  // ==========================================================================

  always @* begin
    if ($initstate) begin
      assume (!rst_n_in);
    end
    assume (!test_mode);
    assume (!scan_en);

    assert (out_gold == out_gate);
    assert (select_gold == select_gate && repeated_gold == repeated_gate);
    if (select_gold && !repeated_gold) assert (next_gold == next_gate);

    // Some history entries share a net name with update_tail (update_choice),
    // so share_init.py leaves them out with it. They are asserted here.
    assert (history == history_gate);

    // core reset implies datapath reset
    if (datapath_first) assert (core_first);
    if (datapath_second) assert (core_second);

    // strobe only in the first cycle of slot 2
    assert (slot <= 4'd9);
    if (pair_strobe) assert (first_two);
    if (pairs_seen != 3'd0 || update_active) assert (in_step);

    // mutant's samples follow the history from its capture on
    if (pairs_seen != 3'd0 && !after_strobe) assert (tail_gate == tail_now);

    // update window only after four strobes, the last in this symbol
    if (update_active && (window_open || first_two)) assert (pairs_seen == 3'd4);

    // equal samples in the slot 3 that applies the update
    if (update_active && after_strobe) assert (tail_gold == tail_gate);
  end
endmodule
