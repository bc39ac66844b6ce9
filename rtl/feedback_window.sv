// ============================================================================
// feedback_window.sv : one feedback window with shadow history and lanes
// ============================================================================

module feedback_window
  import iloilo_pkg::*;
#(
  parameter  bit                     NEAREST           = 1'b0,
  parameter  logic [DELAY_WIDTH-1:0] RESET_START       = DELAY_WIDTH'(1),
  localparam int                     HISTORY           = WINDOW_TAPS + LMS_DELAY + 1,
  localparam int                     ENTRY_WIDTH       = DECISION_WIDTH + 1,
  localparam int                     STEP_WIDTH        = DECISION_WIDTH + 8,
  localparam int                     FRACTION_WIDTH    = 6,
  localparam int                     ACCUMULATOR_WIDTH = COEF_WIDTH + FRACTION_WIDTH,
  localparam int                     ACCUMULATOR_WORD  = WINDOW_LANES * ACCUMULATOR_WIDTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic                               step,
  input  logic                               clear,
  input  logic                               shadow_begin,
  input  logic                               switch_bank,
  input  logic [DELAY_WIDTH-1:0]             new_start,
  input  logic [DELAY_WIDTH-1:0]             head_symbol,
  input  logic [DELAY_WIDTH-1:0]             depth,
  input  logic                               update_enable,
  input  logic [4*STEP_WIDTH-1:0]            lms_steps,
  input  logic [DECISION_WIDTH-1:0]          decision,
  input  logic                               error_negative,
  input  logic [WORD_WIDTH-1:0]              image_word,
  input  logic                               image_arriving,
  input  logic [2:0]                         image_index_next,
  input  logic [2*DECISION_WIDTH-1:0]        read_pair,
  input  logic                               main_load,
  input  logic                               fill_load,
  output logic [DELAY_WIDTH-2:0]             main_word,
  output logic [DELAY_WIDTH-2:0]             fill_word,
  output logic                               filling,
  output logic [DELAY_WIDTH-1:0]             start,
  output logic signed [WINDOW_SUM_WIDTH-1:0] window_sum,
  output logic [WORD_WIDTH-1:0]              coefficient_word
);

  // ==========================================================================
  // Bank roles
  // ==========================================================================

  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      filling <= 1'b0;
    end else if (step) begin
      if (switch_bank) begin
        active  <= !active;
        filling <= 1'b0;
      end else if (shadow_begin) begin
        filling <= 1'b1;
      end
    end
  end

  // newest decisions for starts of 4 or less
  logic [DECISION_WIDTH-1:0] second;
  logic [DECISION_WIDTH-1:0] third;

  if (NEAREST) begin : g_bypass
    always_ff @(posedge clk) begin
      if (step) begin
        second <= decision;
        third  <= second;
      end
    end
  end else begin : g_no_bypass
    assign second = '0;
    assign third  = '0;
  end

  // ==========================================================================
  // History banks
  // ==========================================================================

  logic [HISTORY*ENTRY_WIDTH-1:0] bank_entries [2];
  logic [DELAY_WIDTH-1:0]         bank_start   [2];
  logic [DELAY_WIDTH-2:0]         bank_word    [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic is_active;
    logic begins;
    logic restart;
    logic running;

    assign is_active = (active == 1'(b));
    assign begins    = shadow_begin && !is_active;
    assign restart   = clear || begins;
    assign running   = is_active || filling || begins;

    feedback_history #(
      .NEAREST     (NEAREST),
      .RESET_START (RESET_START)
    ) u_history (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .step          (step && (running || clear)),
      .restart       (restart),
      .restart_start (begins ? new_start : bank_start[b]),
      .head_symbol   (head_symbol),
      .depth         (depth),
      .newest        (decision),
      .second        (second),
      .third         (third),
      .load          (is_active ? main_load : fill_load),
      .read_pair     (read_pair),
      .entries       (bank_entries[b]),
      .start         (bank_start[b]),
      .next_word     (bank_word[b])
    );
  end

  logic [HISTORY*ENTRY_WIDTH-1:0] entries;

  assign entries   = active ? bank_entries[1] : bank_entries[0];
  assign start     = active ? bank_start[1] : bank_start[0];
  assign main_word = active ? bank_word[1] : bank_word[0];
  assign fill_word = active ? bank_word[0] : bank_word[1];

  // ==========================================================================
  // Pass flags
  // ==========================================================================

  logic       pass_update;
  logic       pass_image;
  logic [2:0] image_index;
  logic       pass_error_negative;

  // The pass that switches the bank makes no update, and its words are
  // written as the image words reach the station.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_update         <= 1'b0;
      pass_error_negative <= 1'b0;
    end else if (step) begin
      pass_update         <= update_enable && !switch_bank;
      pass_error_negative <= error_negative;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_image  <= 1'b0;
      image_index <= '0;
    end else begin
      pass_image  <= image_arriving;
      image_index <= image_index_next;
    end
  end

  // Each window counts its own lane slots from the step, so the slot index
  // does not cross the die. The count stops at the last index.
  logic [3:0] lane_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_index <= '1;
    end else if (step) begin
      lane_index <= '0;
    end else if (lane_index != '1) begin
      lane_index <= lane_index + 1'b1;
    end
  end

  // ==========================================================================
  // Coefficient words
  // ==========================================================================

  // four 22-bit accumulators a word, fraction bits under the word's gate
  logic [ACCUMULATOR_WORD-1:0] stored [WINDOW_SLOTS];
  logic [ACCUMULATOR_WORD-1:0] write_word;
  logic [ACCUMULATOR_WORD-1:0] write_bus;
  logic [WINDOW_SLOTS-1:0]     word_enable;
  logic [WINDOW_SLOTS-1:0]     word_clock;

  for (genvar k = 0; k < WINDOW_SLOTS; k++) begin : g_word
    assign word_enable[k] = ((lane_index == 4'(k)) && pass_update) ||
                            (pass_image && image_index == 3'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable[k]),
      .test_enable (test_enable),
      .gated_clk   (word_clock[k])
    );

    logic [ACCUMULATOR_WORD-1:0] word;

    always_ff @(posedge word_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_bus;
      end
    end

    assign stored[k] = word;
  end

  // Write bus held between loads
  // After the last slot of a pass the lanes read the word loaded last, in
  // place of 0, so the bus keeps the value that it carried at that load
  // until the next pass (from release 3.0). In a pass without an LMS update
  // the bus still follows the words that the lanes read.
  logic [2:0] last_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_loaded <= '0;
    end else begin
      for (int k = 0; k < WINDOW_SLOTS; k++) begin
        if (word_enable[k]) begin
          last_loaded <= 3'(k);
        end
      end
    end
  end

  // An image word is written to its own place from the station, whatever
  // word the lanes work on in that cycle.
  logic [ACCUMULATOR_WORD-1:0] image_accumulator;

  for (genvar l = 0; l < WINDOW_LANES; l++) begin : g_image
    assign image_accumulator[l*ACCUMULATOR_WIDTH +: ACCUMULATOR_WIDTH] =
      {image_word[l*COEF_WIDTH +: COEF_WIDTH], FRACTION_WIDTH'(0)};
  end

  assign write_bus = pass_image ? image_accumulator : write_word;

  // slot selection
  logic                        lane_active;
  logic [ACCUMULATOR_WORD-1:0] stored_word;
  logic [ACCUMULATOR_WORD-1:0] accumulator_word;

  assign lane_active = (lane_index < 4'(WINDOW_SLOTS));

  always_comb begin
    stored_word = '0;
    for (int k = 0; k < WINDOW_SLOTS; k++) begin
      if (lane_active ? lane_index == 4'(k) : last_loaded == 3'(k)) begin
        stored_word = stored[k];
      end
    end
  end

  // A loaded tap enters with its fraction bits cleared, and it replaces the
  // update of that pass. The lanes take an arriving image word as their
  // operand only when it is the word of their slot, since a hold of slot 0
  // can bring words of another slot while they work.
  logic image_operand;

  assign image_operand    = pass_image && lane_active && image_index == lane_index[2:0];
  assign accumulator_word = image_operand ? image_accumulator : stored_word;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic signed [PRODUCT_WIDTH-1:0] magnitude [WINDOW_LANES];
  logic [WINDOW_LANES-1:0]         negative;

  for (genvar l = 0; l < WINDOW_LANES; l++) begin : g_lane
    logic [ENTRY_WIDTH-1:0] product_entry;
    logic [ENTRY_WIDTH-1:0] update_entry;

    always_comb begin
      product_entry = '0;
      update_entry  = '0;
      for (int k = 0; k < WINDOW_SLOTS; k++) begin
        if (lane_index == 4'(k)) begin
          product_entry = entries[(WINDOW_LANES*k + l)*ENTRY_WIDTH +: ENTRY_WIDTH];
          update_entry  = entries[(WINDOW_LANES*k + l + LMS_DELAY + 1)*ENTRY_WIDTH +: ENTRY_WIDTH];
        end
      end
    end

    feedback_lane #(
      .FRACTION_WIDTH (FRACTION_WIDTH)
    ) u_lane (
      .clk            (clk),
      .active         (lane_active),
      .accumulator    (accumulator_word[l*ACCUMULATOR_WIDTH +: ACCUMULATOR_WIDTH]),
      .product_entry  (product_entry),
      .update_entry   (update_entry),
      .steps          (lms_steps),
      .error_negative (pass_error_negative),
      .update         (pass_update && !pass_image),
      .updated        (write_word[l*ACCUMULATOR_WIDTH +: ACCUMULATOR_WIDTH]),
      .coefficient    (coefficient_word[l*COEF_WIDTH +: COEF_WIDTH]),
      .magnitude      (magnitude[l]),
      .negative       (negative[l])
    );
  end

  // ==========================================================================
  // Window sum
  // ==========================================================================

  logic product_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
    end else begin
      product_first <= (lane_index == 4'd0);
    end
  end

  // Negative products arrive inverted and take their +1 here, so the lanes
  // need no negation.
  logic signed [WINDOW_SUM_WIDTH-1:0] slot_sum;
  logic [2:0]                         negative_count;

  always_comb begin
    negative_count = '0;
    slot_sum       = '0;
    for (int l = 0; l < WINDOW_LANES; l++) begin
      negative_count = negative_count + 3'(negative[l]);
      slot_sum       = slot_sum + WINDOW_SUM_WIDTH'($signed(magnitude[l] ^ {PRODUCT_WIDTH{negative[l]}}));
    end
    slot_sum = slot_sum + WINDOW_SUM_WIDTH'(negative_count);
  end

  always_ff @(posedge clk) begin
    window_sum <= (product_first ? '0 : window_sum) + slot_sum;
  end

endmodule
