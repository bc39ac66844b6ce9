// ============================================================================
// training_pn.sv : PN511 chip generator
// ============================================================================

module training_pn (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic restart,
  input  logic advance,
  output logic chip
);

  localparam logic [8:0] SEED = 9'b010000000;

  logic [8:0] state;
  logic       feedback;
  logic       state_clk;

  assign feedback = state[8] ^ state[6] ^ state[5] ^ state[3] ^ state[2] ^ state[0];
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
