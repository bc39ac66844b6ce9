// ============================================================================
// training_capture.sv : capture of 1024 pairs around segment 0
// ============================================================================

module training_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pair_valid,
  input  logic [9:0]  pair_index,
  input  logic        segment_zero,
  input  logic        pair_last_segment,
  input  logic [9:0]  pair_x0,
  input  logic [9:0]  pair_x1,
  input  logic        locked,
  input  logic [9:0]  capture_lead,
  output logic        start,
  output logic        capturing,
  output logic        done,
  output logic        abort,
  output logic        request_a,
  output logic        request_b,
  output logic [8:0]  address,
  output logic [31:0] write_data
);

  localparam int PN_FIRST    = 4;
  localparam int SEGMENT     = 832;
  localparam int LEAD_LIMIT  = SEGMENT + PN_FIRST;

  // ==========================================================================
  // Start pair
  // ==========================================================================

  // A lead of up to 4 pairs starts in segment 0 itself, a longer one in the
  // last segment of the field before. A lead above 836 pairs acts as 836,
  // which starts at pair 0 of that last segment.
  logic       lead_short;
  logic [9:0] lead_index;
  logic       lead_in_segment_zero;
  logic [9:0] start_index;
  logic       start_segment;
  logic       lead_clk;

  assign lead_short = capture_lead <= 10'(PN_FIRST);

  always_comb begin
    if (lead_short) begin
      lead_index = 10'(PN_FIRST) - capture_lead;
    end else if (capture_lead >= 10'(LEAD_LIMIT)) begin
      lead_index = '0;
    end else begin
      lead_index = 10'(LEAD_LIMIT) - capture_lead;
    end
  end

  // The lead is a register setting, so the start pair is clocked only in a
  // cycle in which the lead gives a different one.
  clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (lead_short != lead_in_segment_zero || lead_index != start_index),
    .test_enable (test_enable),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_in_segment_zero <= 1'b0;
      start_index          <= '0;
    end else begin
      lead_in_segment_zero <= lead_short;
      start_index          <= lead_index;
    end
  end

  assign start_segment = lead_in_segment_zero ? segment_zero : pair_last_segment;

  assign start = pair_valid && !capturing && start_segment && pair_index == start_index;

  // ==========================================================================
  // Pair count and state
  // ==========================================================================

  logic       write;
  logic [9:0] count;
  logic       count_clk;

  assign write = pair_valid && (capturing || start);
  assign abort = capturing && !locked;
  assign done  = write && locked && count == 10'd1023;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (abort || write),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      count     <= '0;
    end else if (abort) begin
      capturing <= 1'b0;
      count     <= '0;
    end else begin
      capturing <= !done;
      count     <= count + 10'd1;
    end
  end

  // ==========================================================================
  // Capture memory write
  // ==========================================================================

  // Bits 15:10 and 31:26 are written as 0.
  assign request_a  = write && !count[9];
  assign request_b  = write && count[9];
  assign address    = count[8:0];
  assign write_data = {6'd0, pair_x1, 6'd0, pair_x0};

endmodule
