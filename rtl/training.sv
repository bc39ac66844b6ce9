// ============================================================================
// training.sv : training estimator partition
// ============================================================================

module training (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic        scan_out,
  input  logic        pair_strobe,
  input  logic [9:0]  pair_x0,
  input  logic [9:0]  pair_x1,
  input  logic        pair_seg_start,
  input  logic        pair_field_start,
  input  logic        pair_last_segment,
  input  logic        locked,
  input  logic [9:0]  search_threshold,
  input  logic [9:0]  capture_lead,
  input  logic [9:0]  min_separation,
  output logic        field_strobe,
  output logic        report_strobe,
  output logic [51:0] report,
  output logic        report_unfinished,
  output logic        busy,
  input  logic        mem_request,
  input  logic [8:0]  mem_address,
  output logic        mem_done,
  output logic [63:0] mem_read_data
);

  // The chain through the partition is stitched after placement.
  assign scan_out = 1'b0;

  // ==========================================================================
  // Field sync search
  // ==========================================================================

  logic       pair_valid;
  logic [9:0] pair_index;
  logic       segment_zero;
  logic       realigned;
  logic       stream_kept;

  training_search u_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .pair_strobe      (pair_strobe),
    .pair_sign        (pair_x0[9]),
    .pair_seg_start   (pair_seg_start),
    .pair_field_start (pair_field_start),
    .search_threshold (search_threshold),
    .pair_valid       (pair_valid),
    .pair_index       (pair_index),
    .segment_zero     (segment_zero),
    .realigned        (realigned),
    .field_strobe     (field_strobe)
  );

  // a loss of lock or a new alignment discards the field
  assign stream_kept = locked && !realigned;

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic        capture_start;
  logic        capturing;
  logic        capture_done;
  logic        capture_abort;
  logic        capture_request_a;
  logic        capture_request_b;
  logic [8:0]  capture_address;
  logic [31:0] capture_write_data;

  training_capture u_capture (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .pair_valid        (pair_valid),
    .pair_index        (pair_index),
    .segment_zero      (segment_zero),
    .pair_last_segment (pair_last_segment),
    .pair_x0           (pair_x0),
    .pair_x1           (pair_x1),
    .locked            (stream_kept),
    .capture_lead      (capture_lead),
    .start             (capture_start),
    .capturing         (capturing),
    .done              (capture_done),
    .abort             (capture_abort),
    .request_a         (capture_request_a),
    .request_b         (capture_request_b),
    .address           (capture_address),
    .write_data        (capture_write_data)
  );

  // ==========================================================================
  // Correlator
  // ==========================================================================

  logic        correlator_running;
  logic        correlator_drop;
  logic        correlator_done;
  logic        correlator_read;
  logic [9:0]  correlator_word;
  logic        correlator_write;
  logic [8:0]  correlator_address;
  logic [63:0] correlator_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] capture_read_a;
  logic [31:0] capture_read_b;
  // verilator lint_on UNUSEDSIGNAL

  // A new capture overwrites the samples, so it drops a correlation still
  // running, as does a loss of lock or a new alignment.
  assign correlator_drop = correlator_running && (capture_start || !stream_kept);

  training_correlator u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .start         (capture_done),
    .abort         (correlator_drop),
    .running       (correlator_running),
    .done          (correlator_done),
    .read_request  (correlator_read),
    .read_word     (correlator_word),
    .read_pair_a   ({capture_read_a[25:16], capture_read_a[9:0]}),
    .read_pair_b   ({capture_read_b[25:16], capture_read_b[9:0]}),
    .write_request (correlator_write),
    .write_address (correlator_address),
    .write_data    (correlator_data)
  );

  // ==========================================================================
  // Two-path search
  // ==========================================================================

  logic        searching;
  logic        peaks_read;
  logic [8:0]  peaks_address;
  logic [63:0] estimate_read;

  training_peaks u_peaks (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .start          (correlator_done),
    .min_separation (min_separation),
    .searching      (searching),
    .read_request   (peaks_read),
    .read_address   (peaks_address),
    .read_values    ({estimate_read[50:32], estimate_read[18:0]}),
    .report_strobe  (report_strobe),
    .report         (report)
  );

  // ==========================================================================
  // Register port access
  // ==========================================================================

  logic       access_read;
  logic [8:0] access_address;

  training_access u_access (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .mem_request   (mem_request),
    .mem_address   (mem_address),
    .estimate_free (!correlator_running && !searching),
    .read_request  (access_read),
    .read_address  (access_address),
    .read_data     (estimate_read),
    .mem_done      (mem_done),
    .mem_read_data (mem_read_data)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  assign busy = capturing || correlator_running || searching;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_unfinished <= 1'b0;
    end else begin
      report_unfinished <= capture_abort || correlator_drop;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic       capture_write;
  logic [8:0] capture_port_address;
  logic [8:0] estimate_address;

  assign capture_write        = capture_request_a || capture_request_b;
  assign capture_port_address = capture_write ? capture_address : correlator_word[8:0];

  sram_512x32 u_capture_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (scan_en),
    .request    (capture_request_a || (correlator_read && !correlator_word[9])),
    .write      (capture_request_a),
    .address    (capture_port_address),
    .write_data (capture_write_data),
    .read_data  (capture_read_a)
  );

  sram_512x32 u_capture_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (scan_en),
    .request    (capture_request_b || (correlator_read && correlator_word[9])),
    .write      (capture_request_b),
    .address    (capture_port_address),
    .write_data (capture_write_data),
    .read_data  (capture_read_b)
  );

  always_comb begin
    if (correlator_running) begin
      estimate_address = correlator_address;
    end else if (searching) begin
      estimate_address = peaks_address;
    end else begin
      estimate_address = access_address;
    end
  end

  sram_512x64 u_estimate (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (scan_en),
    .request    (correlator_write || peaks_read || access_read),
    .write      (correlator_write),
    .address    (estimate_address),
    .write_data (correlator_data),
    .read_data  (estimate_read)
  );

endmodule
