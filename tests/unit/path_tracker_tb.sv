// ============================================================================
// path_tracker_tb.sv : weight, swap checks and sequence timing
// ============================================================================

`timescale 1ns/1ps

module path_tracker_tb;

  localparam int SEGMENT_PAIRS = 832;
  localparam int FIELD_SEGMENTS = 8;
  localparam int SWAP_SEGMENT = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.646 clk = ~clk;

  logic        pair_strobe = 1'b0;
  logic        pair_seg_start = 1'b0;
  logic [8:0]  segment_index = '0;
  logic        locked = 1'b1;
  logic        tracker_enable = 1'b0;
  logic [2:0]  weight_rate = 3'd2;
  logic [7:0]  threshold_low = 8'd96;
  logic [7:0]  threshold_high = 8'd160;
  logic [9:0]  lag_tolerance = 10'd4;
  logic        command_load_a = 1'b0;
  logic        command_load_b = 1'b0;
  logic        command_swap = 1'b0;
  logic        report_strobe = 1'b0;
  logic [51:0] report = '0;
  logic        report_unfinished = 1'b0;
  logic [63:0] header_a = '0;
  logic [63:0] header_b = '0;
  logic [39:0] window_starts = {10'd97, 10'd65, 10'd33, 10'd1};

  logic [7:0]  weight;
  logic        reference_path;
  logic        sequence_busy;
  logic        image_stale;
  logic        ff_load;
  logic        ff_save;
  logic [3:0]  fb_shadow_begin;
  logic [3:0]  fb_window_load;
  logic [3:0]  fb_save_window;
  logic [9:0]  fb_new_start;
  logic        load_image;
  logic        save_image;
  logic        header_save;
  logic [63:0] header_word;

  path_tracker dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .pair_strobe       (pair_strobe),
    .pair_seg_start    (pair_seg_start),
    .segment_index     (segment_index),
    .locked            (locked),
    .tracker_enable    (tracker_enable),
    .weight_rate       (weight_rate),
    .threshold_low     (threshold_low),
    .threshold_high    (threshold_high),
    .lag_tolerance     (lag_tolerance),
    .swap_segment      (9'(SWAP_SEGMENT)),
    .command_load_a    (command_load_a),
    .command_load_b    (command_load_b),
    .command_swap      (command_swap),
    .report_strobe     (report_strobe),
    .report            (report),
    .report_unfinished (report_unfinished),
    .header_a          (header_a),
    .header_b          (header_b),
    .window_starts     (window_starts),
    .weight            (weight),
    .reference_path    (reference_path),
    .sequence_busy     (sequence_busy),
    .image_stale       (image_stale),
    .ff_load           (ff_load),
    .ff_save           (ff_save),
    .fb_shadow_begin   (fb_shadow_begin),
    .fb_window_load    (fb_window_load),
    .fb_save_window    (fb_save_window),
    .fb_new_start      (fb_new_start),
    .load_image        (load_image),
    .save_image        (save_image),
    .header_save       (header_save),
    .header_word       (header_word)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected);
    end
  endtask

  // ==========================================================================
  // Pair stream, one pair every 10 cycles in slot 2
  // ==========================================================================

  int slot = 0;
  int pair_index = 0;
  int segment = 0;
  int symbol = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      slot <= (slot + 1) % 10;
      pair_strobe <= (slot == 1) && locked;
      if (slot == 1 && locked) begin
        symbol <= symbol + 1;
        pair_seg_start <= pair_index == 0;
        segment_index <= 9'(segment);
        pair_index <= (pair_index + 1) % SEGMENT_PAIRS;
        if (pair_index == SEGMENT_PAIRS - 1) begin
          segment <= (segment + 1) % FIELD_SEGMENTS;
        end
      end
    end
  end

  // ==========================================================================
  // Pulse log in symbols, the symbol of a pulse being that of its strobe
  // ==========================================================================

  int start_symbol;
  int ff_save_at;
  int ff_load_at;
  int header_save_at;
  int save_window_at [4];
  int shadow_at [4];
  int window_load_at [4];
  int new_start_seen [4];
  int busy_first;
  int busy_last;
  int stale_pulses;
  int stray_pulses;
  logic [63:0] header_seen;

  task automatic clear_log();
    ff_save_at = -1;
    ff_load_at = -1;
    header_save_at = -1;
    busy_first = -1;
    busy_last = -1;
    stale_pulses = 0;
    stray_pulses = 0;
    for (int w = 0; w < 4; w++) begin
      save_window_at[w] = -1;
      shadow_at[w] = -1;
      window_load_at[w] = -1;
      new_start_seen[w] = -1;
    end
  endtask

  // symbol is the number of the pair whose strobe is in this cycle
  always @(posedge clk) begin
    if ((ff_save | ff_load | header_save | |fb_save_window | |fb_shadow_begin | |fb_window_load) && !pair_strobe) begin
      stray_pulses++;
    end
    if (ff_save) ff_save_at = symbol - 1;
    if (ff_load) ff_load_at = symbol - 1;
    if (header_save) begin
      header_save_at = symbol - 1;
      header_seen = header_word;
    end
    for (int w = 0; w < 4; w++) begin
      if (fb_save_window[w]) save_window_at[w] = symbol - 1;
      if (fb_shadow_begin[w]) begin
        shadow_at[w] = symbol - 1;
        new_start_seen[w] = int'(fb_new_start);
      end
      if (fb_window_load[w]) window_load_at[w] = symbol - 1;
    end
    if (pair_strobe && sequence_busy) begin
      if (busy_first < 0) busy_first = symbol - 1;
      busy_last = symbol - 1;
    end
    if (image_stale) stale_pulses++;
  end

  task automatic wait_sequence(output int started);
    started = -1;
    for (int i = 0; i < 2 * FIELD_SEGMENTS * SEGMENT_PAIRS * 10; i++) begin
      @(posedge clk);
      if (ff_save || (started < 0 && sequence_busy)) begin
        started = symbol - 1;
      end
      if (started >= 0 && !sequence_busy && !ff_save) begin
        return;
      end
    end
  endtask

  task automatic check_sequence(input string name, input int s, input logic with_save);
    // counted in strobes seen while busy, from just after S to T_3 - 1
    check({name, " busy from S"}, busy_first, s + 1);
    check({name, " busy to T_3"}, busy_last, s + 165);
    check({name, " ff_load"}, ff_load_at, s + 5);
    for (int w = 0; w < 4; w++) begin
      check($sformatf("%s shadow %0d", name, w), shadow_at[w], s + 6 + 40 * (w + 1) - 34);
      check($sformatf("%s load %0d", name, w), window_load_at[w], s + 6 + 40 * (w + 1) - 2);
      check($sformatf("%s save %0d", name, w), save_window_at[w], with_save ? s + 1 + w : -1);
    end
    check({name, " ff_save"}, ff_save_at, with_save ? s : -1);
    check({name, " header_save"}, header_save_at, with_save ? s + 4 : -1);
    check({name, " pulses only with pair_strobe"}, stray_pulses, 0);
  endtask

  function automatic logic [63:0] header(input logic valid, input int lag, input logic [39:0] starts);
    return {valid, 5'd0, 10'(lag), 8'd0, starts};
  endfunction

  task automatic command(input int which);
    @(posedge clk);
    command_load_a <= which == 0;
    command_load_b <= which == 1;
    command_swap   <= which == 2;
    @(posedge clk);
    command_load_a <= 1'b0;
    command_load_b <= 1'b0;
    command_swap   <= 1'b0;
  endtask

  // ==========================================================================
  // Weight model
  // ==========================================================================

  int model_weight = 0;

  task automatic send_report(input int early_lag, input int early_magnitude, input int late_lag, input int late_magnitude);
    int share;
    int difference;
    share = (early_magnitude + late_magnitude == 0) ? 0 : (256 * late_magnitude) / (early_magnitude + late_magnitude);
    share = share > 255 ? 255 : share;
    difference = share - model_weight;
    model_weight = model_weight + (difference >>> int'(weight_rate));
    @(posedge clk);
    report_strobe <= 1'b1;
    report <= {10'(early_lag), 16'(early_magnitude), 10'(late_lag), 16'(late_magnitude)};
    @(posedge clk);
    report_strobe <= 1'b0;
    repeat (14) @(posedge clk);
    check($sformatf("weight after report %0d/%0d", early_magnitude, late_magnitude), weight, 64'(model_weight));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int s;

  initial begin
    // a falling edge, which the flops on gated clocks need to take their reset
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    clear_log();

    // load on a stale header, refused at the swap point
    header_a = header(1'b0, 0, 40'd0);
    command(0);
    repeat (FIELD_SEGMENTS * SEGMENT_PAIRS * 10) @(posedge clk);
    check("stale load refused", stale_pulses, 1);
    check("no sequence after a refusal", sequence_busy, 1'b0);
    repeat (3 * SEGMENT_PAIRS * 10) @(posedge clk);
    check("still idle", ff_load_at, -1);

    // a report while the reference is 0 stays below threshold_high
    tracker_enable = 1'b1;
    send_report(40, 1000, 302, 3000);
    tracker_enable = 1'b0;

    // load B
    header_b = header(1'b1, 300, {10'd400, 10'd300, 10'd200, 10'd100});
    clear_log();
    command(1);
    wait_sequence(s);
    check("load B starts at a segment start", (s % SEGMENT_PAIRS), 0);
    check("load B starts in the swap segment", (s / SEGMENT_PAIRS) % FIELD_SEGMENTS, SWAP_SEGMENT);
    check_sequence("load B", s, 1'b0);
    check("load B image", load_image, 1'b1);
    check("reference after load B", reference_path, 1'b1);
    for (int w = 0; w < 4; w++) begin
      check($sformatf("new start %0d", w), new_start_seen[w], 100 * (w + 1));
    end

    // command swap back to A saves into B
    header_a = header(1'b1, 40, {10'd130, 10'd90, 10'd50, 10'd10});
    clear_log();
    command(2);
    wait_sequence(s);
    check_sequence("swap to A", s, 1'b1);
    check("swap images", {load_image, save_image}, 2'b01);
    check("reference after swap", reference_path, 1'b0);
    check("header word", header_seen, header(1'b1, 302, window_starts));

    // automatic swap to B within the lag tolerance
    tracker_enable = 1'b1;
    clear_log();
    send_report(40, 0, 304, 5000);
    send_report(40, 100, 304, 5000);
    send_report(40, 100, 304, 5000);
    send_report(40, 100, 304, 5000);
    wait_sequence(s);
    check("automatic swap made", s >= 0, 1'b1);
    check_sequence("automatic swap", s, 1'b1);
    check("reference after automatic swap", reference_path, 1'b1);
    check("no stale pulse", stale_pulses, 0);

    // automatic swap back refused on the lag
    header_a = header(1'b1, 60, {10'd130, 10'd90, 10'd50, 10'd10});
    clear_log();
    send_report(40, 5000, 304, 0);
    send_report(40, 5000, 304, 100);
    send_report(40, 5000, 304, 100);
    check("weight below threshold_low", weight <= threshold_low, 1'b1);
    repeat (FIELD_SEGMENTS * SEGMENT_PAIRS * 10) @(posedge clk);
    check("lag mismatch refused", stale_pulses >= 1, 1'b1);
    check("no sequence after the lag refusal", busy_first, -1);

    // an unfinished field leaves the weight alone
    s = weight;
    @(posedge clk);
    report_strobe <= 1'b1;
    report_unfinished <= 1'b1;
    report <= {10'd40, 16'd0, 10'd304, 16'd9000};
    @(posedge clk);
    report_strobe <= 1'b0;
    report_unfinished <= 1'b0;
    repeat (14) @(posedge clk);
    check("unfinished report skipped", weight, 64'(s));

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("path tracker test failed");
    end
    $finish;
  end

endmodule
