// ============================================================================
// feedforward_tb.sv : feedforward sums, LMS, load and save against a model
// ============================================================================

`timescale 1ns/1ps

module feedforward_tb;

  import iloilo_pkg::*;

  localparam real CLK_PERIOD = 9.292;

  // ==========================================================================
  // Design and stimulus signals
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  slot = 4'd0;
  logic        pair_strobe = 1'b0;
  logic [9:0]  pair_x0 = '0;
  logic [9:0]  pair_x1 = '0;
  logic        pair_first = 1'b0;
  logic        lms_enable = 1'b0;
  logic [3:0]  mu_ff = 4'd2;
  logic        decision_valid = 1'b0;
  logic        error_sign = 1'b0;
  logic [23:0] ff_sum;
  logic        ff_sum_valid;
  logic        load = 1'b0;
  logic        image_read_request;
  logic [5:0]  image_read_address;
  logic [63:0] image_word = '0;
  logic        save = 1'b0;
  logic        save_request;
  logic [5:0]  save_address;
  logic [63:0] save_word;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  feedforward u_feedforward (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .slot               (slot),
    .pair_strobe        (pair_strobe),
    .pair_x0            (pair_x0),
    .pair_x1            (pair_x1),
    .pair_first         (pair_first),
    .lms_enable         (lms_enable),
    .mu_ff              (mu_ff),
    .decision_valid     (decision_valid),
    .error_sign         (error_sign),
    .ff_sum             (ff_sum),
    .ff_sum_valid       (ff_sum_valid),
    .load               (load),
    .image_read_request (image_read_request),
    .image_read_address (image_read_address),
    .image_word         (image_word),
    .save               (save),
    .save_request       (save_request),
    .save_address       (save_address),
    .save_word          (save_word)
  );

  // ==========================================================================
  // Symbol-level model
  // ==========================================================================

  int          coef [FF_TAPS];
  int          image [IMAGE_WORDS][FF_LANES];
  int          samples [$];
  int          signs [$];
  int          symbol;
  int          expected_sum;
  int          saved [FF_SLOTS][FF_LANES];
  bit          save_expected;
  int          save_count;
  bit          strobe_this_period;
  bit          load_this_period;
  bit          save_this_period;
  int          failures = 0;
  int          checks = 0;
  int          sums_checked = 0;
  int          updates_made = 0;
  int          saturations = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  function automatic int sample_at(input int index);
    return (index < 0) ? 0 : samples[index];
  endfunction

  function automatic int floor_shift(input longint value, input int shift);
    return int'(value >>> shift);
  endfunction

  function automatic int saturate(input int value);
    if (value > 32767 || value < -32768) begin
      saturations++;
    end
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // F(n) from c(n), at the strobe of pair n
  task automatic model_pair(input int x0, input int x1, input bit first);
    longint total = 0;
    if (first) begin
      samples.delete();
      signs.delete();
      symbol = 0;
    end else begin
      symbol++;
    end
    samples.push_back(x0);
    samples.push_back(x1);
    for (int k = 0; k < FF_TAPS; k++) begin
      total += longint'(coef[k]) * sample_at(2 * symbol + 1 - k);
    end
    expected_sum = floor_shift(total, FF_SHIFT);
  endtask

  // c(n+1) from c(n), in slot 5 of symbol n
  task automatic model_update(input bit enabled, input bit loading, input bit saving);
    if (saving) begin
      for (int word = 0; word < FF_SLOTS; word++) begin
        for (int lane = 0; lane < FF_LANES; lane++) begin
          saved[word][lane] = coef[4 * word + lane];
        end
      end
      save_expected = 1'b1;
      save_count = 0;
    end
    if (loading) begin
      for (int k = 0; k < FF_TAPS; k++) begin
        coef[k] = image[IMAGE_FF_BASE + k / 4][k % 4];
      end
    end else if (enabled && symbol >= LMS_DELAY + 1) begin
      updates_made++;
      for (int k = 0; k < FF_TAPS; k++) begin
        int step = sample_at(2 * (symbol - LMS_DELAY) + 1 - k) >>> mu_ff;
        int g = signs[symbol - LMS_DELAY] ? -1 : 1;
        coef[k] = saturate(coef[k] - g * step);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus driven like the neighbouring units
  // ==========================================================================

  bit   running = 1'b0;
  bit   first_pending = 1'b0;
  bit   load_request = 1'b0;
  bit   save_request_tb = 1'b0;
  int   hold_cycles = 0;
  int   strobe_gap = 0;
  logic next_sign;

  always @(posedge clk) begin
    if (hold_cycles > 0) begin
      hold_cycles <= hold_cycles - 1;
    end else begin
      slot <= (slot == 4'd9) ? 4'd0 : slot + 4'd1;
    end

    pair_strobe <= 1'b0;
    load        <= 1'b0;
    save        <= 1'b0;
    if (slot == 4'd1 && hold_cycles == 0) begin
      strobe_this_period = running && strobe_gap == 0;
      if (strobe_gap > 0) begin
        strobe_gap <= strobe_gap - 1;
      end
      if (strobe_this_period) begin
        int x0 = $urandom_range(0, 1023) - 512;
        int x1 = $urandom_range(0, 1023) - 512;
        pair_strobe <= 1'b1;
        pair_x0     <= 10'(x0);
        pair_x1     <= 10'(x1);
        pair_first  <= first_pending;
        load        <= load_request;
        save        <= save_request_tb;
        load_this_period = load_request;
        save_this_period = save_request_tb;
        model_pair(x0, x1, first_pending);
        first_pending   = 1'b0;
        load_request    = 1'b0;
        save_request_tb = 1'b0;
      end
    end

    // decision n and its error sign after slot 8
    decision_valid <= 1'b0;
    if (slot == 4'd8 && hold_cycles == 0 && strobe_this_period) begin
      next_sign = 1'($urandom_range(0, 1));
      error_sign     <= next_sign;
      decision_valid <= 1'b1;
      signs.push_back(int'(next_sign));
    end

    if (slot == 4'd5 && hold_cycles == 0 && strobe_this_period) begin
      model_update(lms_enable, load_this_period, save_this_period);
      load_this_period = 1'b0;
      save_this_period = 1'b0;
    end
  end

  // image store: the word three cycles after the request
  logic       request_stage [2];
  logic [5:0] address_stage [2];

  always @(posedge clk) begin
    request_stage[0] <= image_read_request;
    address_stage[0] <= image_read_address;
    request_stage[1] <= request_stage[0];
    address_stage[1] <= address_stage[0];
    if (request_stage[1]) begin
      for (int lane = 0; lane < FF_LANES; lane++) begin
        image_word[16 * lane +: 16] <= 16'(image[address_stage[1]][lane]);
      end
    end else begin
      image_word <= 'x;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The sum is valid in the cycle after the first cycle of slot 6, which is
  // slot 7 unless slot 6 is held.
  logic [3:0] slot_before = 4'd0;
  logic [3:0] slot_before_that = 4'd0;
  bit         sum_due = 1'b0;
  string      scenario = "";

  always @(posedge clk) begin
    if (pair_strobe) begin
      check(!sum_due, $sformatf("symbol %0d: no ff_sum_valid before the next strobe", symbol));
      sum_due = 1'b1;
    end
    if (ff_sum_valid) begin
      sums_checked++;
      check(slot_before == 4'd6 && slot_before_that != 4'd6,
            $sformatf("ff_sum_valid in slot %0d, after slots %0d and %0d", slot, slot_before_that, slot_before));
      check(sum_due, $sformatf("symbol %0d: second ff_sum_valid", symbol));
      check($signed(ff_sum) == expected_sum,
            $sformatf("symbol %0d: ff_sum %0d, expected %0d%s", symbol, $signed(ff_sum), expected_sum, scenario));
      sum_due = 1'b0;
    end
    slot_before_that = slot_before;
    slot_before      = slot;
    if (save_request) begin
      check(save_expected, "save_request without a save");
      check(save_address == 6'(IMAGE_FF_BASE + FF_SLOTS - 1 - save_count),
            $sformatf("save address %0d at save %0d", save_address, save_count));
      for (int lane = 0; lane < FF_LANES; lane++) begin
        check($signed(save_word[16 * lane +: 16]) == saved[save_address][lane],
              $sformatf("saved word %0d lane %0d: %0d, expected %0d", save_address, lane,
                        $signed(save_word[16 * lane +: 16]), saved[save_address][lane]));
      end
      save_count++;
      if (save_count == FF_SLOTS) begin
        save_expected = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_symbols(input int count);
    repeat (count) @(posedge pair_strobe);
  endtask

  // One hold after the last strobed pair n of an alignment, as the sample
  // port makes it, then pair 0 of a new alignment. A sync hold comes in
  // the period of n or at slot 0 or 1 after it, and pair 0 follows at the
  // next slot 2. A search hold comes in the period of n (slot 2 in the
  // strobe's own cycle) or in the one after, and pair 0 follows two periods
  // without a strobe. Pair n carries a load or a save in two of the modes.
  localparam int MODE_UPDATE = 0;
  localparam int MODE_LOAD   = 1;
  localparam int MODE_SAVE   = 2;

  int    held_cases = 0;
  string mode_names [3] = '{"no load or save", "load at pair n", "save at pair n"};

  task automatic held_slot_case(input int hold_slot, input int cycles, input bit search, input bit next_period,
                                input int mode);
    first_pending = 1'b1;
    wait_symbols(8);

    load_request    = (mode == MODE_LOAD);
    save_request_tb = (mode == MODE_SAVE);
    wait_symbols(1);
    first_pending = 1'b1;
    strobe_gap    = search ? 2 : 0;
    if (next_period || hold_slot < 2) begin
      wait (slot == 4'd0);
    end
    if (!(hold_slot == 2 && !next_period)) begin
      wait (slot == 4'(hold_slot));
    end
    hold_cycles = cycles;
    scenario = $sformatf(" after slot %0d held %0d cycles (%s hold, %s)", hold_slot, cycles, search ? "search" : "sync",
                         mode_names[mode]);

    wait_symbols(12);
    scenario = "";
    held_cases++;
  endtask

  int search_slots [4]  = '{2, 3, 7, 8};
  int search_cycles [4] = '{2, 3, 2, 3};

  initial begin
    for (int k = 0; k < FF_TAPS; k++) begin
      coef[k] = (k == FF_MAIN_TAP) ? 8192 : 0;
    end
    for (int word = 0; word < IMAGE_WORDS; word++) begin
      for (int lane = 0; lane < FF_LANES; lane++) begin
        image[word][lane] = (word == 1) ? 32767 - lane : $urandom_range(0, 8191) - 4096;
      end
    end

    // an edge on rst_n, because the gated word registers see no clock in reset
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    #(10 * CLK_PERIOD);
    rst_n = 1'b1;
    #(13 * CLK_PERIOD);

    // reset taps, no adaptation
    first_pending = 1'b1;
    running = 1'b1;
    wait_symbols(60);

    // adaptation at a large step
    @(negedge clk);
    wait (slot == 4'd0);
    lms_enable = 1'b1;
    mu_ff = 4'd0;
    wait_symbols(200);

    // load image taps, adapt on them, then save
    load_request = 1'b1;
    wait_symbols(20);
    save_request_tb = 1'b1;
    wait_symbols(20);
    check(!save_expected && save_count == FF_SLOTS, "save did not write 8 words");

    // stream stops, slot held inside the last updating window, then a new
    // alignment
    strobe_gap = 6;
    @(negedge clk);
    wait (slot == 4'd0);
    hold_cycles = 3;
    wait (strobe_gap == 0);
    first_pending = 1'b1;
    wait_symbols(100);

    // step of 12 and a load command right after the alignment
    wait (slot == 4'd0);
    mu_ff = 4'd12;
    load_request = 1'b1;
    save_request_tb = 1'b1;
    wait_symbols(100);

    // held slots: sync holds of slots 6 to 1, search holds of slots 2, 3, 7
    // and 8 in the strobe's period and in the next
    mu_ff = 4'd2;
    for (int mode = MODE_UPDATE; mode <= MODE_SAVE; mode++) begin
      for (int hold_slot = 6; hold_slot < 12; hold_slot++) begin
        held_slot_case(hold_slot % 10, hold_slot - 5, 1'b0, 1'b0, mode);
      end
      foreach (search_slots[i]) begin
        held_slot_case(search_slots[i], search_cycles[i], 1'b1, 1'b0, mode);
        held_slot_case(search_slots[i], search_cycles[i], 1'b1, 1'b1, mode);
      end
    end
    check(!save_expected, "held slots: a save did not write 8 words");

    $display("feedforward_tb: %0d checks, %0d sums, %0d updates, %0d saturated taps, %0d held-slot cases", checks,
             sums_checked, updates_made, saturations, held_cases);
    if (failures == 0 && sums_checked > 400) begin
      $display("PASS feedforward_tb");
    end else begin
      $error("FAIL feedforward_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
