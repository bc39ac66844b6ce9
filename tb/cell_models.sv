// ============================================================================
// cell_models.sv : functional models of kit cells used in RTL
// ============================================================================

`timescale 1ns/1ps

// The kit's own models drive their logic from the delayed nets of their
// timing checks, which stay unknown in a simulation without timing. The
// project's own simulations read these models in their place. The sign-off
// command builds its own models from Liberty and never reads this file.

module sg13g2_buf_4 (
  output logic X,
  input  logic A
);

  assign X = A;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
