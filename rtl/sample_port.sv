// ============================================================================
// sample_port.sv : placeholder with the unit's ports
// ============================================================================

module sample_port (
  input  logic        smp_clk,
  input  logic        sample_rst_n,
  input  logic [9:0]  smp_data,
  input  logic        smp_sync,
  input  logic        smp_valid,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        datapath_rst_n,
  input  logic        field_strobe,
  input  logic [8:0]  field_length,
  output logic [3:0]  slot,
  output logic        pair_strobe,
  output logic [9:0]  pair_x0,
  output logic [9:0]  pair_x1,
  output logic        pair_first,
  output logic        pair_seg_start,
  output logic        pair_field_start,
  output logic        pair_last_segment,
  output logic [8:0]  segment_index,
  output logic        locked,
  output logic        aligned,
  output logic        lock_lost,
  output logic        field_loaded,
  output logic        symbol_seg_sync,
  output logic        symbol_field_sync,
  output logic        symbol_valid
);

  assign slot = '0;
  assign pair_strobe = '0;
  assign pair_x0 = '0;
  assign pair_x1 = '0;
  assign pair_first = '0;
  assign pair_seg_start = '0;
  assign pair_field_start = '0;
  assign pair_last_segment = '0;
  assign segment_index = '0;
  assign locked = '0;
  assign aligned = '0;
  assign lock_lost = '0;
  assign field_loaded = '0;
  assign symbol_seg_sync = '0;
  assign symbol_field_sync = '0;
  assign symbol_valid = '0;

endmodule
