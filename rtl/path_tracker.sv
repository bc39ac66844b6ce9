// ============================================================================
// path_tracker.sv : main-path weight, swap requests and reload sequence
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

  // symbols after S, with T_w = S + 6 + 40 (w + 1)
  localparam int WINDOW_SPACING = 40;
  localparam int SAVE_FIRST     = 1;
  localparam int LOAD_FF        = 5;
  localparam int SHADOW_FIRST   = 6 + WINDOW_SPACING - 34;
  localparam int LOAD_FIRST     = 6 + WINDOW_SPACING - 1;
  localparam int SEQUENCE_END   = 6 + 4 * WINDOW_SPACING + 1;

  // ==========================================================================
  // Path reports and weight
  // ==========================================================================

  logic        report_taken;
  logic [9:0]  early_lag;
  logic [9:0]  late_lag;
  logic        share_done;
  logic [7:0]  share;
  logic [8:0]  weight_difference;
  logic        evaluate;

  assign report_taken = report_strobe & ~report_unfinished & tracker_enable & locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_lag <= '0;
      late_lag  <= '0;
    end else if (report_taken) begin
      early_lag <= report[51:42];
      late_lag  <= report[25:16];
    end
  end

  path_tracker_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (report_taken),
    .early_magnitude (report[41:26]),
    .late_magnitude  (report[15:0]),
    .done            (share_done),
    .share           (share)
  );

  assign weight_difference = {1'b0, share} - {1'b0, weight};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight   <= '0;
      evaluate <= 1'b0;
    end else begin
      evaluate <= share_done;
      if (share_done) begin
        weight <= weight + 8'($signed(weight_difference) >>> weight_rate);
      end
    end
  end

  // ==========================================================================
  // Swap and load requests
  // ==========================================================================

  logic        pending;
  logic        pending_target;
  logic        pending_load;
  logic        automatic_swap;
  logic        request;
  logic        request_target;
  logic        request_load;
  logic        request_automatic;
  logic        target_valid;
  logic [9:0]  automatic_header_lag;
  logic [9:0]  automatic_lag;
  logic [10:0] lag_difference;
  logic [9:0]  lag_distance;
  logic        lag_accepted;
  logic        header_accepted;
  logic        start;

  assign automatic_swap = evaluate & ~sequence_busy & ~pending
                        & (reference_path ? (weight <= threshold_low) : (weight >= threshold_high));

  // lowest command bit first, then the weight
  always_comb begin
    request           = 1'b1;
    request_target    = ~load_image;
    request_load      = 1'b0;
    request_automatic = 1'b0;
    if (command_load_a) begin
      request_target = 1'b0;
      request_load   = 1'b1;
    end else if (command_load_b) begin
      request_target = 1'b1;
      request_load   = 1'b1;
    end else if (command_swap) begin
      request_target = ~load_image;
    end else if (automatic_swap) begin
      request_target    = ~reference_path;
      request_automatic = 1'b1;
    end else begin
      request = 1'b0;
    end
  end

  // An automatic swap always leaves the current reference, so its lag check
  // is made on that image alone, in parallel with the request.
  assign automatic_header_lag = reference_path ? header_a[57:48] : header_b[57:48];
  assign automatic_lag        = reference_path ? early_lag : late_lag;
  assign lag_difference       = {1'b0, automatic_header_lag} - {1'b0, automatic_lag};
  assign lag_distance         = lag_difference[10] ? 10'(-lag_difference) : lag_difference[9:0];
  assign lag_accepted         = lag_distance <= lag_tolerance;

  // commands need only the valid bit
  assign target_valid    = request_target ? header_b[63] : header_a[63];
  assign header_accepted = target_valid & (~request_automatic | lag_accepted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      pending_target <= 1'b0;
      pending_load   <= 1'b0;
      image_stale    <= 1'b0;
    end else begin
      image_stale <= request & ~header_accepted;
      if (request && header_accepted) begin
        pending        <= 1'b1;
        pending_target <= request_target;
        pending_load   <= request_load;
      end else if (start) begin
        pending        <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Save and load sequence
  // ==========================================================================

  logic       step;
  logic [7:0] symbol;
  logic       skip_save;
  logic [1:0] shadow_window;
  logic [9:0] saved_lag;
  logic [63:0] load_header;

  assign start = pending & ~sequence_busy & pair_strobe & pair_seg_start & (segment_index == swap_segment);
  assign step  = sequence_busy & pair_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_busy  <= 1'b0;
      symbol         <= '0;
      skip_save      <= 1'b0;
      load_image     <= 1'b0;
      save_image     <= 1'b0;
      reference_path <= 1'b0;
      saved_lag      <= '0;
    end else if (start) begin
      sequence_busy  <= 1'b1;
      symbol         <= 8'd1;
      skip_save      <= pending_load;
      load_image     <= pending_target;
      save_image     <= reference_path;
      saved_lag      <= reference_path ? late_lag : early_lag;
    end else if (step) begin
      symbol <= symbol + 8'd1;
      if (symbol == 8'(SEQUENCE_END)) begin
        sequence_busy  <= 1'b0;
        reference_path <= load_image;
      end
    end
  end

  // pulses with pair_strobe of symbol S + symbol
  assign ff_save     = start & ~pending_load;
  assign ff_load     = step & (symbol == 8'(LOAD_FF));
  assign header_save = step & ~skip_save & (symbol == 8'(LOAD_FF));

  for (genvar w = 0; w < 4; w++) begin : g_window
    assign fb_save_window[w]  = step & ~skip_save & (symbol == 8'(SAVE_FIRST + w));
    assign fb_shadow_begin[w] = step & (symbol == 8'(SHADOW_FIRST + WINDOW_SPACING * w));
    assign fb_window_load[w]  = step & (symbol == 8'(LOAD_FIRST + WINDOW_SPACING * w));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_window <= '0;
    end else if (start) begin
      shadow_window <= '0;
    end else if (|fb_shadow_begin) begin
      shadow_window <= shadow_window + 2'd1;
    end
  end

  assign load_header  = load_image ? header_b : header_a;
  assign fb_new_start = load_header[10 * shadow_window +: 10];

  // Window starts stay the old ones until T_0, after the header is written.
  assign header_word = {1'b1, 5'd0, saved_lag, 8'd0, window_starts};

endmodule
