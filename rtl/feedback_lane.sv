// ============================================================================
// feedback_lane.sv : one coefficient column, LMS update and product
// ============================================================================

module feedback_lane
  import iloilo_pkg::*;
#(
  parameter  int FRACTION_WIDTH    = 6,
  localparam int ACCUMULATOR_WIDTH = COEF_WIDTH + FRACTION_WIDTH,
  localparam int STEP_WIDTH        = DECISION_WIDTH + 8
) (
  input  logic                                clk,
  input  logic                                active,
  input  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator,
  input  logic [DECISION_WIDTH:0]             product_entry,
  input  logic [DECISION_WIDTH:0]             update_entry,
  input  logic [4*STEP_WIDTH-1:0]             steps,
  input  logic                                error_negative,
  input  logic                                update,
  output logic signed [ACCUMULATOR_WIDTH-1:0] updated,
  output logic signed [COEF_WIDTH-1:0]        coefficient,
  output logic signed [PRODUCT_WIDTH-1:0]     magnitude,
  output logic                                negative
);

  // level 2q - 7 as a sign and an odd magnitude 1, 3, 5 or 7
  function automatic logic [1:0] odd_index(input logic [DECISION_WIDTH-1:0] code);
    odd_index = code[2] ? code[1:0] : ~code[1:0];
  endfunction

  // ==========================================================================
  // Sign-error update
  // ==========================================================================

  // B - g a 2^mu on the whole accumulator, saturated
  logic [STEP_WIDTH-1:0]             step;
  logic                              lower;
  logic signed [ACCUMULATOR_WIDTH:0] widened;
  logic signed [ACCUMULATOR_WIDTH:0] moved;

  assign step    = steps[odd_index(update_entry[DECISION_WIDTH-1:0])*STEP_WIDTH +: STEP_WIDTH];
  assign lower   = update_entry[DECISION_WIDTH-1] ^ error_negative;
  assign widened = (ACCUMULATOR_WIDTH+1)'(accumulator);
  assign moved   = lower ? widened - (ACCUMULATOR_WIDTH+1)'(step) : widened + (ACCUMULATOR_WIDTH+1)'(step);

  always_comb begin
    updated = accumulator;
    if (update && update_entry[DECISION_WIDTH]) begin
      if (moved[ACCUMULATOR_WIDTH] == moved[ACCUMULATOR_WIDTH-1]) begin
        updated = moved[ACCUMULATOR_WIDTH-1:0];
      end else begin
        updated = {moved[ACCUMULATOR_WIDTH], {(ACCUMULATOR_WIDTH-1){!moved[ACCUMULATOR_WIDTH]}}};
      end
    end
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  // The product is taken from the updated coefficient in the next cycle,
  // so that the update adder and the product never share a cycle.
  logic [DECISION_WIDTH:0] entry;

  always_ff @(posedge clk) begin
    coefficient <= updated[ACCUMULATOR_WIDTH-1:FRACTION_WIDTH];
    entry       <= active ? product_entry : '0;
  end

  // |a| b as one shift and one add, the sign is added in the window sum
  logic [1:0]                      product_index;
  logic signed [PRODUCT_WIDTH-1:0] base;
  logic signed [PRODUCT_WIDTH-1:0] shifted;

  assign product_index = odd_index(entry[DECISION_WIDTH-1:0]);
  assign base          = PRODUCT_WIDTH'(coefficient);

  always_comb begin
    case (product_index)
      2'd0:    shifted = '0;
      2'd1:    shifted = base <<< 1;
      2'd2:    shifted = base <<< 2;
      default: shifted = base <<< 3;
    endcase
  end

  always_comb begin
    if (!entry[DECISION_WIDTH]) begin
      magnitude = '0;
    end else if (product_index == 2'd3) begin
      magnitude = shifted - base;
    end else begin
      magnitude = shifted + base;
    end
  end

  assign negative = entry[DECISION_WIDTH] && !entry[DECISION_WIDTH-1];

endmodule
