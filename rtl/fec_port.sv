// ============================================================================
// fec_port.sv : placeholder with the unit's ports
// ============================================================================

module fec_port (
  input  logic        fec_div_clk,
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

  assign fec_decision = '0;
  assign fec_soft = '0;
  assign fec_seg_sync = '0;
  assign fec_field_sync = '0;
  assign fec_valid = '0;

endmodule
