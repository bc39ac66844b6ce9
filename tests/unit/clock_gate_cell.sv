// ============================================================================
// clock_gate_cell.sv : functional model of the kit clock gate cell
// ============================================================================

`timescale 1ns/1ps

// The kit's own model drives its latch from the delayed nets of its timing
// checks, which stay unknown in simulation without timing, so unit benches
// read this model in its place.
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
