// ============================================================================
// training.sv : placeholder with the unit's ports
// ============================================================================

module training (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        pair_strobe,
  input  logic [9:0]  pair_x0,
  input  logic [9:0]  pair_x1,
  input  logic        pair_seg_start,
  input  logic        pair_field_start,
  input  logic        pair_last_segment,
  input  logic        locked,
  input  logic [9:0]  search_threshold,
  input  logic [9:0]  capture_lead,
  input  logic [9:0]  min_separation,
  output logic        field_strobe,
  output logic        report_strobe,
  output logic [51:0] report,
  output logic        report_unfinished,
  output logic        busy,
  input  logic        mem_request,
  input  logic [8:0]  mem_address,
  output logic        mem_done,
  output logic [63:0] mem_read_data
);

  assign scan_out = '0;
  assign field_strobe = '0;
  assign report_strobe = '0;
  assign report = '0;
  assign report_unfinished = '0;
  assign busy = '0;
  assign mem_done = '0;
  assign mem_read_data = '0;

endmodule
