// ============================================================================
// feedforward.sv : placeholder with the unit's ports
// ============================================================================

module feedforward (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  slot,
  input  logic        pair_strobe,
  input  logic [9:0]  pair_x0,
  input  logic [9:0]  pair_x1,
  input  logic        pair_first,
  input  logic        lms_enable,
  input  logic [3:0]  mu_ff,
  input  logic        decision_valid,
  input  logic        error_sign,
  output logic [23:0] ff_sum,
  output logic        ff_sum_valid,
  input  logic        load,
  output logic        image_read_request,
  output logic [5:0]  image_read_address,
  input  logic [63:0] image_word,
  input  logic        save,
  output logic        save_request,
  output logic [5:0]  save_address,
  output logic [63:0] save_word
);

  assign ff_sum = '0;
  assign ff_sum_valid = '0;
  assign image_read_request = '0;
  assign image_read_address = '0;
  assign save_request = '0;
  assign save_address = '0;
  assign save_word = '0;

endmodule
