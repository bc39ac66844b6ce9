// ============================================================================
// training_correlator.sv : 16-lane PN511 correlator over the capture
// ============================================================================

module training_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        abort,
  output logic        running,
  output logic        done,
  output logic        read_request,
  output logic [9:0]  read_word,
  input  logic [19:0] read_pair_a,
  input  logic [19:0] read_pair_b,
  output logic        write_request,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  localparam int LANES       = 16;
  localparam int SUM_WIDTH   = 19;
  localparam int FILL_WORDS  = LANES / 2 - 1;
  localparam int PASS_WORDS  = FILL_WORDS + 511;
  localparam int LAST_PASS   = 63;
  localparam int READ_DELAY  = 3;

  // ==========================================================================
  // Capture reads
  // ==========================================================================

  // Pass k reads words 8k to 8k + 517 on consecutive cycles, and the passes
  // follow each other without a gap. The first 7 words of a pass only fill
  // the sample window, so chip i is used with word 8k + 7 + i.
  logic       issuing;
  logic [5:0] pass;
  logic [9:0] offset;
  logic       issue_step;
  logic       issue_first;
  logic       issue_last;
  logic       offset_clk;
  logic       chip;

  assign read_request = issuing;
  assign read_word    = {1'b0, pass, 3'd0} + offset;
  assign issue_step   = issuing && offset >= 10'(FILL_WORDS);
  assign issue_first  = issuing && offset == 10'(FILL_WORDS);
  assign issue_last   = issuing && offset == 10'(PASS_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      pass    <= '0;
    end else if (abort) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      pass    <= '0;
    end else if (issue_last) begin
      issuing <= pass != 6'(LAST_PASS);
      pass    <= pass + 6'd1;
    end
  end

  // read offset in the pass
  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (!abort && (start || issuing)),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (start || issue_last) begin
      offset <= '0;
    end else begin
      offset <= offset + 10'd1;
    end
  end

  training_pn u_pn (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .restart     (issuing && offset == '0),
    .advance     (issue_step),
    .chip        (chip)
  );

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // Tags follow each read through the memory, so that stage READ_DELAY meets
  // its data on the read port and stage READ_DELAY + 1 meets it in the window.
  // The tags and the window are clocked only while the correlator runs. The
  // step, first and last tags are all 0 whenever it stops. The bank and chip
  // tags and the window can keep stale values after an abort, but they are
  // read only in a step, and the 8 reads that a step uses all follow a start.
  logic                  window_clk;
  logic [READ_DELAY:1]   bank_tag;
  logic [READ_DELAY+1:1] step_tag;
  logic [READ_DELAY+1:1] first_tag;
  logic [READ_DELAY+1:1] last_tag;
  logic [READ_DELAY+1:1] chip_tag;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_tag  <= '0;
      step_tag  <= '0;
      first_tag <= '0;
      last_tag  <= '0;
      chip_tag  <= '0;
    end else if (abort) begin
      step_tag  <= '0;
      first_tag <= '0;
      last_tag  <= '0;
    end else begin
      bank_tag  <= {bank_tag[READ_DELAY-1:1], read_word[9]};
      step_tag  <= {step_tag[READ_DELAY:1], issue_step};
      first_tag <= {first_tag[READ_DELAY:1], issue_first};
      last_tag  <= {last_tag[READ_DELAY:1], issue_last};
      chip_tag  <= {chip_tag[READ_DELAY:1], chip};
    end
  end

  // ==========================================================================
  // Sample window
  // ==========================================================================

  // Within a correlation the words arrive back to back, so the window shifts
  // in every cycle of the run without an enable.
  logic [19:0]            read_pair;
  logic [9:0]             window [LANES];

  assign read_pair = bank_tag[READ_DELAY] ? read_pair_b : read_pair_a;

  always_ff @(posedge window_clk) begin
    for (int lane = 0; lane < LANES - 2; lane++) begin
      window[lane] <= window[lane + 2];
    end
    window[LANES - 2] <= read_pair[9:0];
    window[LANES - 1] <= read_pair[19:10];
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic                        step;
  logic                        first;
  logic                        subtract;
  logic                        draining;
  logic                        sum_clk;
  logic signed [SUM_WIDTH-1:0] sum [LANES];

  assign step     = step_tag[READ_DELAY+1];
  assign first    = first_tag[READ_DELAY+1];
  assign subtract = !chip_tag[READ_DELAY+1];

  // A chip 0 adds the inverted sample, which is 1 short of its negative.
  // PN511 has exactly 255 zero chips, so every sum starts at 255 instead of
  // taking a carry-in at each step.
  // Lanes 14 and 15 hold in a drain, so they keep their step enable.
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step || draining),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (step) begin
        sum[lane] <= (first ? SUM_WIDTH'(255) : sum[lane])
                   + ({{(SUM_WIDTH - 10){window[lane][9]}}, window[lane]} ^ {SUM_WIDTH{subtract}});
      end else if (lane < LANES - 2) begin
        sum[lane] <= sum[lane + 2];
      end
    end
  end

  // ==========================================================================
  // Estimate writes
  // ==========================================================================

  // After the last step of a pass, the sums leave two lags a cycle from lanes
  // 0 and 1 while the others shift down. The eighth write meets the first
  // step of the next pass, which overwrites every lane.
  logic [8:0] word;
  logic       word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      done     <= 1'b0;
      running  <= 1'b0;
    end else if (abort) begin
      draining <= 1'b0;
      done     <= 1'b0;
      running  <= 1'b0;
    end else if (start) begin
      draining <= 1'b0;
      running  <= 1'b1;
    end else begin
      if (last_tag[READ_DELAY+1]) begin
        draining <= 1'b1;
      end else if (draining && word[2:0] == 3'd7) begin
        draining <= 1'b0;
      end
      done <= draining && word == 9'd511;
      if (done) begin
        running <= 1'b0;
      end
    end
  end

  // write address
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (!abort && (start || draining)),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (start) begin
      word <= '0;
    end else begin
      word <= word + 9'd1;
    end
  end

  assign write_request = draining;
  assign write_address = word;
  assign write_data    = {{(32 - SUM_WIDTH){sum[1][SUM_WIDTH-1]}}, sum[1],
                          {(32 - SUM_WIDTH){sum[0][SUM_WIDTH-1]}}, sum[0]};

endmodule
