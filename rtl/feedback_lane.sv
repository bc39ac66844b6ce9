// ============================================================================
// feedback_lane.sv : one coefficient column, product and LMS update
// ============================================================================

module feedback_lane
  import iloilo_pkg::*;
#(
  localparam int STEP_WIDTH = DECISION_WIDTH + 8
) (
  input  logic                            clk,
  input  logic                            active,
  input  logic signed [COEF_WIDTH-1:0]    coefficient,
  input  logic [DECISION_WIDTH:0]         product_entry,
  input  logic [DECISION_WIDTH:0]         update_entry,
  input  logic [4*STEP_WIDTH-1:0]         steps,
  input  logic                            error_negative,
  input  logic                            update,
  output logic signed [PRODUCT_WIDTH-1:0] magnitude,
  output logic                            negative,
  output logic signed [COEF_WIDTH-1:0]    updated
);

  // level 2q - 7 as a sign and an odd magnitude 1, 3, 5 or 7
  function automatic logic [1:0] odd_index(input logic [DECISION_WIDTH-1:0] code);
    odd_index = code[2] ? code[1:0] : ~code[1:0];
  endfunction

  // |a| b as one shift and one add, the sign is added in the window sum
  logic [1:0]                      product_index;
  logic signed [PRODUCT_WIDTH-1:0] base;
  logic signed [PRODUCT_WIDTH-1:0] shifted;
  logic signed [PRODUCT_WIDTH-1:0] product_sum;

  assign product_index = odd_index(product_entry[DECISION_WIDTH-1:0]);
  assign base          = PRODUCT_WIDTH'(coefficient);

  always_comb begin
    case (product_index)
      2'd0:    shifted = '0;
      2'd1:    shifted = base <<< 1;
      2'd2:    shifted = base <<< 2;
      default: shifted = base <<< 3;
    endcase
  end

  assign product_sum = (product_index == 2'd3) ? shifted - base : shifted + base;

  always_ff @(posedge clk) begin
    if (active && product_entry[DECISION_WIDTH]) begin
      magnitude <= product_sum;
      negative  <= !product_entry[DECISION_WIDTH-1];
    end else begin
      magnitude <= '0;
      negative  <= 1'b0;
    end
  end

  // sign-error update b - g a 2^mu, saturated
  logic [STEP_WIDTH-1:0]       step;
  logic                        lower;
  logic signed [COEF_WIDTH:0]  widened;
  logic signed [COEF_WIDTH:0]  moved;

  assign step    = steps[odd_index(update_entry[DECISION_WIDTH-1:0])*STEP_WIDTH +: STEP_WIDTH];
  assign lower   = update_entry[DECISION_WIDTH-1] ^ error_negative;
  assign widened = (COEF_WIDTH+1)'(coefficient);
  assign moved   = lower ? widened - (COEF_WIDTH+1)'(step) : widened + (COEF_WIDTH+1)'(step);

  always_comb begin
    updated = coefficient;
    if (update && update_entry[DECISION_WIDTH]) begin
      if (moved[COEF_WIDTH] == moved[COEF_WIDTH-1]) begin
        updated = moved[COEF_WIDTH-1:0];
      end else begin
        updated = {moved[COEF_WIDTH], {(COEF_WIDTH-1){!moved[COEF_WIDTH]}}};
      end
    end
  end

endmodule
