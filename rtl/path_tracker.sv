// ============================================================================
// path_tracker.sv : placeholder with the unit's ports
// ============================================================================

module path_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_strobe,
  input  logic        pair_seg_start,
  input  logic [8:0]  segment_index,
  input  logic        locked,
  input  logic        tracker_enable,
  input  logic [2:0]  weight_rate,
  input  logic [7:0]  threshold_low,
  input  logic [7:0]  threshold_high,
  input  logic [9:0]  lag_tolerance,
  input  logic [8:0]  swap_segment,
  input  logic        command_load_a,
  input  logic        command_load_b,
  input  logic        command_swap,
  input  logic        report_strobe,
  input  logic [51:0] report,
  input  logic        report_unfinished,
  input  logic [63:0] header_a,
  input  logic [63:0] header_b,
  input  logic [39:0] window_starts,
  output logic [7:0]  weight,
  output logic        reference_path,
  output logic        sequence_busy,
  output logic        image_stale,
  output logic        ff_load,
  output logic        ff_save,
  output logic [3:0]  fb_shadow_begin,
  output logic [3:0]  fb_window_load,
  output logic [3:0]  fb_save_window,
  output logic [9:0]  fb_new_start,
  output logic        load_image,
  output logic        save_image,
  output logic        header_save,
  output logic [63:0] header_word
);

  assign weight = '0;
  assign reference_path = '0;
  assign sequence_busy = '0;
  assign image_stale = '0;
  assign ff_load = '0;
  assign ff_save = '0;
  assign fb_shadow_begin = '0;
  assign fb_window_load = '0;
  assign fb_save_window = '0;
  assign fb_new_start = '0;
  assign load_image = '0;
  assign save_image = '0;
  assign header_save = '0;
  assign header_word = '0;

endmodule
