// ============================================================================
// feedforward.sv : 32-tap T/2 feedforward filter with sign-error LMS
// ============================================================================

module feedforward
  import iloilo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  slot,
  input  logic        pair_strobe,
  input  logic [9:0]  pair_x0,
  input  logic [9:0]  pair_x1,
  input  logic        pair_first,
  input  logic        lms_enable,
  input  logic [3:0]  mu_ff,
  input  logic        decision_valid,
  input  logic        error_sign,
  output logic [23:0] ff_sum,
  output logic        ff_sum_valid,
  input  logic        load,
  output logic        image_read_request,
  output logic [5:0]  image_read_address,
  input  logic [63:0] image_word,
  input  logic        save,
  output logic        save_request,
  output logic [5:0]  save_address,
  output logic [63:0] save_word
);

  localparam int PRODUCT_BITS = COEF_WIDTH + SAMPLE_WIDTH;
  localparam int LANE_BITS    = PRODUCT_BITS + $clog2(FF_SLOTS);
  localparam int TOTAL_BITS   = LANE_BITS + $clog2(FF_LANES);
  localparam int WORD_INDEX   = $clog2(FF_SLOTS);

  // main tap at a gain of 1.0
  localparam logic [COEF_WIDTH-1:0] UNITY_GAIN    = 16'd8192;
  localparam logic [WORD_WIDTH-1:0] MAIN_TAP_WORD = {{(WORD_WIDTH - COEF_WIDTH){1'b0}}, UNITY_GAIN}
                                                    << (COEF_WIDTH * (FF_MAIN_TAP % FF_LANES));

  // ==========================================================================
  // Slot schedule
  // ==========================================================================

  // Each symbol's taps are read in slots 6 to 3, word 7 first, multiplied
  // one slot later and accumulated two slots later, and the sum is
  // registered at the end of slot 6.
  logic [3:0]            previous_slot;
  logic                  slot_repeated;
  logic                  select_cycle;
  logic [WORD_INDEX-1:0] select_word;
  logic                  window_start;
  logic                  operand_valid;
  logic                  operand_first;
  logic                  product_valid;
  logic                  sum_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_slot <= 4'd0;
    end else begin
      previous_slot <= slot;
    end
  end

  // A slot held during realignment must not repeat a coefficient write.
  assign slot_repeated = slot == previous_slot;

  always_comb begin
    select_cycle = 1'b1;
    select_word  = '0;
    case (slot)
      4'd6:    select_word = 3'd7;
      4'd7:    select_word = 3'd6;
      4'd8:    select_word = 3'd5;
      4'd9:    select_word = 3'd4;
      4'd0:    select_word = 3'd3;
      4'd1:    select_word = 3'd2;
      4'd2:    select_word = 3'd1;
      4'd3:    select_word = 3'd0;
      default: select_cycle = 1'b0;
    endcase
  end

  assign window_start = slot == 4'd5 && !slot_repeated;
  assign sum_cycle    = slot == 4'd6;

  // A product is accumulated once, from the first cycle of the slot that
  // read its word. Counting by the slot instead would add the same word
  // again in every held cycle of a slot realigned after a strobe. The lane
  // sums restart as word 7's operand is registered, one cycle after the sum
  // of the symbol before was taken, so the adders read registers alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= select_cycle && !slot_repeated;
      operand_first <= slot == 4'd6 && !slot_repeated;
      product_valid <= operand_valid;
    end
  end

  // ==========================================================================
  // Sample history
  // ==========================================================================

  logic signed [SAMPLE_WIDTH-1:0] history [FF_HISTORY];
  logic signed [SAMPLE_WIDTH-1:0] update_tail [FF_LANES];
  logic                           history_clk;
  logic                           tail_enable;
  logic                           tail_clk;
  logic                           flush;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (pair_strobe),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  // Entry 0 holds the newest sample x(2n+1) from the strobe of pair n on.
  always_ff @(posedge history_clk) begin
    history[0] <= pair_x1;
    history[1] <= pair_x0;
    for (int i = 2; i < FF_HISTORY; i++) begin
      history[i] <= pair_first ? '0 : history[i - 2];
    end
  end

  // Word 0 is updated after the strobe, which may have cleared the history
  // for a new alignment, so its update samples are kept from slot 2.
  assign tail_enable = slot == 4'd2 && !slot_repeated;

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int lane = 0; lane < FF_LANES; lane++) begin
      update_tail[lane] <= history[lane + 2 * LMS_DELAY];
    end
  end

  // Pair 0 of an alignment also discards the partial sum of its symbol,
  // whose older taps were read before the history was cleared.
  assign flush = pair_strobe && pair_first;

  // ==========================================================================
  // LMS control
  // ==========================================================================

  logic [2:0] pairs_seen;
  logic       pair_received;
  logic       sign_latest;
  logic       sign_older;
  logic       strobe_enable;
  logic [3:0] strobe_shift;
  logic       update_sign;
  logic [3:0] update_shift;
  logic       update_active;
  logic       load_window;
  logic       save_pending;
  logic       save_active;
  logic       window_clk;

  assign pair_received = pairs_seen != 3'd0;

  // The window that starts after slot 5 of symbol n applies the update of
  // symbol n with g(n-2), so it needs pairs n-3 to n of this alignment. The
  // enable and the step are taken with the strobe of symbol n, so that a
  // register write never splits a symbol and a lock lost after the strobe
  // still lets its update through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_seen   <= 3'd0;
      sign_latest  <= 1'b0;
      sign_older   <= 1'b0;
      save_pending <= 1'b0;
    end else begin
      if (pair_strobe) begin
        if (pair_first) begin
          pairs_seen <= 3'd1;
        end else if (pairs_seen != 3'd4) begin
          pairs_seen <= pairs_seen + 3'd1;
        end
      end else if (slot == 4'd2 && !slot_repeated) begin
        pairs_seen <= 3'd0;
      end

      if (decision_valid) begin
        sign_latest <= error_sign;
        sign_older  <= sign_latest;
      end

      if (window_start) begin
        save_pending <= 1'b0;
      end else if (pair_strobe && save) begin
        save_pending <= 1'b1;
      end
    end
  end

  // taken with the strobe, on the history's gated clock
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_enable <= 1'b0;
      strobe_shift  <= 4'd0;
    end else begin
      strobe_enable <= lms_enable;
      strobe_shift  <= mu_ff;
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_start),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_sign   <= 1'b0;
      update_shift  <= 4'd0;
      update_active <= 1'b0;
      load_window   <= 1'b0;
      save_active   <= 1'b0;
    end else begin
      update_sign   <= sign_older;
      update_shift  <= strobe_shift;
      update_active <= strobe_enable && pairs_seen == 3'd4;
      load_window   <= image_read_request;
      save_active   <= save_pending;
    end
  end

  // ==========================================================================
  // Image read requests
  // ==========================================================================

  logic [WORD_INDEX-1:0] load_word;

  // Words 7 down to 0 are requested in slots 3 to 0, three cycles before
  // the slot that reads each of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_read_request <= 1'b0;
      load_word          <= '0;
    end else if (pair_strobe && load) begin
      image_read_request <= 1'b1;
      load_word          <= WORD_INDEX'(FF_SLOTS - 1);
    end else if (image_read_request) begin
      if (load_word == '0) begin
        image_read_request <= 1'b0;
      end else begin
        load_word <= load_word - 1'b1;
      end
    end
  end

  assign image_read_address = 6'(IMAGE_FF_BASE) + 6'(load_word);

  // Each image word is written as it returns, three cycles after its
  // request, and not in the slot that reads it. A slot held in between would
  // otherwise pair a word with another word's slot.
  logic [1:0]            request_delay;
  logic                  load_active;
  logic [WORD_INDEX-1:0] word_delay [3];
  logic [WORD_INDEX-1:0] load_return_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
      load_active   <= 1'b0;
    end else begin
      request_delay <= {request_delay[0], image_read_request};
      load_active   <= request_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    word_delay[0] <= load_word;
    word_delay[1] <= word_delay[0];
    word_delay[2] <= word_delay[1];
  end

  assign load_return_word = word_delay[2];

  // ==========================================================================
  // Coefficient read and update
  // ==========================================================================

  logic [WORD_WIDTH-1:0]          coefficient [FF_SLOTS];
  logic [WORD_WIDTH-1:0]          stored_word;
  logic [WORD_WIDTH-1:0]          next_word;
  logic signed [SAMPLE_WIDTH-1:0] mac_sample [FF_LANES];

  assign stored_word = coefficient[select_word];

  for (genvar lane = 0; lane < FF_LANES; lane++) begin : g_lane_update
    logic signed [SAMPLE_WIDTH-1:0] mac_choice [FF_SLOTS];
    logic signed [SAMPLE_WIDTH-1:0] update_choice [FF_SLOTS];
    logic signed [SAMPLE_WIDTH-1:0] update_sample;
    logic signed [SAMPLE_WIDTH-1:0] step;
    logic signed [COEF_WIDTH-1:0]   current;
    logic signed [COEF_WIDTH:0]     adjusted;
    logic signed [COEF_WIDTH-1:0]   saturated;

    // Word 0 is read after the strobe has shifted the history by one pair.
    assign mac_choice[0]    = history[lane];
    assign update_choice[0] = update_tail[lane];

    for (genvar word = 1; word < FF_SLOTS; word++) begin : g_word
      assign mac_choice[word]    = history[FF_LANES * word + lane - 2];
      assign update_choice[word] = history[FF_LANES * word + lane + 4];
    end

    assign mac_sample[lane] = mac_choice[select_word];
    assign update_sample    = update_choice[select_word];

    // c - g * (x >> mu), with error_sign 1 for g = -1
    assign step     = update_sample >>> update_shift;
    assign current  = stored_word[COEF_WIDTH * lane +: COEF_WIDTH];
    assign adjusted = update_sign ? current + (COEF_WIDTH + 1)'(step) : current - (COEF_WIDTH + 1)'(step);

    always_comb begin
      if (adjusted > 17'sd32767) begin
        saturated = 16'sh7fff;
      end else if (adjusted < -17'sd32768) begin
        saturated = 16'sh8000;
      end else begin
        saturated = adjusted[COEF_WIDTH-1:0];
      end
    end

    // A symbol whose strobe brings a load makes no update, so a word that
    // has come back from its image before the slot that reads it is taken
    // as stored, also for the operand (from release 2.1).
    always_comb begin
      if (load_active) begin
        next_word[COEF_WIDTH * lane +: COEF_WIDTH] = image_word[COEF_WIDTH * lane +: COEF_WIDTH];
      end else if (update_active && !load_window) begin
        next_word[COEF_WIDTH * lane +: COEF_WIDTH] = saturated;
      end else begin
        next_word[COEF_WIDTH * lane +: COEF_WIDTH] = current;
      end
    end
  end

  // ==========================================================================
  // Coefficient words
  // ==========================================================================

  for (genvar word = 0; word < FF_SLOTS; word++) begin : g_word
    logic                  word_enable;
    logic                  word_clk;
    logic [WORD_WIDTH-1:0] word_value;

    // An update is not written in the window of a load, which replaces it.
    assign word_enable = (select_cycle && select_word == WORD_INDEX'(word) &&
                          update_active && !load_window && !slot_repeated) ||
                         (load_active && load_return_word == WORD_INDEX'(word));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_value <= (word == FF_MAIN_TAP / FF_LANES) ? MAIN_TAP_WORD : '0;
      end else begin
        word_value <= next_word;
      end
    end

    assign coefficient[word] = word_value;
  end

  // ==========================================================================
  // Save port
  // ==========================================================================

  logic                  save_enable;
  logic                  save_clk;
  logic [WORD_INDEX-1:0] save_index;

  // A save reads each word in the window after its symbol, before the
  // update overwrites it.
  assign save_enable = save_active && select_cycle && !slot_repeated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_request <= 1'b0;
      save_index   <= '0;
    end else begin
      save_request <= save_enable;
      if (save_enable) begin
        save_index <= select_word;
      end
    end
  end

  assign save_address = 6'(IMAGE_FF_BASE) + 6'(save_index);

  clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_enable),
    .test_enable (test_enable),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    save_word <= stored_word;
  end

  // ==========================================================================
  // Multiply and accumulate lanes
  // ==========================================================================

  logic [WORD_WIDTH-1:0]          coefficient_operand;
  logic signed [SAMPLE_WIDTH-1:0] sample_operand [FF_LANES];
  logic signed [PRODUCT_BITS-1:0] product [FF_LANES];
  logic signed [LANE_BITS-1:0]    lane_sum [FF_LANES];

  always_ff @(posedge clk) begin
    coefficient_operand <= next_word;
    for (int lane = 0; lane < FF_LANES; lane++) begin
      if (flush) begin
        sample_operand[lane] <= '0;
        product[lane]        <= '0;
      end else begin
        sample_operand[lane] <= mac_sample[lane];
        product[lane]        <= $signed(coefficient_operand[COEF_WIDTH * lane +: COEF_WIDTH]) * sample_operand[lane];
      end

      if (flush || operand_first) begin
        lane_sum[lane] <= '0;
      end else if (product_valid) begin
        lane_sum[lane] <= lane_sum[lane] + LANE_BITS'(product[lane]);
      end
    end
  end

  // ==========================================================================
  // Feedforward sum
  // ==========================================================================

  logic signed [TOTAL_BITS-1:0] total;
  logic                         sum_clk;

  assign total = TOTAL_BITS'(lane_sum[0]) + TOTAL_BITS'(lane_sum[1]) +
                 TOTAL_BITS'(lane_sum[2]) + TOTAL_BITS'(lane_sum[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_sum_valid <= 1'b0;
    end else begin
      ff_sum_valid <= sum_cycle && !slot_repeated && pair_received;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_cycle),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_sum <= '0;
    end else begin
      ff_sum <= FF_SUM_WIDTH'(total >>> FF_SHIFT);
    end
  end

endmodule
