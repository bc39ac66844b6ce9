// ============================================================================
// path_tracker_divider.sv : late path share of the total magnitude
// ============================================================================

module path_tracker_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [15:0] early_magnitude,
  input  logic [15:0] late_magnitude,
  output logic        done,
  output logic [7:0]  share
);

  localparam int QUOTIENT_BITS = 9;

  logic [16:0] divisor;
  logic [17:0] remainder;
  logic [17:0] difference;
  logic [8:0]  quotient;
  logic [3:0]  steps_left;
  logic        quotient_bit;
  logic        divide_enable;
  logic        divide_clk;

  // One quotient bit a cycle, from 256 down to 1. The remainder is below
  // twice the divisor, so the difference fits in 18 bits with its sign.
  assign difference   = remainder - {1'b0, divisor};
  assign quotient_bit = ~difference[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= !start && steps_left == 4'd1;
    end
  end

  assign divide_enable = start || steps_left != 4'd0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor    <= '0;
      remainder  <= '0;
      quotient   <= '0;
      steps_left <= '0;
    end else if (start) begin
      divisor    <= {1'b0, early_magnitude} + {1'b0, late_magnitude};
      remainder  <= {2'b00, late_magnitude};
      steps_left <= 4'(QUOTIENT_BITS);
    end else begin
      remainder  <= quotient_bit ? {difference[16:0], 1'b0} : {remainder[16:0], 1'b0};
      quotient   <= {quotient[7:0], quotient_bit};
      steps_left <= steps_left - 4'd1;
    end
  end

  // 256 only arises with no early path, and two empty paths give 0
  always_comb begin
    if (divisor == 17'd0) begin
      share = 8'd0;
    end else if (quotient[8]) begin
      share = 8'd255;
    end else begin
      share = quotient[7:0];
    end
  end

endmodule
