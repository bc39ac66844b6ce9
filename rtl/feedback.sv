// ============================================================================
// feedback.sv : placeholder with the unit's ports
// ============================================================================

module feedback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  slot,
  input  logic        pair_strobe,
  input  logic        pair_first,
  input  logic        lms_enable,
  input  logic [3:0]  mu_fb,
  input  logic [23:0] ff_sum,
  input  logic        ff_sum_valid,
  output logic        decision_valid,
  output logic [2:0]  decision_code,
  output logic [7:0]  soft_value,
  output logic        error_sign,
  input  logic [3:0]  shadow_begin,
  input  logic [3:0]  window_load,
  input  logic [9:0]  new_start,
  output logic        image_read_request,
  output logic [5:0]  image_read_address,
  input  logic [63:0] image_word,
  input  logic [3:0]  save_window,
  output logic        save_request,
  output logic [5:0]  save_address,
  output logic [63:0] save_word,
  output logic [39:0] window_starts,
  input  logic        mem_request,
  input  logic [8:0]  mem_address,
  output logic        mem_done,
  output logic [15:0] mem_read_data
);

  assign decision_valid = '0;
  assign decision_code = '0;
  assign soft_value = '0;
  assign error_sign = '0;
  assign image_read_request = '0;
  assign image_read_address = '0;
  assign save_request = '0;
  assign save_address = '0;
  assign save_word = '0;
  assign window_starts = '0;
  assign mem_done = '0;
  assign mem_read_data = '0;

endmodule
