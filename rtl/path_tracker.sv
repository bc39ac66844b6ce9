// ============================================================================
// path_tracker.sv : main-path weight, swap requests and reload sequence
// ============================================================================

module path_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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
  // The feedback filter saves and loads a window one symbol after the
  // pulse, because its lane pass for the next symbol starts before an image
  // word can arrive. Its save and load pulses therefore come at S + 1 + w
  // (words of S + 2 + w) and at T_w - 2.
  localparam int WINDOW_SPACING = 40;
  localparam int SAVE_FIRST     = 1;
  localparam int HEADER_STEP    = 4;
  localparam int LOAD_FF        = 5;
  localparam int SHADOW_FIRST   = 6 + WINDOW_SPACING - 34;
  localparam int LOAD_FIRST     = 6 + WINDOW_SPACING - 2;
  localparam int SEQUENCE_LAST  = 5 + 4 * WINDOW_SPACING;

  // ==========================================================================
  // Path reports and weight
  // ==========================================================================

  logic        report_taken;
  logic        report_seen;
  logic [9:0]  early_lag;
  logic [9:0]  late_lag;
  logic        share_done;
  logic [7:0]  share;
  logic [8:0]  weight_difference;
  logic [7:0]  weight_next;
  logic        weight_request;
  logic        report_clk;
  logic        weight_clk;

  // The weight follows every report. Only the swap request needs
  // tracker_enable.
  assign report_taken = report_strobe & ~report_unfinished & locked;

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_taken),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_seen <= 1'b0;
      early_lag   <= '0;
      late_lag    <= '0;
    end else begin
      report_seen <= 1'b1;
      early_lag   <= report[51:42];
      late_lag    <= report[25:16];
    end
  end

  path_tracker_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .start           (report_taken),
    .early_magnitude (report[41:26]),
    .late_magnitude  (report[15:0]),
    .done            (share_done),
    .share           (share)
  );

  assign weight_difference = {1'b0, share} - {1'b0, weight};
  assign weight_next       = weight + 8'($signed(weight_difference) >>> weight_rate);

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (share_done),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= weight_next;
    end
  end

  assign weight_request = share_done & tracker_enable
                        & (reference_path ? (weight_next <= threshold_low) : (weight_next >= threshold_high));

  // ==========================================================================
  // Pending requests
  // ==========================================================================

  logic [2:0] pending;
  logic [2:0] served;
  logic       swap_point;
  logic       serve;

  assign swap_point = pair_strobe & pair_seg_start & (segment_index == swap_segment) & ~sequence_busy;
  assign serve      = swap_point & (|pending);

  // lowest bit first: load A, load B, swap
  always_comb begin
    served = 3'b000;
    if (pending[0]) begin
      served = 3'b001;
    end else if (pending[1]) begin
      served = 3'b010;
    end else if (pending[2]) begin
      served = 3'b100;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 3'b000;
    end else begin
      pending <= (serve ? pending & ~served : pending)
               | {command_swap | weight_request, command_load_b, command_load_a};
    end
  end

  // ==========================================================================
  // Image check at the swap point
  // ==========================================================================

  logic        target;
  logic        target_valid;
  logic [9:0]  target_lag;
  logic [9:0]  reported_lag;
  logic [10:0] lag_difference;
  logic [9:0]  lag_distance;
  logic        target_usable;
  logic        start;
  logic        refuse;

  // A swap leaves the current reference, and a load names its image.
  assign target         = served[2] ? ~reference_path : served[1];
  assign target_valid   = target ? header_b[63] : header_a[63];
  assign target_lag     = target ? header_b[57:48] : header_a[57:48];
  assign reported_lag   = target ? late_lag : early_lag;
  assign lag_difference = {1'b0, target_lag} - {1'b0, reported_lag};
  assign lag_distance   = lag_difference[10] ? 10'(-lag_difference) : lag_difference[9:0];
  assign target_usable  = target_valid & (~report_seen | (lag_distance <= lag_tolerance));

  assign start  = serve & target_usable;
  assign refuse = serve & ~target_usable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_stale <= 1'b0;
    end else begin
      image_stale <= refuse;
    end
  end

  // ==========================================================================
  // Save and load sequence
  // ==========================================================================

  logic        step;
  logic [7:0]  symbol;
  logic        skip_save;
  logic [1:0]  shadow_window;
  logic [9:0]  saved_lag;
  logic [63:0] load_header;
  logic        sequence_enable;
  logic        sequence_clk;

  assign step = sequence_busy & pair_strobe;

  assign sequence_enable = start | step;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  // The reference path changes at S, as STATUS shows during the sequence.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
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
      skip_save      <= ~served[2];
      load_image     <= target;
      save_image     <= reference_path;
      reference_path <= target;
      if (!report_seen) begin
        saved_lag <= reference_path ? header_b[57:48] : header_a[57:48];
      end else begin
        saved_lag <= reference_path ? late_lag : early_lag;
      end
    end else begin
      symbol <= symbol + 8'd1;
      if (symbol == 8'(SEQUENCE_LAST)) begin
        sequence_busy <= 1'b0;
      end
    end
  end

  // pulses with pair_strobe of symbol S + symbol
  assign ff_save     = start & served[2];
  assign ff_load     = step & (symbol == 8'(LOAD_FF));
  assign header_save = step & ~skip_save & (symbol == 8'(HEADER_STEP));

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

  // Window starts stay the old ones until T_0, long after the header is
  // written.
  assign header_word = {1'b1, 5'd0, saved_lag, 8'd0, window_starts};

endmodule
