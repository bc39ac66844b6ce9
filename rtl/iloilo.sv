// ============================================================================
// iloilo.sv : chip top with pad ring and equalizer units
// ============================================================================

module iloilo
  import iloilo_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // sample input
  input  logic        smp_clk,
  input  logic [9:0]  smp_data,
  input  logic        smp_sync,
  input  logic        smp_valid,

  // FEC output
  output wire         fec_clk,
  output wire  [2:0]  fec_decision,
  output wire  [7:0]  fec_soft,
  output wire         fec_seg_sync,
  output wire         fec_field_sync,
  output wire         fec_valid,

  // register port
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,

  // status
  output wire         sts_lock,
  output wire         sts_irq,

  // scan
  input  logic [3:0]  scan_in,
  output wire  [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ==========================================================================
  // Pad ring
  // ==========================================================================

  logic        clk_core;
  logic        rst_n_core;
  logic        smp_clk_core;
  logic [9:0]  smp_data_core;
  logic        smp_sync_core;
  logic        smp_valid_core;
  logic        fec_clk_core;
  logic [2:0]  fec_decision_core;
  logic [7:0]  fec_soft_core;
  logic        fec_seg_sync_core;
  logic        fec_field_sync_core;
  logic        fec_valid_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        sts_lock_core;
  logic        sts_irq_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;
  logic        scan_en_core;
  logic        test_mode_core;

  // input pads
  sg13g2_IOPadIn u_pad_clk       (.pad(clk),       .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n),     .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_smp_clk   (.pad(smp_clk),   .p2c(smp_clk_core));
  sg13g2_IOPadIn u_pad_smp_sync  (.pad(smp_sync),  .p2c(smp_sync_core));
  sg13g2_IOPadIn u_pad_smp_valid (.pad(smp_valid), .p2c(smp_valid_core));
  sg13g2_IOPadIn u_pad_spi_sclk  (.pad(spi_sclk),  .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n  (.pad(spi_cs_n),  .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi  (.pad(spi_mosi),  .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));

  for (genvar i = 0; i < 10; i++) begin : g_pad_smp_data
    sg13g2_IOPadIn u_pad (.pad(smp_data[i]), .p2c(smp_data_core[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_pad_scan_in
    sg13g2_IOPadIn u_pad (.pad(scan_in[i]), .p2c(scan_in_core[i]));
  end

  // output pads
  sg13g2_IOPadOut16mA u_pad_fec_clk        (.pad(fec_clk),        .c2p(fec_clk_core));
  sg13g2_IOPadOut16mA u_pad_fec_seg_sync   (.pad(fec_seg_sync),   .c2p(fec_seg_sync_core));
  sg13g2_IOPadOut16mA u_pad_fec_field_sync (.pad(fec_field_sync), .c2p(fec_field_sync_core));
  sg13g2_IOPadOut16mA u_pad_fec_valid      (.pad(fec_valid),      .c2p(fec_valid_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso       (.pad(spi_miso),       .c2p(spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_sts_lock       (.pad(sts_lock),       .c2p(sts_lock_core));
  sg13g2_IOPadOut16mA u_pad_sts_irq        (.pad(sts_irq),        .c2p(sts_irq_core));

  for (genvar i = 0; i < 3; i++) begin : g_pad_fec_decision
    sg13g2_IOPadOut16mA u_pad (.pad(fec_decision[i]), .c2p(fec_decision_core[i]));
  end

  for (genvar i = 0; i < 8; i++) begin : g_pad_fec_soft
    sg13g2_IOPadOut16mA u_pad (.pad(fec_soft[i]), .c2p(fec_soft_core[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_pad_scan_out
    sg13g2_IOPadOut16mA u_pad (.pad(scan_out[i]), .c2p(scan_out_core[i]));
  end

  // supply pads
  for (genvar i = 0; i < 5; i++) begin : g_pad_vdd
    (* keep *) sg13g2_IOPadVdd u_pad ();
  end

  for (genvar i = 0; i < 5; i++) begin : g_pad_vss
    (* keep *) sg13g2_IOPadVss u_pad ();
  end

  for (genvar i = 0; i < 4; i++) begin : g_pad_iovdd
    (* keep *) sg13g2_IOPadIOVdd u_pad ();
  end

  for (genvar i = 0; i < 4; i++) begin : g_pad_iovss
    (* keep *) sg13g2_IOPadIOVss u_pad ();
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic        smp_clk_tree;
  logic        spi_clk_tree;
  logic        spi_miso_clk;
  logic        fec_capture_clk;
  logic        core_rst_n;
  logic        datapath_rst_n;
  logic        sample_rst_n;
  logic        fec_rst_n;
  logic        spi_rst_n;
  logic [3:0]  slot;
  logic        datapath_reset;
  logic        sample_reset;

  clock_reset u_clock_reset (
    .clk             (clk_core),
    .smp_clk_in      (smp_clk_core),
    .spi_sclk_in     (spi_sclk_core),
    .rst_n_in        (rst_n_core),
    .spi_cs_n        (spi_cs_n_core),
    .test_mode       (test_mode_core),
    .slot            (slot),
    .datapath_reset  (datapath_reset),
    .sample_reset    (sample_reset),
    .smp_clk         (smp_clk_tree),
    .spi_clk         (spi_clk_tree),
    .spi_miso_clk    (spi_miso_clk),
    .fec_capture_clk (fec_capture_clk),
    .fec_clk_out     (fec_clk_core),
    .core_rst_n      (core_rst_n),
    .datapath_rst_n  (datapath_rst_n),
    .sample_rst_n    (sample_rst_n),
    .fec_rst_n       (fec_rst_n),
    .spi_rst_n       (spi_rst_n)
  );

  // ==========================================================================
  // Sample port
  // ==========================================================================

  logic        pair_strobe;
  logic [9:0]  pair_x0;
  logic [9:0]  pair_x1;
  logic        pair_first;
  logic        pair_seg_start;
  logic        pair_field_start;
  logic        pair_last_segment;
  logic [8:0]  segment_index;
  logic        locked;
  logic        aligned;
  logic        lock_lost;
  logic        field_loaded;
  logic        symbol_seg_sync;
  logic        symbol_field_sync;
  logic        symbol_valid;
  logic        field_strobe;
  logic [8:0]  field_length;

  sample_port u_sample_port (
    .smp_clk           (smp_clk_tree),
    .sample_rst_n      (sample_rst_n),
    .smp_data          (smp_data_core),
    .smp_sync          (smp_sync_core),
    .smp_valid         (smp_valid_core),
    .clk               (clk_core),
    .core_rst_n        (core_rst_n),
    .datapath_rst_n    (datapath_rst_n),
    .sample_reset      (sample_reset),
    .test_enable       (scan_en_core),
    .field_strobe      (field_strobe),
    .field_length      (field_length),
    .slot              (slot),
    .pair_strobe       (pair_strobe),
    .pair_x0           (pair_x0),
    .pair_x1           (pair_x1),
    .pair_first        (pair_first),
    .pair_seg_start    (pair_seg_start),
    .pair_field_start  (pair_field_start),
    .pair_last_segment (pair_last_segment),
    .segment_index     (segment_index),
    .locked            (locked),
    .aligned           (aligned),
    .lock_lost         (lock_lost),
    .field_loaded      (field_loaded),
    .symbol_seg_sync   (symbol_seg_sync),
    .symbol_field_sync (symbol_field_sync),
    .symbol_valid      (symbol_valid)
  );

  // ==========================================================================
  // Training estimator partition
  // ==========================================================================

  logic [9:0]  search_threshold;
  logic [9:0]  capture_lead;
  logic [9:0]  min_separation;
  logic        report_strobe;
  logic [51:0] report;
  logic        report_unfinished;
  logic        training_busy;
  logic        estimate_mem_request;
  logic [8:0]  estimate_mem_address;
  logic        estimate_mem_done;
  logic [63:0] estimate_mem_read_data;

  training u_training (
    .clk               (clk_core),
    .rst_n             (datapath_rst_n),
    .scan_en           (scan_en_core),
    .test_mode         (test_mode_core),
    .scan_in           (scan_in_core[3]),
    .scan_out          (scan_out_core[3]),
    .pair_strobe       (pair_strobe),
    .pair_x0           (pair_x0),
    .pair_x1           (pair_x1),
    .pair_seg_start    (pair_seg_start),
    .pair_field_start  (pair_field_start),
    .pair_last_segment (pair_last_segment),
    .locked            (locked),
    .search_threshold  (search_threshold),
    .capture_lead      (capture_lead),
    .min_separation    (min_separation),
    .field_strobe      (field_strobe),
    .report_strobe     (report_strobe),
    .report            (report),
    .report_unfinished (report_unfinished),
    .busy              (training_busy),
    .mem_request       (estimate_mem_request),
    .mem_address       (estimate_mem_address),
    .mem_done          (estimate_mem_done),
    .mem_read_data     (estimate_mem_read_data)
  );

  // ==========================================================================
  // Feedforward filter
  // ==========================================================================

  logic        lms_ff_enable;
  logic        lms_fb_enable;
  logic [3:0]  mu_ff;
  logic [3:0]  mu_fb;
  logic [23:0] ff_sum;
  logic        ff_sum_valid;
  logic        decision_valid;
  logic [2:0]  decision_code;
  logic [7:0]  soft_value;
  logic        error_sign;
  logic        ff_load;
  logic        ff_save;
  logic        ff_image_request;
  logic [5:0]  ff_image_address;
  logic        ff_save_request;
  logic [5:0]  ff_save_address;
  logic [63:0] ff_save_word;
  logic [63:0] image_word;

  // A pair is strobed only while the stream is locked, and the filters take
  // their LMS enables with the strobe. A pair whose strobe loses lock
  // therefore still makes its update.
  feedforward u_feedforward (
    .clk                 (clk_core),
    .rst_n               (datapath_rst_n),
    .test_enable         (scan_en_core),
    .slot                (slot),
    .pair_strobe         (pair_strobe),
    .pair_x0             (pair_x0),
    .pair_x1             (pair_x1),
    .pair_first          (pair_first),
    .lms_enable          (lms_ff_enable),
    .mu_ff               (mu_ff),
    .decision_valid      (decision_valid),
    .error_sign          (error_sign),
    .ff_sum              (ff_sum),
    .ff_sum_valid        (ff_sum_valid),
    .load                (ff_load),
    .image_read_request  (ff_image_request),
    .image_read_address  (ff_image_address),
    .image_word          (image_word),
    .save                (ff_save),
    .save_request        (ff_save_request),
    .save_address        (ff_save_address),
    .save_word           (ff_save_word)
  );

  // ==========================================================================
  // Feedback filter and slicer
  // ==========================================================================

  logic [3:0]  fb_shadow_begin;
  logic [3:0]  fb_window_load;
  logic [3:0]  fb_save_window;
  logic [9:0]  fb_new_start;
  logic        fb_image_request;
  logic [5:0]  fb_image_address;
  logic        fb_save_request;
  logic [5:0]  fb_save_address;
  logic [63:0] fb_save_word;
  logic [39:0] window_starts;
  logic        delay_mem_request;
  logic [8:0]  delay_mem_address;
  logic        delay_mem_done;
  logic [15:0] delay_mem_read_data;

  feedback u_feedback (
    .clk                (clk_core),
    .rst_n              (datapath_rst_n),
    .test_enable        (scan_en_core),
    .slot               (slot),
    .pair_strobe        (pair_strobe),
    .pair_first         (pair_first),
    .lms_enable         (lms_fb_enable),
    .mu_fb              (mu_fb),
    .ff_sum             (ff_sum),
    .ff_sum_valid       (ff_sum_valid),
    .decision_valid     (decision_valid),
    .decision_code      (decision_code),
    .soft_value         (soft_value),
    .error_sign         (error_sign),
    .shadow_begin       (fb_shadow_begin),
    .window_load        (fb_window_load),
    .new_start          (fb_new_start),
    .image_read_request (fb_image_request),
    .image_read_address (fb_image_address),
    .image_word         (image_word),
    .save_window        (fb_save_window),
    .save_request       (fb_save_request),
    .save_address       (fb_save_address),
    .save_word          (fb_save_word),
    .window_starts      (window_starts),
    .mem_request        (delay_mem_request),
    .mem_address        (delay_mem_address),
    .mem_done           (delay_mem_done),
    .mem_read_data      (delay_mem_read_data)
  );

  // ==========================================================================
  // Path tracker and preload store
  // ==========================================================================

  logic        tracker_enable;
  logic [2:0]  weight_rate;
  logic [7:0]  threshold_low;
  logic [7:0]  threshold_high;
  logic [9:0]  lag_tolerance;
  logic [8:0]  swap_segment;
  logic        command_load_a;
  logic        command_load_b;
  logic        command_swap;
  logic [63:0] header_a;
  logic [63:0] header_b;
  logic [7:0]  weight;
  logic        reference_path;
  logic        sequence_busy;
  logic        image_stale;
  logic        load_image;
  logic        save_image;
  logic        header_save;
  logic [63:0] header_word;
  logic        image_mem_request;
  logic        image_mem_write;
  logic        image_mem_select;
  logic [5:0]  image_mem_address;
  logic [63:0] image_mem_write_data;
  logic        image_mem_done;
  logic [63:0] image_mem_read_data;

  path_tracker u_path_tracker (
    .clk               (clk_core),
    .rst_n             (datapath_rst_n),
    .test_enable       (scan_en_core),
    .pair_strobe       (pair_strobe),
    .pair_seg_start    (pair_seg_start),
    .segment_index     (segment_index),
    .locked            (locked),
    .tracker_enable    (tracker_enable),
    .weight_rate       (weight_rate),
    .threshold_low     (threshold_low),
    .threshold_high    (threshold_high),
    .lag_tolerance     (lag_tolerance),
    .swap_segment      (swap_segment),
    .command_load_a    (command_load_a),
    .command_load_b    (command_load_b),
    .command_swap      (command_swap),
    .report_strobe     (report_strobe),
    .report            (report),
    .report_unfinished (report_unfinished),
    .header_a          (header_a),
    .header_b          (header_b),
    .window_starts     (window_starts),
    .weight            (weight),
    .reference_path    (reference_path),
    .sequence_busy     (sequence_busy),
    .image_stale       (image_stale),
    .ff_load           (ff_load),
    .ff_save           (ff_save),
    .fb_shadow_begin   (fb_shadow_begin),
    .fb_window_load    (fb_window_load),
    .fb_save_window    (fb_save_window),
    .fb_new_start      (fb_new_start),
    .load_image        (load_image),
    .save_image        (save_image),
    .header_save       (header_save),
    .header_word       (header_word)
  );

  preload_store u_preload_store (
    .clk                (clk_core),
    .rst_n              (datapath_rst_n),
    .test_enable        (scan_en_core),
    .sequence_busy      (sequence_busy),
    .load_image         (load_image),
    .save_image         (save_image),
    .ff_read_request    (ff_image_request),
    .ff_read_address    (ff_image_address),
    .fb_read_request    (fb_image_request),
    .fb_read_address    (fb_image_address),
    .image_word         (image_word),
    .ff_save_request    (ff_save_request),
    .ff_save_address    (ff_save_address),
    .ff_save_word       (ff_save_word),
    .fb_save_request    (fb_save_request),
    .fb_save_address    (fb_save_address),
    .fb_save_word       (fb_save_word),
    .header_save        (header_save),
    .header_word        (header_word),
    .header_a           (header_a),
    .header_b           (header_b),
    .mem_request        (image_mem_request),
    .mem_write          (image_mem_write),
    .mem_select         (image_mem_select),
    .mem_address        (image_mem_address),
    .mem_write_data     (image_mem_write_data),
    .mem_done           (image_mem_done),
    .mem_read_data      (image_mem_read_data)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        frame_strobe;
  logic        frame_write;
  logic [6:0]  frame_address;
  logic [15:0] frame_data;
  logic [15:0] read_data;
  logic        irq;

  spi_target u_spi_target (
    .spi_clk       (spi_clk_tree),
    .spi_miso_clk  (spi_miso_clk),
    .spi_rst_n     (spi_rst_n),
    .spi_mosi      (spi_mosi_core),
    .spi_miso      (spi_miso_core),
    .clk           (clk_core),
    .core_rst_n    (core_rst_n),
    .test_enable   (scan_en_core),
    .frame_strobe  (frame_strobe),
    .frame_write   (frame_write),
    .frame_address (frame_address),
    .frame_data    (frame_data),
    .read_data     (read_data)
  );

  register_file u_register_file (
    .clk                  (clk_core),
    .core_rst_n           (core_rst_n),
    .datapath_rst_n       (datapath_rst_n),
    .test_enable          (scan_en_core),
    .frame_strobe         (frame_strobe),
    .frame_write          (frame_write),
    .frame_address        (frame_address),
    .frame_data           (frame_data),
    .read_data            (read_data),
    .lms_ff_enable        (lms_ff_enable),
    .lms_fb_enable        (lms_fb_enable),
    .tracker_enable       (tracker_enable),
    .datapath_reset       (datapath_reset),
    .sample_reset         (sample_reset),
    .mu_ff                (mu_ff),
    .mu_fb                (mu_fb),
    .field_length         (field_length),
    .capture_lead         (capture_lead),
    .search_threshold     (search_threshold),
    .min_separation       (min_separation),
    .weight_rate          (weight_rate),
    .threshold_low        (threshold_low),
    .threshold_high       (threshold_high),
    .lag_tolerance        (lag_tolerance),
    .swap_segment         (swap_segment),
    .command_load_a       (command_load_a),
    .command_load_b       (command_load_b),
    .command_swap         (command_swap),
    .locked               (locked),
    .aligned              (aligned),
    .lock_lost            (lock_lost),
    .field_loaded         (field_loaded),
    .reference_path       (reference_path),
    .sequence_busy        (sequence_busy),
    .weight               (weight),
    .image_stale          (image_stale),
    .report_strobe        (report_strobe),
    .report               (report),
    .report_unfinished    (report_unfinished),
    .image_mem_request    (image_mem_request),
    .image_mem_write      (image_mem_write),
    .image_mem_select     (image_mem_select),
    .image_mem_address    (image_mem_address),
    .image_mem_write_data (image_mem_write_data),
    .image_mem_done       (image_mem_done),
    .image_mem_read_data  (image_mem_read_data),
    .delay_mem_request    (delay_mem_request),
    .delay_mem_address    (delay_mem_address),
    .delay_mem_done       (delay_mem_done),
    .delay_mem_read_data  (delay_mem_read_data),
    .estimate_mem_request   (estimate_mem_request),
    .estimate_mem_address   (estimate_mem_address),
    .estimate_mem_done      (estimate_mem_done),
    .estimate_mem_read_data (estimate_mem_read_data),
    .training_busy        (training_busy),
    .irq                  (irq)
  );

  // ==========================================================================
  // FEC output and status
  // ==========================================================================

  fec_port u_fec_port (
    .fec_capture_clk (fec_capture_clk),
    .fec_rst_n       (fec_rst_n),
    .datapath_rst_n  (datapath_rst_n),
    .decision_code   (decision_code),
    .soft_value      (soft_value),
    .symbol_valid    (symbol_valid),
    .seg_sync        (symbol_seg_sync),
    .field_sync      (symbol_field_sync),
    .fec_decision    (fec_decision_core),
    .fec_soft        (fec_soft_core),
    .fec_seg_sync    (fec_seg_sync_core),
    .fec_field_sync  (fec_field_sync_core),
    .fec_valid       (fec_valid_core)
  );

  status_port u_status_port (
    .clk        (clk_core),
    .core_rst_n (core_rst_n),
    .locked     (locked),
    .irq        (irq),
    .sts_lock   (sts_lock_core),
    .sts_irq    (sts_irq_core)
  );

  // Scan chains 0 to 2 are stitched after placement, and chain 3 continues
  // from the partition's scan output there. The layout ends each chain on a
  // gate with scan_en (a NAND and an inverter) placed beside the chain's scan
  // output pad, so that the scan outputs read 0 in functional mode (from
  // release 2.1).
  assign scan_out_core[2:0] = 3'b000;

endmodule
