// ============================================================================
// training_search.sv : pair counter and field sync segment search
// ============================================================================

module training_search (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       pair_strobe,
  input  logic       pair_sign,
  input  logic       pair_seg_start,
  input  logic       pair_field_start,
  input  logic [9:0] search_threshold,
  output logic       pair_valid,
  output logic [9:0] pair_index,
  output logic       segment_zero,
  output logic       realigned,
  output logic       field_strobe
);

  localparam int PN_FIRST = 4;
  localparam int PN_LAST  = 514;
  localparam int LAST     = 831;

  // ==========================================================================
  // Pair position in the segment
  // ==========================================================================

  // The pair flags and samples are held until the next strobe, so they are
  // used in the cycle after it together with the pair's index. A segment
  // start anywhere but after pair 831 marks a new alignment.
  logic index_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      segment_zero <= 1'b0;
      realigned    <= 1'b0;
    end else begin
      pair_valid <= pair_strobe;
      realigned  <= pair_strobe && pair_seg_start && pair_index != 10'(LAST);
      if (pair_strobe && pair_seg_start) begin
        segment_zero <= pair_field_start;
      end
    end
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (pair_strobe),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
    end else if (pair_seg_start) begin
      pair_index <= '0;
    end else begin
      pair_index <= pair_index + 10'd1;
    end
  end

  // ==========================================================================
  // PN511 correlation of the sample signs
  // ==========================================================================

  logic       in_window;
  logic       chip;
  logic       match;
  logic [8:0] agreements;
  logic [9:0] total;
  logic       agreement_clk;
  logic       found;

  assign in_window = pair_valid && pair_index >= 10'(PN_FIRST) && pair_index <= 10'(PN_LAST);

  training_pn u_pn (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .restart     (pair_valid && pair_index == '0),
    .advance     (in_window),
    .chip        (chip)
  );

  // chip 1 agrees with a sample >= 0
  assign match = chip ^ pair_sign;

  assign total = (pair_index == 10'(PN_FIRST)) ? {9'd0, match} : {1'b0, agreements} + {9'd0, match};

  clock_gate u_agreement_gate (
    .clk         (clk),
    .enable      (in_window),
    .test_enable (test_enable),
    .gated_clk   (agreement_clk)
  );

  always_ff @(posedge agreement_clk or negedge rst_n) begin
    if (!rst_n) begin
      agreements <= '0;
    end else begin
      agreements <= total[8:0];
    end
  end

  // S = 2 * total - 511 is compared without forming S
  assign found = {total, 1'b0} >= {1'b0, search_threshold} + 11'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_strobe <= 1'b0;
    end else begin
      field_strobe <= pair_valid && pair_index == 10'(PN_LAST) && found;
    end
  end

endmodule
