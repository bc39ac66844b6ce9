// ============================================================================
// training_peaks.sv : two-path search over the channel estimate
// ============================================================================

module training_peaks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [9:0]  min_separation,
  output logic        searching,
  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic [37:0] read_values,
  output logic        report_strobe,
  output logic [51:0] report
);

  localparam int READ_DELAY = 3;

  // ==========================================================================
  // Estimate reads
  // ==========================================================================

  // One lag is taken a cycle. A word is read for every even lag, and the read
  // port holds it for the odd lag in the cycle after.
  logic       scanning;
  logic       second;
  logic [9:0] issue_lag;
  logic       issue_clk;
  logic       pass_end;

  assign read_request = scanning && !issue_lag[0];
  assign read_address = issue_lag[9:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      scanning  <= 1'b0;
      second    <= 1'b0;
    end else if (start) begin
      searching <= 1'b1;
      scanning  <= 1'b1;
      second    <= 1'b0;
    end else begin
      if (scanning && issue_lag == 10'd1023) begin
        scanning <= 1'b0;
      end
      if (pass_end) begin
        searching <= !second;
        scanning  <= !second;
        second    <= 1'b1;
      end
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (start || scanning),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_lag <= '0;
    end else if (start) begin
      issue_lag <= '0;
    end else begin
      issue_lag <= issue_lag + 10'd1;
    end
  end

  // ==========================================================================
  // Magnitude stage
  // ==========================================================================

  logic [READ_DELAY:1] valid_tag;
  logic [9:0]          data_lag;
  logic [18:0]         value;
  logic [17:0]         negated;
  logic [10:0]         upper_bound;
  logic [10:0]         lower_reach;
  logic                separated;
  logic                valid;
  logic [9:0]          lag;
  logic [17:0]         magnitude;
  logic                qualified;
  logic                data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_tag <= '0;
      valid     <= 1'b0;
    end else begin
      valid_tag <= {valid_tag[READ_DELAY-1:1], scanning};
      valid     <= valid_tag[READ_DELAY];
    end
  end

  // The stage is clocked only when a lag is on the read port, so its lag,
  // magnitude and qualifier hold between lags. The compare stage reads them
  // only with valid.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_tag[READ_DELAY]),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_lag <= '0;
    end else begin
      data_lag <= data_lag + 10'd1;
    end
  end

  assign value   = data_lag[0] ? read_values[37:19] : read_values[18:0];
  assign negated = -value[17:0];

  // |L - A| >= min_separation, on path A found by the first pass
  logic [9:0]  path_a_lag;
  logic [15:0] path_a_magnitude;

  assign upper_bound = {1'b0, path_a_lag} + {1'b0, min_separation};
  assign lower_reach = {1'b0, data_lag} + {1'b0, min_separation};
  assign separated   = {1'b0, data_lag} >= upper_bound || lower_reach <= {1'b0, path_a_lag};

  always_ff @(posedge data_clk) begin
    lag       <= data_lag;
    magnitude <= value[18] ? negated : value[17:0];
    qualified <= !second || separated;
  end

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  // A lag replaces the best only when strictly larger, so the lowest lag
  // wins a tie. When no lag qualifies in the second pass, the best still
  // holds path A and the report gives path A twice.
  logic        found;
  logic [9:0]  best_lag;
  logic [17:0] best_magnitude;
  logic        better;
  logic        best_clk;

  assign better = qualified && (!found || magnitude > best_magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found    <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      pass_end <= valid && lag == 10'd1023;
      if (start || pass_end) begin
        found <= 1'b0;
      end else if (valid && better) begin
        found <= 1'b1;
      end
    end
  end

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (!start && !pass_end && valid && better),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_lag       <= '0;
      best_magnitude <= '0;
    end else begin
      best_lag       <= lag;
      best_magnitude <= magnitude;
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  logic a_first;
  logic path_a_clk;
  logic report_clk;

  assign a_first = path_a_lag <= best_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_strobe <= 1'b0;
    end else begin
      report_strobe <= pass_end && second;
    end
  end

  // path A, at the end of the first pass
  clock_gate u_path_a_gate (
    .clk         (clk),
    .enable      (pass_end && !second),
    .test_enable (test_enable),
    .gated_clk   (path_a_clk)
  );

  always_ff @(posedge path_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_a_lag       <= '0;
      path_a_magnitude <= '0;
    end else begin
      path_a_lag       <= best_lag;
      path_a_magnitude <= best_magnitude[17:2];
    end
  end

  // both paths, at the end of the second pass
  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (pass_end && second),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      report <= '0;
    end else if (a_first) begin
      report <= {path_a_lag, path_a_magnitude, best_lag, best_magnitude[17:2]};
    end else begin
      report <= {best_lag, best_magnitude[17:2], path_a_lag, path_a_magnitude};
    end
  end

endmodule
