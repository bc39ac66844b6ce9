// ============================================================================
// training_pn.sv : PN511 chip generator (ATSC A/53 Part 2, section 5.3.2.1)
// ============================================================================

module training_pn (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic restart,
  input  logic advance,
  output logic chip
);

  // Generator X^9 + X^7 + X^6 + X^4 + X^3 + X + 1: chip r[8], new bit in
  // r[0], so the first chips are 0000 0001 0111 1111 ...
  localparam logic [8:0] SEED = 9'b000000010;

  logic [8:0] state;
  logic       feedback;
  logic       state_clk;

  assign feedback = state[8] ^ state[7] ^ state[5] ^ state[4] ^ state[2] ^ state[1];
  assign chip     = state[8];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (restart || advance),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (restart) begin
      state <= SEED;
    end else begin
      state <= {state[7:0], feedback};
    end
  end

endmodule
