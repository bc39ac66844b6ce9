// ============================================================================
// capture_miter.v : original training_capture against a mutant of it
// ============================================================================

// Every input is free and shared, the pair index and segment flags
// included. Assumption R0: rst_n is low in the first step. Each output is
// compared on a line of its own, so that a failing step names its pin.
module miter (
  input clk, input rst_n, input test_enable, input pair_valid, input [9:0] pair_index,
  input segment_zero, input pair_last_segment, input [9:0] pair_x0, input [9:0] pair_x1,
  input locked, input [9:0] capture_lead
);
  wire        start_gold, start_gate;
  wire        capturing_gold, capturing_gate;
  wire        done_gold, done_gate;
  wire        abort_gold, abort_gate;
  wire        request_a_gold, request_a_gate;
  wire        request_b_gold, request_b_gate;
  wire [8:0]  address_gold, address_gate;
  wire [31:0] write_data_gold, write_data_gate;

  gold gold (.clk(clk), .rst_n(rst_n), .test_enable(test_enable), .pair_valid(pair_valid),
    .pair_index(pair_index), .segment_zero(segment_zero), .pair_last_segment(pair_last_segment),
    .pair_x0(pair_x0), .pair_x1(pair_x1), .locked(locked), .capture_lead(capture_lead),
    .start(start_gold), .capturing(capturing_gold), .done(done_gold), .abort(abort_gold),
    .request_a(request_a_gold), .request_b(request_b_gold), .address(address_gold),
    .write_data(write_data_gold));

  gate gate (.clk(clk), .rst_n(rst_n), .test_enable(test_enable), .pair_valid(pair_valid),
    .pair_index(pair_index), .segment_zero(segment_zero), .pair_last_segment(pair_last_segment),
    .pair_x0(pair_x0), .pair_x1(pair_x1), .locked(locked), .capture_lead(capture_lead),
    .start(start_gate), .capturing(capturing_gate), .done(done_gate), .abort(abort_gate),
    .request_a(request_a_gate), .request_b(request_b_gate), .address(address_gate),
    .write_data(write_data_gate));

  always @* begin
    if ($initstate) assume (!rst_n);
    assert (start_gold == start_gate);
    assert (capturing_gold == capturing_gate);
    assert (done_gold == done_gate);
    assert (abort_gold == abort_gate);
    assert (request_a_gold == request_a_gate);
    assert (request_b_gold == request_b_gate);
    assert (address_gold == address_gate);
    assert (write_data_gold == write_data_gate);
  end

endmodule
