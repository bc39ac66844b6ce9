// ============================================================================
// feedback_miter.v : original feedback filter against a mutant of it
// ============================================================================

// Both copies take the same inputs. Slot, pair strobe and first pair come
// from one copy of the original sample_port ('port'), and the resets and the
// sample clock from one copy of clock_reset ('clocks'), as in the chip, so
// the datapath reset of the filters and the core reset of the slot counter
// are asserted and released apart. The filter's other inputs are free. The
// delay line macro is cut out of both copies, and memory_check
// (memory_check.v) keeps the two copies' macros in step.
//
// Assumptions: R0 (rst_n low in the first step), R1 (rst_n rises only after
// a rising edge of clk spent wholly low), T1 (test_mode and scan_en are 0)
// and M2 (the macro's read register). Checked: every output of feedback is
// equal in both copies in every step.
module miter (
  input clk, input smp_clk_in, input spi_sclk_in, input rst_n_in, input spi_cs_n,
  input datapath_reset, input sample_reset,
  input [9:0] smp_data, input smp_sync, input smp_valid,
  input field_strobe, input [8:0] field_length,
  input lms_enable, input [3:0] mu_fb, input [23:0] ff_sum, input ff_sum_valid,
  input [3:0] shadow_begin, input [3:0] window_load, input [9:0] new_start, input [63:0] image_word,
  input [3:0] save_window, input mem_request, input [8:0] mem_address,
  input [15:0] gold_dout, input [15:0] gate_dout
);
  wire       smp_clk, core_rst_n, datapath_rst_n, sample_rst_n;
  wire [3:0] slot;
  wire       pair_strobe, pair_first;
  wire [147:0] out_gold, out_gate;

  clocks clocks (.clk(clk), .smp_clk_in(smp_clk_in), .spi_sclk_in(spi_sclk_in), .rst_n_in(rst_n_in),
    .spi_cs_n(spi_cs_n), .test_mode(1'b0), .slot(slot), .datapath_reset(datapath_reset),
    .sample_reset(sample_reset), .smp_clk(smp_clk), .spi_clk(), .spi_miso_clk(),
    .fec_capture_clk(), .fec_clk_out(), .core_rst_n(core_rst_n), .datapath_rst_n(datapath_rst_n),
    .sample_rst_n(sample_rst_n), .fec_rst_n(), .spi_rst_n());

  port port (.smp_clk(smp_clk), .sample_rst_n(sample_rst_n), .smp_data(smp_data),
    .smp_sync(smp_sync), .smp_valid(smp_valid), .clk(clk), .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n), .sample_reset(sample_reset), .test_enable(1'b0), .field_strobe(field_strobe),
    .field_length(field_length), .slot(slot), .pair_strobe(pair_strobe), .pair_x0(), .pair_x1(),
    .pair_first(pair_first), .pair_seg_start(), .pair_field_start(), .pair_last_segment(),
    .segment_index(), .locked(), .aligned(), .lock_lost(), .field_loaded(), .symbol_seg_sync(),
    .symbol_field_sync(), .symbol_valid());

  wire gold_mclk, gold_men, gold_wen, gold_ren, gold_dly;
  wire [8:0] gold_addr;
  wire [15:0] gold_din, gold_bm;
  wire [45:0] gold_bist;
  wire gate_mclk, gate_men, gate_wen, gate_ren, gate_dly;
  wire [8:0] gate_addr;
  wire [15:0] gate_din, gate_bm;
  wire [45:0] gate_bist;

  gold gold (.clk(clk), .rst_n(datapath_rst_n), .test_enable(1'b0), .slot(slot),
    .pair_strobe(pair_strobe), .pair_first(pair_first), .lms_enable(lms_enable), .mu_fb(mu_fb),
    .ff_sum(ff_sum), .ff_sum_valid(ff_sum_valid), .decision_valid(out_gold[0]),
    .decision_code(out_gold[3:1]), .soft_value(out_gold[11:4]), .error_sign(out_gold[12]),
    .shadow_begin(shadow_begin), .window_load(window_load), .new_start(new_start),
    .image_read_request(out_gold[13]), .image_read_address(out_gold[19:14]), .image_word(image_word),
    .save_window(save_window), .save_request(out_gold[20]), .save_address(out_gold[26:21]),
    .save_word(out_gold[90:27]), .window_starts(out_gold[130:91]), .mem_request(mem_request),
    .mem_address(mem_address), .mem_done(out_gold[131]), .mem_read_data(out_gold[147:132]),
    .\u_delay_line.u_macro.A_DOUT (gold_dout),
    .\u_delay_line.u_macro.A_CLK (gold_mclk),
    .\u_delay_line.u_macro.A_MEN (gold_men),
    .\u_delay_line.u_macro.A_WEN (gold_wen),
    .\u_delay_line.u_macro.A_REN (gold_ren),
    .\u_delay_line.u_macro.A_ADDR (gold_addr),
    .\u_delay_line.u_macro.A_DIN (gold_din),
    .\u_delay_line.u_macro.A_BM (gold_bm),
    .\u_delay_line.u_macro.A_DLY (gold_dly),
    .\u_delay_line.u_macro.A_BIST_CLK (gold_bist[0]),
    .\u_delay_line.u_macro.A_BIST_EN (gold_bist[1]),
    .\u_delay_line.u_macro.A_BIST_MEN (gold_bist[2]),
    .\u_delay_line.u_macro.A_BIST_WEN (gold_bist[3]),
    .\u_delay_line.u_macro.A_BIST_REN (gold_bist[4]),
    .\u_delay_line.u_macro.A_BIST_ADDR (gold_bist[13:5]),
    .\u_delay_line.u_macro.A_BIST_DIN (gold_bist[29:14]),
    .\u_delay_line.u_macro.A_BIST_BM (gold_bist[45:30]));

  gate gate (.clk(clk), .rst_n(datapath_rst_n), .test_enable(1'b0), .slot(slot),
    .pair_strobe(pair_strobe), .pair_first(pair_first), .lms_enable(lms_enable), .mu_fb(mu_fb),
    .ff_sum(ff_sum), .ff_sum_valid(ff_sum_valid), .decision_valid(out_gate[0]),
    .decision_code(out_gate[3:1]), .soft_value(out_gate[11:4]), .error_sign(out_gate[12]),
    .shadow_begin(shadow_begin), .window_load(window_load), .new_start(new_start),
    .image_read_request(out_gate[13]), .image_read_address(out_gate[19:14]), .image_word(image_word),
    .save_window(save_window), .save_request(out_gate[20]), .save_address(out_gate[26:21]),
    .save_word(out_gate[90:27]), .window_starts(out_gate[130:91]), .mem_request(mem_request),
    .mem_address(mem_address), .mem_done(out_gate[131]), .mem_read_data(out_gate[147:132]),
    .\u_delay_line.u_macro.A_DOUT (gate_dout),
    .\u_delay_line.u_macro.A_CLK (gate_mclk),
    .\u_delay_line.u_macro.A_MEN (gate_men),
    .\u_delay_line.u_macro.A_WEN (gate_wen),
    .\u_delay_line.u_macro.A_REN (gate_ren),
    .\u_delay_line.u_macro.A_ADDR (gate_addr),
    .\u_delay_line.u_macro.A_DIN (gate_din),
    .\u_delay_line.u_macro.A_BM (gate_bm),
    .\u_delay_line.u_macro.A_DLY (gate_dly),
    .\u_delay_line.u_macro.A_BIST_CLK (gate_bist[0]),
    .\u_delay_line.u_macro.A_BIST_EN (gate_bist[1]),
    .\u_delay_line.u_macro.A_BIST_MEN (gate_bist[2]),
    .\u_delay_line.u_macro.A_BIST_WEN (gate_bist[3]),
    .\u_delay_line.u_macro.A_BIST_REN (gate_bist[4]),
    .\u_delay_line.u_macro.A_BIST_ADDR (gate_bist[13:5]),
    .\u_delay_line.u_macro.A_BIST_DIN (gate_bist[29:14]),
    .\u_delay_line.u_macro.A_BIST_BM (gate_bist[45:30]));

  memory_check #(.DW(16), .SAME(0)) check_delay_line (.clk(clk),
    .clk_gold(gold_mclk), .men_gold(gold_men), .wen_gold(gold_wen), .ren_gold(gold_ren),
    .addr_gold(gold_addr), .din_gold(gold_din), .bm_gold(gold_bm), .dly_gold(gold_dly),
    .bist_gold(gold_bist), .dout_gold(gold_dout),
    .clk_gate(gate_mclk), .men_gate(gate_men), .wen_gate(gate_wen), .ren_gate(gate_ren),
    .addr_gate(gate_addr), .din_gate(gate_din), .bm_gate(gate_bm), .dly_gate(gate_dly),
    .bist_gate(gate_bist), .dout_gate(gate_dout), .same());

  // R1 monitor, on the solver's step
  reg clk_past = 1'b1;
  reg rst_past = 1'b0;
  reg clk_edge_low = 1'b0;
  always @($global_clock) begin
    clk_past     <= clk;
    rst_past     <= rst_n_in;
    clk_edge_low <= !rst_n_in && (clk_edge_low || (clk && !clk_past && !rst_past));
  end

  always @* begin
    if ($initstate) assume (!rst_n_in);
    else if (rst_n_in && !rst_past) assume (clk_edge_low);
    assert (out_gold == out_gate);
  end
endmodule

`include "memory_check.v"
