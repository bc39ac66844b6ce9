// ============================================================================
// fec_port.sv : FEC output registers on the fall of fec_div
// ============================================================================

module fec_port (
  input  logic        fec_capture_clk,
  input  logic        fec_rst_n,
  input  logic        datapath_rst_n,
  input  logic [2:0]  decision_code,
  input  logic [7:0]  soft_value,
  input  logic        symbol_valid,
  input  logic        seg_sync,
  input  logic        field_sync,
  output logic [2:0]  fec_decision,
  output logic [7:0]  fec_soft,
  output logic        fec_seg_sync,
  output logic        fec_field_sync,
  output logic        fec_valid
);

  always_ff @(posedge fec_capture_clk or negedge fec_rst_n) begin
    if (!fec_rst_n) begin
      fec_decision   <= 3'd0;
      fec_soft       <= 8'd0;
      fec_seg_sync   <= 1'b0;
      fec_field_sync <= 1'b0;
      fec_valid      <= 1'b0;
    end else begin
      fec_decision   <= decision_code;
      fec_soft       <= soft_value;
      fec_seg_sync   <= seg_sync;
      fec_field_sync <= field_sync;
      fec_valid      <= symbol_valid & datapath_rst_n;
    end
  end

endmodule
