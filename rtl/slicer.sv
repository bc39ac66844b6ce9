// ============================================================================
// slicer.sv : equalizer output sum and eight-level decision
// ============================================================================

module slicer
  import iloilo_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,
  input  logic                                    first_pair,
  input  logic                                    first_symbol,
  input  logic [WINDOWS*WINDOW_SUM_WIDTH-1:0]     window_sums,
  input  logic signed [FF_SUM_WIDTH-1:0]          ff_sum,
  input  logic                                    ff_sum_valid,
  input  logic                                    delay_one_capture,
  input  logic signed [COEF_WIDTH-1:0]            delay_one_coefficient,
  input  logic                                    delay_one_enable,
  output logic                                    decision_valid,
  output logic [DECISION_WIDTH-1:0]               decision_code,
  output logic [7:0]                              soft_value,
  output logic                                    error_sign
);

  localparam int PARTIAL_WIDTH = WINDOW_SUM_WIDTH + 2;

  // ==========================================================================
  // Final sum P(n)
  // ==========================================================================

  logic signed [PARTIAL_WIDTH-1:0] partial_next;
  logic signed [PARTIAL_WIDTH-1:0] partial_sum;

  always_comb begin
    partial_next = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      partial_next = partial_next
                   + PARTIAL_WIDTH'($signed(window_sums[w*WINDOW_SUM_WIDTH +: WINDOW_SUM_WIDTH]));
    end
  end

  // P(n) is taken with the delay-1 coefficient, in the lane pass after
  // strobe n and before that pass reaches the window sums, so that a hold of
  // slot 2 or 3 after the strobe cannot change it before y(n) (from release 2.1).
  always_ff @(posedge clk) begin
    if (delay_one_capture) begin
      partial_sum <= partial_next;
    end
  end

  // ==========================================================================
  // Delay-1 product
  // ==========================================================================

  logic signed [COEF_WIDTH-1:0]    delay_one;
  logic                            delay_one_active;
  logic signed [PRODUCT_WIDTH-1:0] times_three;
  logic signed [PRODUCT_WIDTH-1:0] times_five;
  logic signed [PRODUCT_WIDTH-1:0] times_seven;
  logic signed [PRODUCT_WIDTH-1:0] delay_one_product;
  logic                            capture_clk;
  logic                            multiple_enable;
  logic                            multiple_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (delay_one_capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_one_active <= 1'b0;
    end else begin
      delay_one_active <= delay_one_enable;
    end
  end

  always_ff @(posedge capture_clk) begin
    delay_one <= delay_one_coefficient;
  end

  // The multiples follow delay_one one cycle after its capture and would
  // reload the same values in every other cycle. multiple_enable has no
  // reset, so a reset in that cycle cannot leave them stale.
  always_ff @(posedge clk) begin
    multiple_enable <= delay_one_capture;
  end

  clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (multiple_enable),
    .test_enable (test_enable),
    .gated_clk   (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    times_three <= PRODUCT_WIDTH'(delay_one) + (PRODUCT_WIDTH'(delay_one) <<< 1);
    times_five  <= PRODUCT_WIDTH'(delay_one) + (PRODUCT_WIDTH'(delay_one) <<< 2);
    times_seven <= (PRODUCT_WIDTH'(delay_one) <<< 3) - PRODUCT_WIDTH'(delay_one);
  end

  // select by the decision registered one cycle before
  logic [1:0]                      magnitude_index;
  logic signed [PRODUCT_WIDTH-1:0] magnitude;

  assign magnitude_index = decision_code[2] ? decision_code[1:0] : ~decision_code[1:0];

  always_comb begin
    case (magnitude_index)
      2'd0:    magnitude = PRODUCT_WIDTH'(delay_one);
      2'd1:    magnitude = times_three;
      2'd2:    magnitude = times_five;
      default: magnitude = times_seven;
    endcase
  end

  logic product_enable;
  logic product_clk;

  assign product_enable = first_pair || decision_valid;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_one_product <= '0;
    end else if (first_pair || !delay_one_active) begin
      delay_one_product <= '0;
    end else if (decision_code[2]) begin
      delay_one_product <= magnitude;
    end else begin
      delay_one_product <= -magnitude;
    end
  end

  // ==========================================================================
  // Equalizer output y(n)
  // ==========================================================================

  logic signed [Y_WIDTH-1:0] y;
  logic                      y_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y       <= '0;
      y_valid <= 1'b0;
    end else begin
      y       <= Y_WIDTH'(ff_sum) + (first_symbol ? '0 : Y_WIDTH'(partial_sum)) + Y_WIDTH'(delay_one_product);
      y_valid <= ff_sum_valid;
    end
  end

  // ==========================================================================
  // Decision, error sign and soft value
  // ==========================================================================

  logic signed [Y_WIDTH-1:0]             coarse;
  logic [DECISION_WIDTH-1:0]             code_next;
  logic signed [Y_WIDTH:0]               error;
  logic signed [Y_WIDTH-SOFT_SHIFT-1:0]  soft_wide;
  logic [7:0]                            soft_next;

  assign coarse = (y >>> (LEVEL_SHIFT + 1)) + Y_WIDTH'(4);

  always_comb begin
    if (coarse < 0) begin
      code_next = '0;
    end else if (coarse > 7) begin
      code_next = '1;
    end else begin
      code_next = coarse[DECISION_WIDTH-1:0];
    end
  end

  assign error     = (Y_WIDTH+1)'(y) - ((Y_WIDTH+1)'(code_next) <<< (LEVEL_SHIFT + 1)) + (Y_WIDTH+1)'(7 << LEVEL_SHIFT);
  assign soft_wide = (Y_WIDTH-SOFT_SHIFT)'(y >>> SOFT_SHIFT);

  always_comb begin
    if (soft_wide > 127) begin
      soft_next = 8'h7f;
    end else if (soft_wide < -128) begin
      soft_next = 8'h80;
    end else begin
      soft_next = soft_wide[7:0];
    end
  end

  logic decision_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= y_valid;
    end
  end

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_code <= '0;
      soft_value    <= '0;
      error_sign    <= 1'b0;
    end else begin
      decision_code <= code_next;
      soft_value    <= soft_next;
      error_sign    <= error[Y_WIDTH];
    end
  end

endmodule
