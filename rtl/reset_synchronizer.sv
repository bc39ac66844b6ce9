// ============================================================================
// reset_synchronizer.sv : asynchronous assert, synchronous release
// ============================================================================

// In test mode the raw reset drives the output directly, so scan can
// control every reset pin from rst_n.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  sg13g2_mux2_2 u_bypass (
    .A0 (second_stage),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
