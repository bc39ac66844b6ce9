// ============================================================================
// feedback_tb.sv : feedback filter against a symbol-level model
// ============================================================================

`timescale 1ns/1ps

module feedback_tb;

  import iloilo_pkg::*;

  parameter  int RUN      = 3000;
  parameter  int GAP      = 2200;
  parameter  int RESTART  = 2230;
  parameter  int EPISODE  = 100;
  localparam int HOLDS    = 14;
  localparam int HELD     = 6 + RUN;
  localparam int LAST     = HELD + (HOLDS + 1) * EPISODE;
  localparam int TOTAL    = RUN + (HOLDS + 1) * EPISODE;
  localparam int HISTORY  = WINDOW_TAPS + LMS_DELAY;
  localparam int FAR_EDGE = SPAN - WINDOW_TAPS + 1;
  localparam int FRACTION = 6;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [3:0]  slot = '0;
  logic        pair_strobe = 1'b0;
  logic        pair_first = 1'b0;
  logic        lms_enable = 1'b0;
  logic [3:0]  mu_fb = '0;
  logic [23:0] ff_sum = '0;
  logic        ff_sum_valid = 1'b0;
  logic [3:0]  shadow_begin = '0;
  logic [3:0]  window_load = '0;
  logic [9:0]  new_start = '0;
  logic [63:0] image_word = '0;
  logic [3:0]  save_window = '0;
  logic        mem_request = 1'b0;
  logic [8:0]  mem_address = '0;

  logic        decision_valid;
  logic [2:0]  decision_code;
  logic [7:0]  soft_value;
  logic        error_sign;
  logic        image_read_request;
  logic [5:0]  image_read_address;
  logic        save_request;
  logic [5:0]  save_address;
  logic [63:0] save_word;
  logic [39:0] window_starts;
  logic        mem_done;
  logic [15:0] mem_read_data;

  feedback dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .slot               (slot),
    .pair_strobe        (pair_strobe),
    .pair_first         (pair_first),
    .lms_enable         (lms_enable),
    .mu_fb              (mu_fb),
    .ff_sum             (ff_sum),
    .ff_sum_valid       (ff_sum_valid),
    .decision_valid     (decision_valid),
    .decision_code      (decision_code),
    .soft_value         (soft_value),
    .error_sign         (error_sign),
    .shadow_begin       (shadow_begin),
    .window_load        (window_load),
    .new_start          (new_start),
    .image_read_request (image_read_request),
    .image_read_address (image_read_address),
    .image_word         (image_word),
    .save_window        (save_window),
    .save_request       (save_request),
    .save_address       (save_address),
    .save_word          (save_word),
    .window_starts      (window_starts),
    .mem_request        (mem_request),
    .mem_address        (mem_address),
    .mem_done           (mem_done),
    .mem_read_data      (mem_read_data)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Preload image, three cycles from request to word
  // ==========================================================================

  logic [63:0] image [IMAGE_WORDS];
  logic [5:0]  image_stage [2];
  logic [1:0]  image_pending = '0;

  always @(posedge clk) begin
    image_pending  <= {image_pending[0], image_read_request};
    image_stage[0] <= image_read_address;
    image_stage[1] <= image_stage[0];
    if (image_pending[1]) begin
      image_word <= image[image_stage[1]];
    end
  end

  // ==========================================================================
  // Channel and events
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int saves_checked = 0;
  int saturated = 0;
  int port_checked = 0;
  int feedback_active = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  int transmitted [TOTAL + 64];
  int echo_delay [4] = '{1, 45, 260, 700};
  int echo_gain  [4] = '{400, -700, 300, 250};

  function automatic int channel(input int symbol);
    int value;
    value = 2048 * transmitted[symbol + 32];
    for (int e = 0; e < 4; e++) begin
      if (symbol - echo_delay[e] >= -32) begin
        value += echo_gain[e] * transmitted[symbol - echo_delay[e] + 32];
      end
    end
    return value;
  endfunction

  // events by symbol of the run: shadow begin, load, save
  int begin_start [TOTAL][WINDOWS];
  bit load_at     [TOTAL][WINDOWS];
  bit save_at     [TOTAL][WINDOWS];
  int lms_mu      [TOTAL];

  task automatic fill_image(input int w, input int start, input int spread, input bit at_limits);
    for (int k = 0; k < WINDOW_SLOTS; k++) begin
      for (int l = 0; l < WINDOW_LANES; l++) begin
        int tap;
        int value;
        tap   = WINDOW_LANES * k + l;
        value = $urandom_range(2 * spread) - spread;
        // taps next to both limits, so that updates saturate
        if (at_limits) begin
          value = $urandom_range(1) ? 32767 - $urandom_range(40) : $urandom_range(40) - 32768;
        end
        for (int e = 0; e < 4; e++) begin
          if (start + tap == echo_delay[e]) begin
            value = -echo_gain[e];
          end
        end
        image[IMAGE_FB_BASE + WINDOW_SLOTS * w + k][16*l +: 16] = 16'(value);
      end
    end
  endtask

  task automatic sequence_at(input int first, input int starts [WINDOWS], input int spacing);
    for (int w = 0; w < WINDOWS; w++) begin
      int begins;
      begins = first + spacing * w;
      begin_start[begins][w] = starts[w];
      load_at[begins + HISTORY - 1][w] = 1'b1;
      save_at[begins - 5][w] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Symbol model
  // ==========================================================================

  int level [RUN];
  bit negative [RUN];
  int made = 0;
  int accumulator [WINDOWS][WINDOW_TAPS];
  int start_now [WINDOWS];
  int shadow_start [WINDOWS];
  bit switch_pending [WINDOWS];
  int expect_y [$];
  int expect_code [$];
  int expect_soft [$];
  bit expect_negative [$];
  logic [63:0] expect_save_word [$];
  int expect_save_address [$];

  function automatic int saturate(input int value, input int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end else if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  task automatic model_symbol(input int n, input int run, input bit enable, input int mu);
    int y;
    int q;
    int e;

    // y(n), decision and error
    y = channel(run);
    for (int w = 0; w < WINDOWS; w++) begin
      for (int j = 0; j < WINDOW_TAPS; j++) begin
        if (n - start_now[w] - j >= 0) begin
          y += (accumulator[w][j] >>> FRACTION) * level[n - start_now[w] - j];
        end
      end
    end
    q = (y >>> 12) + 4;
    q = (q < 0) ? 0 : (q > 7) ? 7 : q;
    e = y - 2048 * (2 * q - 7);
    level[n]    = 2 * q - 7;
    negative[n] = (e < 0);
    made        = n + 1;
    expect_y.push_back(y);
    expect_code.push_back(q);
    expect_soft.push_back(saturate(y >>> 8, 8));
    expect_negative.push_back(e < 0);

    // the lane pass after this strobe: update of symbol n, or a load
    for (int w = 0; w < WINDOWS; w++) begin
      if (switch_pending[w]) begin
        start_now[w] = shadow_start[w];
        for (int j = 0; j < WINDOW_TAPS; j++) begin
          accumulator[w][j] = int'($signed(image[IMAGE_FB_BASE + WINDOW_SLOTS * w + j / WINDOW_LANES][16 * (j % WINDOW_LANES) +: 16])) <<< FRACTION;
        end
      end else begin
        for (int j = 0; j < WINDOW_TAPS; j++) begin
          int index;
          index = n - LMS_DELAY - start_now[w] - j;
          if (enable && n > LMS_DELAY && index >= 0) begin
            int step;
            int moved;
            step              = level[index] <<< mu;
            moved             = accumulator[w][j] - (negative[n - LMS_DELAY] ? -step : step);
            accumulator[w][j] = saturate(moved, 16 + FRACTION);
            if (accumulator[w][j] != moved) begin
              saturated++;
            end
          end
        end
      end
      if (save_at[run][w]) begin
        for (int k = 0; k < WINDOW_SLOTS; k++) begin
          logic [63:0] word;
          for (int l = 0; l < WINDOW_LANES; l++) begin
            word[16*l +: 16] = 16'(accumulator[w][WINDOW_LANES * k + l] >>> FRACTION);
          end
          expect_save_word.push_back(word);
          expect_save_address.push_back(IMAGE_FB_BASE + WINDOW_SLOTS * w + k);
        end
      end
      switch_pending[w] = load_at[run][w];
      if (begin_start[run][w] != 0) begin
        shadow_start[w] = begin_start[run][w];
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int period = 0;
  int mu_model = 0;
  int run = -1;
  int symbol = -1;
  bit strobed = 1'b0;
  bit fresh = 1'b0;
  bit sum_next = 1'b0;
  logic [3:0] last_slot = 4'hf;
  int hold_episode;
  bit checking_port = 1'b0;
  int port_wait = 0;
  int port_expect = -1;
  int port_even = 0;

  int hold_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (hold_cycles > 0) begin
        hold_cycles <= hold_cycles - 1;
      end else begin
        slot <= (slot == 4'd9) ? 4'd0 : slot + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Held slots
  // ==========================================================================

  // After the main run, each episode of EPISODE periods is an alignment
  // whose last strobed pair n is followed by one hold, as the sample port
  // makes it. A sync hold of slots 6 to 9 comes in the period of n, one of
  // slots 0 and 1 in the next, and pair 0 follows at the next slot 2. A
  // search hold of slot 2, 3, 7 or 8 comes in the period of n (slot 2 in the
  // strobe's own cycle) or in the next, and the episode leaves 3 periods
  // without a strobe.
  int  held_slot   [HOLDS] = '{6, 7, 8, 9, 0, 1, 2, 2, 3, 3, 7, 7, 8, 8};
  int  held_cycles [HOLDS] = '{1, 2, 3, 4, 5, 6, 2, 2, 3, 3, 2, 2, 3, 3};
  bit  held_search [HOLDS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1};
  bit  held_later  [HOLDS] = '{0, 0, 0, 0, 1, 1, 0, 1, 0, 1, 0, 1, 0, 1};
  int  holds_made = 0;
  string scenario = "";

  function automatic int episode_strobes(input int e);
    return (e < HOLDS && held_search[e]) ? EPISODE - 3 : EPISODE;
  endfunction

  function automatic bit aligned_period(input int p);
    if (p >= HELD && p < LAST) begin
      return (p - HELD) % EPISODE < episode_strobes((p - HELD) / EPISODE);
    end
    return (p >= 6 && p < 6 + GAP) || (p >= 6 + RESTART && p < 6 + RUN);
  endfunction

  function automatic bit alignment_start(input int p);
    return p == 6 || p == 6 + RESTART || (p >= HELD && p < LAST && (p - HELD) % EPISODE == 0);
  endfunction

  // period and slot of the hold of episode e, which can fall in the first
  // period of the next episode
  function automatic bit hold_here(input int p, input logic [3:0] s, output int e);
    for (e = (p - HELD) / EPISODE; e >= 0 && e >= (p - HELD) / EPISODE - 1; e--) begin
      if (p >= HELD && e < HOLDS && s == 4'(held_slot[e]) &&
          p == HELD + e * EPISODE + episode_strobes(e) - 1 + ((held_later[e] || held_slot[e] < 2) ? 1 : 0)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    pair_strobe  = 1'b0;
    pair_first   = 1'b0;
    ff_sum_valid = 1'b0;
    shadow_begin = '0;
    window_load  = '0;
    save_window  = '0;
    mem_request  = 1'b0;

    // A held slot acts in its first cycle alone.
    fresh     = rst_n && slot != last_slot;
    last_slot = rst_n ? slot : 4'hf;

    if (fresh && slot == 4'd2) begin
      strobed = aligned_period(period);
      if (strobed) begin
        check(expect_y.size() == 0 && expect_code.size() == 0,
              $sformatf("symbol %0d: no decision before the next strobe%s", symbol, scenario));
        run++;
        symbol = alignment_start(period) ? 0 : symbol + 1;
        if (symbol == 0) begin
          made = 0;
        end
        if (symbol == 2) begin
          scenario = "";
        end
        pair_strobe = 1'b1;
        pair_first  = (symbol == 0);
        for (int w = 0; w < WINDOWS; w++) begin
          if (run + 2 < TOTAL && begin_start[run + 2][w] != 0) begin
            fill_image(w, begin_start[run + 2][w], 200, run > 790 && run < 900);
          end
        end
        lms_enable  = (lms_mu[run] >= 0);
        mu_fb       = 4'(lms_mu[run] < 0 ? 0 : lms_mu[run]);
        mu_model    = (mu_fb > 8) ? 8 : mu_fb;
        for (int w = 0; w < WINDOWS; w++) begin
          if (begin_start[run][w] != 0) begin
            shadow_begin[w] = 1'b1;
            new_start       = 10'(begin_start[run][w]);
          end
          window_load[w] = load_at[run][w];
          save_window[w] = save_at[run][w];
        end
        model_symbol(symbol, run, lms_enable, mu_model);
      end
    end

    if (fresh && hold_here(period, slot, hold_episode)) begin
      hold_cycles = held_cycles[hold_episode];
      holds_made++;
      scenario = $sformatf(" after slot %0d held %0d cycles (%s hold)", held_slot[hold_episode],
                           held_cycles[hold_episode], held_search[hold_episode] ? "search" : "sync");
    end

    // The feedforward sum is valid in the cycle after the first cycle of
    // slot 6, which a held slot 6 moves ahead of slot 7.
    if (sum_next) begin
      ff_sum       = 24'(channel(run));
      ff_sum_valid = 1'b1;
    end
    sum_next = fresh && slot == 4'd6 && strobed;

    if (rst_n && dut.u_slicer.y_valid) begin
      check(expect_y.size() > 0, $sformatf("y registered without a symbol%s", scenario));
      if (expect_y.size() > 0) begin
        if (expect_y[0] != channel(run)) begin
          feedback_active++;
        end
        check(dut.u_slicer.y == 27'(expect_y[0]),
              $sformatf("y(%0d) %0d, expected %0d%s", symbol, $signed(dut.u_slicer.y), expect_y[0], scenario));
        void'(expect_y.pop_front());
      end
    end

    if (rst_n && decision_valid) begin
      check(expect_code.size() > 0, $sformatf("decision_valid without a symbol in run %0d%s", run, scenario));
      if (expect_code.size() > 0) begin
        check(decision_code == 3'(expect_code[0]) && soft_value == 8'(expect_soft[0]) && error_sign == expect_negative[0],
              $sformatf("decision %0d: %0d %0d %b, expected %0d %0d %b%s", symbol, decision_code, $signed(soft_value),
                        error_sign, expect_code[0], expect_soft[0], expect_negative[0], scenario));
        void'(expect_code.pop_front());
        void'(expect_soft.pop_front());
        void'(expect_negative.pop_front());
      end
    end

    if (fresh && slot == 4'd5 && strobed) begin
      for (int w = 0; w < WINDOWS; w++) begin
        check(window_starts[10*w +: 10] == 10'(start_now[w]),
              $sformatf("start of window %0d in run %0d: %0d, expected %0d", w, run, window_starts[10*w +: 10], start_now[w]));
      end
    end

    // register port reads of the delay line
    if (rst_n && !checking_port && run > 40 && $urandom_range(40) == 0) begin
      int address;
      int even;
      address     = $urandom_range(511);
      mem_request = 1'b1;
      mem_address = 9'(address);
      even        = made - 3;
      even        = even - ((even - 2 * address) % 1024 + 1024) % 1024;
      port_expect = -1;
      port_even   = even;
      // the newest pairs may be written while the read waits for its slot
      if (even >= 0 && even + 1 < made - 6 && even + 1025 > made + 3) begin
        port_expect = {1'b1, 4'b0, 3'((level[even + 1] + 7) / 2), 1'b1, 4'b0, 3'((level[even] + 7) / 2)};
      end
      checking_port = 1'b1;
      port_wait     = 0;
    end else if (checking_port) begin
      port_wait++;
      if (mem_done) begin
        if (port_expect >= 0) begin
          port_checked++;
          check(mem_read_data == 16'(port_expect),
                $sformatf("delay line word %0d: %h, expected %h (symbol %0d, pair from %0d)", mem_address, mem_read_data, 16'(port_expect), symbol, port_even));
        end
        check(port_wait <= 2 * SLOTS + 6, $sformatf("register port read took %0d cycles", port_wait));
        checking_port = 1'b0;
      end else if (port_wait > 20 * SLOTS) begin
        check(1'b0, "register port read never answered");
        checking_port = 1'b0;
      end
    end

    if (fresh && slot == 4'd9) begin
      period++;
    end
  end

  // saved words
  always @(negedge clk) begin
    if (save_request) begin
      saves_checked++;
      check(expect_save_word.size() > 0 && save_word == expect_save_word[0] && save_address == 6'(expect_save_address[0]),
            $sformatf("save word %0d: %h, expected %h%s", save_address, save_word,
                      expect_save_word.size() > 0 ? expect_save_word[0] : 64'h0, scenario));
      if (expect_save_word.size() > 0) begin
        void'(expect_save_word.pop_front());
        void'(expect_save_address.pop_front());
      end
    end
  end

  // ==========================================================================
  // Coefficient write bus (release 3.0)
  // ==========================================================================

  // Between two loads of its words, a window's write bus must hold still,
  // so that the long bus to the coefficient registers does not switch for
  // nothing. Every cycle without a load counts, the one right after a load
  // too, except inside a lane pass without an LMS update, where the lanes
  // read the stored words one by one and the bus follows them, and in the
  // cycle after such a pass.
  int bus_changes [WINDOWS];
  int bus_cycles [WINDOWS];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_bus
    logic [$bits(dut.g_window[w].u_window.write_bus)-1:0] bus_before;
    logic                                                 stepping_before;
    logic                                                 stepping;

    initial begin
      bus_changes[w] = 0;
      bus_cycles[w]  = 0;
    end

    always @(negedge clk) begin
      stepping = dut.g_window[w].u_window.lane_active && !dut.g_window[w].u_window.pass_update;
      if (rst_n === 1'b1 && !$isunknown(bus_before)) begin
        if (dut.g_window[w].u_window.word_enable == '0 && !stepping && !stepping_before) begin
          bus_cycles[w]++;
          if (dut.g_window[w].u_window.write_bus !== bus_before) begin
            bus_changes[w]++;
          end
        end
      end
      bus_before      = dut.g_window[w].u_window.write_bus;
      stepping_before = stepping;
    end
  end

  task automatic check_write_bus();
    for (int w = 0; w < WINDOWS; w++) begin
      check(bus_cycles[w] > 0, $sformatf("window %0d: no cycle between loads to check the write bus", w));
      check(bus_changes[w] == 0, $sformatf("window %0d: write bus changed in %0d of %0d cycles between loads", w,
                                           bus_changes[w], bus_cycles[w]));
    end
  endtask

  // ==========================================================================
  // Image words met by another lane slot (release 3.1)
  // ==========================================================================

  // A hold before pair 0 or right after a strobe brings image words while
  // the lanes work on another word of the window. Such a word must not be
  // the lanes' operand, and the next cycle must find it in its own word and
  // no other word written.
  int stray_words [WINDOWS];
  int stray_operands [WINDOWS];
  int stray_writes [WINDOWS];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_stray
    bit                                                     written;
    logic [2:0]                                             written_index;
    logic [$bits(dut.g_window[w].u_window.stored_word)-1:0] written_word;

    initial begin
      stray_words[w]    = 0;
      stray_operands[w] = 0;
      stray_writes[w]   = 0;
      written           = 1'b0;
    end

    always @(negedge clk) begin
      if (rst_n === 1'b1) begin
        if (written && dut.g_window[w].u_window.stored[written_index] !== written_word) begin
          stray_writes[w]++;
        end
        written = 1'b0;
        if (dut.g_window[w].u_window.pass_image && dut.g_window[w].u_window.lane_active &&
            dut.g_window[w].u_window.image_index != dut.g_window[w].u_window.lane_index[2:0]) begin
          stray_words[w]++;
          if (dut.g_window[w].u_window.accumulator_word !== dut.g_window[w].u_window.stored_word) begin
            stray_operands[w]++;
          end
          if (dut.g_window[w].u_window.word_enable != WINDOW_SLOTS'(1) << dut.g_window[w].u_window.image_index) begin
            stray_writes[w]++;
          end
          written       = 1'b1;
          written_index = dut.g_window[w].u_window.image_index;
          for (int l = 0; l < WINDOW_LANES; l++) begin
            written_word[l*(16 + FRACTION) +: 16 + FRACTION] =
              {dut.g_window[w].u_window.image_word[16*l +: 16], FRACTION'(0)};
          end
        end
      end
    end
  end

  task automatic check_stray_words();
    int total;

    total = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      total += stray_words[w];
      check(stray_operands[w] == 0, $sformatf("window %0d: %0d of %0d image words of another lane slot taken as operand",
                                              w, stray_operands[w], stray_words[w]));
      check(stray_writes[w] == 0, $sformatf("window %0d: %0d of %0d image words of another lane slot not written to their own word alone",
                                            w, stray_writes[w], stray_words[w]));
    end
    check(total > 0, "no image word arrived while the lanes worked on another word");
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  initial begin
    int starts [WINDOWS];

    for (int i = 0; i < TOTAL + 64; i++) begin
      transmitted[i] = 2 * int'($urandom_range(7)) - 7;
    end
    for (int i = 0; i < TOTAL; i++) begin
      lms_mu[i] = (i < 150) ? -1 : (i < 900) ? 4 : (i < 1000) ? 15 : (i < 1100) ? -1 : (i < RUN) ? 0 : 4;
      for (int w = 0; w < WINDOWS; w++) begin
        begin_start[i][w] = 0;
        load_at[i][w]     = 1'b0;
        save_at[i][w]     = 1'b0;
      end
    end
    for (int w = 0; w < WINDOWS; w++) begin
      start_now[w]      = 1 + w * WINDOW_TAPS;
      shadow_start[w]   = start_now[w];
      switch_pending[w] = 1'b0;
      for (int j = 0; j < WINDOW_TAPS; j++) begin
        accumulator[w][j] = 0;
      end
    end

    // window placements
    starts = '{1, 40, 250, 690};
    sequence_at(50, starts, 40);
    starts = '{3, 200, 500, FAR_EDGE};
    sequence_at(400, starts, 40);
    starts = '{4, 37, 71, 333};
    sequence_at(800, starts, 1);
    starts = '{2, 45, 259, 700};
    sequence_at(1150, starts, 3);
    starts = '{5, 43, 120, 601};
    sequence_at(1500, starts, 40);
    starts = '{1, 33, 65, 97};
    sequence_at(RESTART + 60, starts, 40);

    // Each episode loads window w at pair n - 1, so that its words arrive
    // around the hold, and saves the next window at pair n. A sync episode
    // also loads window w + 2 at pair n, which the next alignment's pair 0
    // completes.
    run = GAP + RUN - RESTART;
    for (int e = 0; e < HOLDS; e++) begin
      int last;
      int w;
      int v;
      last = run + episode_strobes(e) - 1;
      w    = e % WINDOWS;
      v    = (w + 2) % WINDOWS;
      begin_start[last - 33][w]       = (w == 0) ? 1 + e % 4 : 5 + (7 * e + 11 * w) % 30;
      load_at[last - 1][w]            = 1'b1;
      save_at[last][(w + 1) % WINDOWS] = 1'b1;
      if (!held_search[e]) begin
        begin_start[last - 32][v] = (v == 0) ? 1 + e % 4 : 5 + (5 * e + 13 * v) % 30;
        load_at[last][v]          = 1'b1;
      end
      run = last + 1;
    end
    run = -1;

    $display("scenario set");
    #1 rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait (period == LAST);
    repeat (30) @(posedge clk);
    check(expect_save_word.size() == 0, "saved words missing");
    check(holds_made == HOLDS, $sformatf("%0d of %0d holds made", holds_made, HOLDS));
    check(saturated > 0, "no update reached the accumulator limits");
    check_write_bus();
    check_stray_words();
    $display("feedback active in %0d symbols, %0d saved words, %0d delay-line words read back, %0d saturated updates, %0d held slots",
             feedback_active, saves_checked, port_checked, saturated, holds_made);
    $display("image words of another lane slot by window: %0d %0d %0d %0d", stray_words[0], stray_words[1],
             stray_words[2], stray_words[3]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("feedback unit test failed");
    end
    $finish;
  end

endmodule
