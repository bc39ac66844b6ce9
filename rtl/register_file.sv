// ============================================================================
// register_file.sv : placeholder with the unit's ports
// ============================================================================

module register_file (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        datapath_rst_n,
  input  logic        frame_strobe,
  input  logic        frame_write,
  input  logic [6:0]  frame_address,
  input  logic [15:0] frame_data,
  output logic [15:0] read_data,
  output logic        lms_ff_enable,
  output logic        lms_fb_enable,
  output logic        tracker_enable,
  output logic        datapath_reset,
  output logic        sample_reset,
  output logic [3:0]  mu_ff,
  output logic [3:0]  mu_fb,
  output logic [8:0]  field_length,
  output logic [9:0]  capture_lead,
  output logic [9:0]  search_threshold,
  output logic [9:0]  min_separation,
  output logic [2:0]  weight_rate,
  output logic [7:0]  threshold_low,
  output logic [7:0]  threshold_high,
  output logic [9:0]  lag_tolerance,
  output logic [8:0]  swap_segment,
  output logic        command_load_a,
  output logic        command_load_b,
  output logic        command_swap,
  input  logic        locked,
  input  logic        aligned,
  input  logic        lock_lost,
  input  logic        field_loaded,
  input  logic        reference_path,
  input  logic        sequence_busy,
  input  logic [7:0]  weight,
  input  logic        image_stale,
  input  logic        report_strobe,
  input  logic [51:0] report,
  input  logic        report_unfinished,
  output logic        image_mem_request,
  output logic        image_mem_write,
  output logic        image_mem_select,
  output logic [5:0]  image_mem_address,
  output logic [63:0] image_mem_write_data,
  input  logic        image_mem_done,
  input  logic [63:0] image_mem_read_data,
  output logic        delay_mem_request,
  output logic [8:0]  delay_mem_address,
  input  logic        delay_mem_done,
  input  logic [15:0] delay_mem_read_data,
  output logic        estimate_mem_request,
  output logic [8:0]  estimate_mem_address,
  input  logic        estimate_mem_done,
  input  logic [63:0] estimate_mem_read_data,
  input  logic        training_busy,
  output logic        irq
);

  assign read_data = '0;
  assign lms_ff_enable = '0;
  assign lms_fb_enable = '0;
  assign tracker_enable = '0;
  assign datapath_reset = '0;
  assign sample_reset = '0;
  assign mu_ff = '0;
  assign mu_fb = '0;
  assign field_length = '0;
  assign capture_lead = '0;
  assign search_threshold = '0;
  assign min_separation = '0;
  assign weight_rate = '0;
  assign threshold_low = '0;
  assign threshold_high = '0;
  assign lag_tolerance = '0;
  assign swap_segment = '0;
  assign command_load_a = '0;
  assign command_load_b = '0;
  assign command_swap = '0;
  assign image_mem_request = '0;
  assign image_mem_write = '0;
  assign image_mem_select = '0;
  assign image_mem_address = '0;
  assign image_mem_write_data = '0;
  assign delay_mem_request = '0;
  assign delay_mem_address = '0;
  assign estimate_mem_request = '0;
  assign estimate_mem_address = '0;
  assign irq = '0;

endmodule
