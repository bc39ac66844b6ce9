// ============================================================================
// status_port.sv : registered lock and interrupt status outputs
// ============================================================================

module status_port (
  input  logic clk,
  input  logic core_rst_n,
  input  logic locked,
  input  logic irq,
  output logic sts_lock,
  output logic sts_irq
);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_lock <= 1'b0;
      sts_irq  <= 1'b0;
    end else begin
      sts_lock <= locked;
      sts_irq  <= irq;
    end
  end

endmodule
