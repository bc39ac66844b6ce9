// ============================================================================
// training_tb.sv : unit testbench of the training estimator
// ============================================================================

module training_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SEGMENT       = 832;
  localparam int FIELD         = 6;
  localparam int SEGMENTS      = 38;
  localparam int PAIRS         = SEGMENTS * SEGMENT;
  localparam int ECHO_DELAY    = 75;
  localparam int PRE_ECHO_FROM = 16 * SEGMENT * 2;
  localparam int SILENT_FROM   = (30 * SEGMENT + 700) * 2;
  localparam int MIN_SEPARATION = 8;
  localparam int THRESHOLD     = 384;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pair_strobe = 1'b0;
  logic [9:0]  pair_x0 = '0;
  logic [9:0]  pair_x1 = '0;
  logic        pair_seg_start = 1'b0;
  logic        pair_field_start = 1'b0;
  logic        pair_last_segment = 1'b0;
  logic        locked = 1'b1;
  logic [9:0]  capture_lead = 10'd3;
  logic        mem_request = 1'b0;
  logic [8:0]  mem_address = '0;
  logic        scan_out;
  logic        field_strobe;
  logic        report_strobe;
  logic [51:0] report;
  logic        report_unfinished;
  logic        busy;
  logic        mem_done;
  logic [63:0] mem_read_data;

  always #4.646 clk = ~clk;

  training dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (1'b0),
    .scan_out          (scan_out),
    .pair_strobe       (pair_strobe),
    .pair_x0           (pair_x0),
    .pair_x1           (pair_x1),
    .pair_seg_start    (pair_seg_start),
    .pair_field_start  (pair_field_start),
    .pair_last_segment (pair_last_segment),
    .locked            (locked),
    .search_threshold  (10'(THRESHOLD)),
    .capture_lead      (capture_lead),
    .min_separation    (10'(MIN_SEPARATION)),
    .field_strobe      (field_strobe),
    .report_strobe     (report_strobe),
    .report            (report),
    .report_unfinished (report_unfinished),
    .busy              (busy),
    .mem_request       (mem_request),
    .mem_address       (mem_address),
    .mem_done          (mem_done),
    .mem_read_data     (mem_read_data)
  );

  // ==========================================================================
  // Transmitted symbols and received samples
  // ==========================================================================

  // Segments 1, 7, 13 ... carry the PN511 field sync, the others random
  // 8-level data. The channel adds an echo of half amplitude and opposite
  // sign, 75 samples late, and from segment 16 on 75 samples early. The
  // samples are 0 from pair 700 of segment 30 on, so that every lag ties.
  int pn [511];
  int symbol [PAIRS + 1];
  int sample [2 * PAIRS];
  int errors = 0;

  function automatic int level(int k);
    return (k % 2 == 0) ? 32 * symbol[k / 2] : 16 * (symbol[k / 2] + symbol[k / 2 + 1]);
  endfunction

  function automatic bit sync_segment(int segment);
    return segment % FIELD == 1;
  endfunction

  initial begin
    logic [8:0] state;
    int unsigned seed;

    state = 9'b000000010;
    for (int i = 0; i < 511; i++) begin
      pn[i] = state[8] ? 1 : -1;
      state = {state[7:0], state[8] ^ state[7] ^ state[5] ^ state[4] ^ state[2] ^ state[1]};
    end

    seed = 32'd12345;
    for (int n = 0; n <= PAIRS; n++) begin
      int index;
      index = n % SEGMENT;
      seed = seed * 32'd1103515245 + 32'd12345;
      if (index < 4) begin
        symbol[n] = (index == 0 || index == 3) ? 5 : -5;
      end else if (sync_segment(n / SEGMENT) && index <= 514) begin
        symbol[n] = 5 * pn[index - 4];
      end else begin
        symbol[n] = 2 * int'(seed[18:16]) - 7;
      end
    end

    for (int k = 0; k < 2 * PAIRS; k++) begin
      int echo;
      if (k >= PRE_ECHO_FROM) begin
        echo = (k + ECHO_DELAY < 2 * PAIRS) ? level(k + ECHO_DELAY) : 0;
      end else begin
        echo = (k >= ECHO_DELAY) ? level(k - ECHO_DELAY) : 0;
      end
      sample[k] = (k >= SILENT_FROM) ? 0 : level(k) - (echo >>> 1);
    end
  end

  // ==========================================================================
  // Expected correlation and report
  // ==========================================================================

  int correlation [1024];
  logic [51:0] expected_report;

  function automatic int abs_value(int value);
    return value < 0 ? -value : value;
  endfunction

  task automatic predict(input int start_pair);
    int best;
    int path_a;
    int path_b;
    bit separated;
    int magnitude;

    for (int lag = 0; lag < 1024; lag++) begin
      correlation[lag] = 0;
      for (int i = 0; i < 511; i++) begin
        correlation[lag] += pn[i] * sample[2 * start_pair + lag + 2 * i];
      end
    end

    best = -1;
    path_a = 0;
    for (int lag = 0; lag < 1024; lag++) begin
      magnitude = abs_value(correlation[lag]);
      if (magnitude > best) begin
        best = magnitude;
        path_a = lag;
      end
    end

    best = -1;
    path_b = path_a;
    for (int lag = 0; lag < 1024; lag++) begin
      magnitude = abs_value(correlation[lag]);
      separated = (lag - path_a >= MIN_SEPARATION) || (path_a - lag >= MIN_SEPARATION);
      if (separated && magnitude > best) begin
        best = magnitude;
        path_b = lag;
      end
    end

    if (path_a <= path_b) begin
      expected_report = {10'(path_a), 16'(abs_value(correlation[path_a]) >> 2),
                         10'(path_b), 16'(abs_value(correlation[path_b]) >> 2)};
    end else begin
      expected_report = {10'(path_b), 16'(abs_value(correlation[path_b]) >> 2),
                         10'(path_a), 16'(abs_value(correlation[path_a]) >> 2)};
    end
    $display("expected paths at lags %0d and %0d, r = %0d and %0d",
             path_a, path_b, correlation[path_a], correlation[path_b]);
  endtask

  // ==========================================================================
  // Sample port model
  // ==========================================================================

  // One pair a symbol, strobed in slot 2. While lock is lost no pair is
  // delivered, and the stream realigns at the next segment start, with the
  // field counter no longer loaded.
  int  stream_pair = 0;
  int  field_segment = 0;
  bit  loaded = 0;
  bit  aligned = 1;
  int  loss_first = -1;
  int  loss_last = -1;
  int  strobes = 0;
  int  strobe_pairs [$];

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int n = 0; n < PAIRS; n++) begin
      int index;
      index = n % SEGMENT;
      stream_pair = n;

      if (n >= loss_first && n <= loss_last) begin
        locked  <= 1'b0;
        aligned = 0;
      end else begin
        locked <= 1'b1;
        if (!aligned && index == 0) begin
          aligned = 1;
          loaded = 0;
          field_segment = FIELD - 1;
        end
      end

      if (index == 0) begin
        field_segment = (field_segment + 1) % FIELD;
      end

      repeat (2) @(posedge clk);
      if (aligned && !(n >= loss_first && n <= loss_last)) begin
        pair_strobe       <= 1'b1;
        pair_x0           <= 10'(sample[2 * n]);
        pair_x1           <= 10'(sample[2 * n + 1]);
        pair_seg_start    <= index == 0;
        pair_field_start  <= loaded && field_segment == 0 && index == 0;
        pair_last_segment <= loaded && field_segment == FIELD - 1;
      end
      @(posedge clk);
      pair_strobe <= 1'b0;

      for (int slot = 3; slot < 10; slot++) begin
        @(posedge clk);
        if (field_strobe) begin
          strobes++;
          strobe_pairs.push_back(n);
          loaded = 1;
          field_segment = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Capture start pair against capture_lead
  // ==========================================================================

  // A second capture unit sees a last segment and a segment 0 for every
  // lead, one pair a cycle. The lead is already 4 as the unit leaves reset:
  // its start index 0 is the reset value, so only the segment flag has to
  // change. The unit has a reset of its own with a falling edge, which its
  // gated registers need.
  localparam int LEADS = 12;
  localparam int LEAD_VALUES [LEADS] = '{4, 3, 5, 6, 7, 0, 835, 836, 837, 4, 1023, 5};

  logic       lead_rst_n = 1'b1;
  logic       lead_valid = 1'b0;
  logic [9:0] lead_index = '0;
  logic       lead_segment_zero = 1'b0;
  logic       lead_last_segment = 1'b0;
  logic       lead_locked = 1'b1;
  logic [9:0] lead_value = 10'd4;
  logic       lead_start;
  logic       lead_capturing;
  bit         lead_checks_done = 0;

  training_capture u_lead_capture (
    .clk               (clk),
    .rst_n             (lead_rst_n),
    .test_enable       (1'b0),
    .pair_valid        (lead_valid),
    .pair_index        (lead_index),
    .segment_zero      (lead_segment_zero),
    .pair_last_segment (lead_last_segment),
    .pair_x0           ('0),
    .pair_x1           ('0),
    .locked            (lead_locked),
    .capture_lead      (lead_value),
    .start             (lead_start),
    .capturing         (lead_capturing),
    .done              (),
    .abort             (),
    .request_a         (),
    .request_b         (),
    .address           (),
    .write_data        ()
  );

  function automatic string segment_name(int segment);
    return segment == 0 ? "segment 0" : "the last segment";
  endfunction

  initial begin
    int expected_segment;
    int expected_pair;
    int start_segment;
    int start_pair;

    #1 lead_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    lead_rst_n <= 1'b1;
    foreach (LEAD_VALUES[l]) begin
      if (LEAD_VALUES[l] <= 4) begin
        expected_segment = 0;
        expected_pair    = 4 - LEAD_VALUES[l];
      end else begin
        expected_segment = -1;
        expected_pair    = LEAD_VALUES[l] >= 836 ? 0 : 836 - LEAD_VALUES[l];
      end

      @(posedge clk);
      lead_value <= 10'(LEAD_VALUES[l]);
      repeat (2) @(posedge clk);

      start_segment = -2;
      start_pair    = -1;
      for (int segment = -1; segment <= 0; segment++) begin
        for (int pair = 0; pair < SEGMENT; pair++) begin
          lead_valid        <= 1'b1;
          lead_index        <= 10'(pair);
          lead_segment_zero <= segment == 0;
          lead_last_segment <= segment == -1;
          @(negedge clk);
          if (lead_start && start_pair < 0) begin
            start_segment = segment;
            start_pair    = pair;
          end
          @(posedge clk);
        end
      end
      lead_valid <= 1'b0;

      if (start_pair < 0) begin
        $error("capture_lead %0d gives no start", LEAD_VALUES[l]);
        errors++;
      end else if (start_segment != expected_segment || start_pair != expected_pair) begin
        $error("capture_lead %0d starts at pair %0d of %s, expected pair %0d of %s",
               LEAD_VALUES[l], start_pair, segment_name(start_segment),
               expected_pair, segment_name(expected_segment));
        errors++;
      end

      // a loss of lock ends the capture before the next lead
      lead_locked <= 1'b0;
      @(posedge clk);
      lead_locked <= 1'b1;
      @(negedge clk);
      if (lead_capturing) begin
        $error("capture with lead %0d does not abort", LEAD_VALUES[l]);
        errors++;
      end
    end
    $display("capture start pair checked for %0d leads", LEADS);
    lead_checks_done = 1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int reports = 0;
  int unfinished = 0;
  int done_count = 0;
  int busy_cycles = 0;
  int first_busy_cycles = 0;

  // A field of 6 segments leaves 49,920 cycles from one capture start to
  // the next.
  always @(posedge clk) begin
    if (rst_n) begin
      if (busy) begin
        busy_cycles++;
      end
      if (report_strobe) begin
        reports++;
        if (reports == 1) begin
          first_busy_cycles = busy_cycles;
        end
      end
      if (report_unfinished) begin
        unfinished++;
      end
      if (mem_done) begin
        done_count++;
      end
    end
  end

  task automatic read_word(input int address, output logic [63:0] data);
    int answered;
    answered = done_count;
    @(posedge clk);
    mem_request <= 1'b1;
    mem_address <= 9'(address);
    @(posedge clk);
    mem_request <= 1'b0;
    while (done_count == answered) begin
      @(posedge clk);
    end
    data = mem_read_data;
  endtask

  task automatic check_words(input int words [4]);
    logic [63:0] data;
    logic [63:0] expected;
    foreach (words[w]) begin
      read_word(words[w], data);
      expected = {32'(correlation[2 * words[w] + 1]), 32'(correlation[2 * words[w]])};
      if (data !== expected) begin
        $error("estimate word %0d is %h, expected %h", words[w], data, expected);
        errors++;
      end
    end
  endtask

  task automatic check_report(input string name);
    if (report !== expected_report) begin
      $error("%s report %h, expected %h", name, report, expected_report);
      errors++;
    end else begin
      $display("%s report: early lag %0d magnitude %0d, late lag %0d magnitude %0d", name,
               report[51:42], report[41:26], report[25:16], report[15:0]);
    end
  endtask

  initial begin
    #(4ms);
    $error("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    logic [63:0] data;
    int waiting_reports;

    // first field: capture from 3 pairs before symbol 4 of segment 7
    predict(7 * SEGMENT + 1);

    // A read asked for during the correlation waits for the search to end.
    wait (stream_pair == 9 * SEGMENT);
    if (!busy) begin
      $error("busy is low during the correlation");
      errors++;
    end
    waiting_reports = reports;
    read_word(3, data);
    if (reports == waiting_reports || busy) begin
      $error("estimate read answered before the two-path search ended");
      errors++;
    end
    check_report("first");
    $display("busy for %0d cycles from capture start to report", first_busy_cycles);
    if (first_busy_cycles >= FIELD * SEGMENT * 10) begin
      $error("capture, correlation and search take %0d cycles", first_busy_cycles);
      errors++;
    end
    if (data !== {32'(correlation[7]), 32'(correlation[6])}) begin
      $error("waiting read gave %h", data);
      errors++;
    end
    check_words('{0, 40, 200, 511});

    // second field: lock lost during the correlation
    loss_first = 15 * SEGMENT + 500;
    loss_last  = 15 * SEGMENT + 540;
    wait (stream_pair == 16 * SEGMENT + 10);
    if (unfinished != 1) begin
      $error("%0d unfinished pulses after the loss of lock, expected 1", unfinished);
      errors++;
    end

    // third field, after realignment: capture from 60 pairs before symbol 4,
    // so that the weaker path comes first
    capture_lead <= 10'd60;
    predict(25 * SEGMENT + 4 - 60);
    wait (reports == 2);
    @(posedge clk);
    check_report("third");
    check_words('{0, 22, 60, 300});

    // fourth field, silent: path A at lag 0 and path B at lag 8
    predict(31 * SEGMENT + 4 - 60);
    wait (reports == 3);
    @(posedge clk);
    check_report("fourth");

    wait (stream_pair == PAIRS - 1);
    if (!lead_checks_done) begin
      $error("the capture start pair checks did not finish");
      errors++;
    end
    if (reports != 3 || unfinished != 1) begin
      $error("%0d reports and %0d unfinished, expected 3 and 1", reports, unfinished);
      errors++;
    end
    foreach (strobe_pairs[s]) begin
      if (!sync_segment(strobe_pairs[s] / SEGMENT) || strobe_pairs[s] % SEGMENT != 514) begin
        $error("field strobe with pair %0d", strobe_pairs[s]);
        errors++;
      end
    end
    if (strobes != 5) begin
      $error("%0d field strobes, expected 5", strobes);
      errors++;
    end
    if (scan_out !== 1'b0) begin
      $error("scan_out is not 0");
      errors++;
    end

    $display("training_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
