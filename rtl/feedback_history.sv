// ============================================================================
// feedback_history.sv : decision history of one window bank
// ============================================================================

module feedback_history
  import iloilo_pkg::*;
#(
  parameter  bit                     NEAREST      = 1'b0,
  parameter  logic [DELAY_WIDTH-1:0] RESET_START  = DELAY_WIDTH'(1),
  localparam int                     HISTORY      = WINDOW_TAPS + LMS_DELAY + 1,
  localparam int                     ENTRY_WIDTH  = DECISION_WIDTH + 1,
  localparam int                     HISTORY_BITS = HISTORY * ENTRY_WIDTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          step,
  input  logic                          restart,
  input  logic [DELAY_WIDTH-1:0]        restart_start,
  input  logic [DELAY_WIDTH-1:0]        head_symbol,
  input  logic [DELAY_WIDTH-1:0]        depth,
  input  logic [DECISION_WIDTH-1:0]     newest,
  input  logic [DECISION_WIDTH-1:0]     second,
  input  logic [DECISION_WIDTH-1:0]     third,
  input  logic                          load,
  input  logic [2*DECISION_WIDTH-1:0]   read_pair,
  output logic [HISTORY_BITS-1:0]       entries,
  output logic [DELAY_WIDTH-1:0]        start,
  output logic [DELAY_WIDTH-2:0]        next_word
);

  logic [HISTORY-1:0]          valid;
  logic [DECISION_WIDTH-1:0]   code [HISTORY];
  logic [2*DECISION_WIDTH-1:0] held_pair;
  logic [DECISION_WIDTH-1:0]   odd_code;
  logic                        odd_loaded;

  for (genvar i = 0; i < HISTORY; i++) begin : g_entries
    assign entries[i*ENTRY_WIDTH +: ENTRY_WIDTH] = {valid[i], code[i]};
  end

  // head decision a(head_symbol - h)
  logic [DELAY_WIDTH-1:0]      start_now;
  logic                        delay_one;
  logic [DELAY_WIDTH-1:0]      head_delay;
  logic [DELAY_WIDTH-1:0]      head_index;
  logic [2*DECISION_WIDTH-1:0] pair_now;
  logic [DECISION_WIDTH-1:0]   stored_code;
  logic [DECISION_WIDTH-1:0]   head_source;
  logic                        head_valid;
  logic [DECISION_WIDTH-1:0]   head_code;

  // With start 1 the newest decision enters entry 1 and entry 0 stays
  // empty, because the slicer adds the delay-1 tap itself.
  assign start_now  = restart ? restart_start : start;
  assign delay_one  = NEAREST && (start_now < DELAY_WIDTH'(2));
  assign head_delay = delay_one ? DELAY_WIDTH'(2) : start_now;
  assign head_index = head_symbol - head_delay;

  // The pair read in this cycle is used at once, so a read whose data lands
  // on the step edge still counts for that step.
  assign pair_now = load ? read_pair : held_pair;

  // The odd decision of a pair moves to odd_code when the even one is used,
  // which frees the holding register for two symbols before the next read.
  always_comb begin
    if (!head_index[0]) begin
      stored_code = pair_now[DECISION_WIDTH-1:0];
    end else if (odd_loaded) begin
      stored_code = odd_code;
    end else begin
      stored_code = pair_now[2*DECISION_WIDTH-1:DECISION_WIDTH];
    end
  end

  // starts 2 to 4 from the newest decisions, which are not yet written
  always_comb begin
    head_source = stored_code;
    if (NEAREST) begin
      case (head_delay)
        DELAY_WIDTH'(2): head_source = newest;
        DELAY_WIDTH'(3): head_source = second;
        DELAY_WIDTH'(4): head_source = third;
        default:         head_source = stored_code;
      endcase
    end
  end

  assign head_valid = !restart && (head_delay <= depth);
  assign head_code  = head_valid ? head_source : '0;

  // next word to read
  logic [DELAY_WIDTH-2:0] word_after;

  assign word_after = restart ? head_index[DELAY_WIDTH-1:1] + head_index[0]
                              : head_index[DELAY_WIDTH-1:1] + 1'b1;

  // shift, once a symbol on a gated clock
  logic step_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_enable),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= '0;
      start      <= RESET_START;
      odd_loaded <= 1'b0;
      next_word  <= '0;
    end else begin
      start      <= start_now;
      odd_loaded <= !restart && !head_index[0];
      next_word  <= word_after;
      if (delay_one) begin
        valid[0] <= 1'b0;
        valid[1] <= head_valid;
      end else begin
        valid[0] <= head_valid;
        valid[1] <= !restart && valid[0];
      end
      for (int i = 2; i < HISTORY; i++) begin
        valid[i] <= !restart && valid[i-1];
      end
    end
  end

  always_ff @(posedge step_clock) begin
    if (delay_one) begin
      code[0] <= '0;
      code[1] <= head_code;
    end else begin
      code[0] <= head_code;
      code[1] <= code[0];
    end
    for (int i = 2; i < HISTORY; i++) begin
      code[i] <= code[i-1];
    end
    if (!head_index[0]) begin
      odd_code <= pair_now[2*DECISION_WIDTH-1:DECISION_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_pair <= read_pair;
    end
  end

endmodule
