// ============================================================================
// register_file.sv : control registers, interrupts and memory access
// ============================================================================

module register_file (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        datapath_rst_n,
  input  logic        test_enable,
  input  logic        frame_strobe,
  input  logic        frame_write,
  input  logic [6:0]  frame_address,
  input  logic [15:0] frame_data,
  output logic [15:0] read_data,
  output logic        lms_ff_enable,
  output logic        lms_fb_enable,
  output logic        tracker_enable,
  output logic        datapath_reset,
  output logic        sample_reset,
  output logic [3:0]  mu_ff,
  output logic [3:0]  mu_fb,
  output logic [8:0]  field_length,
  output logic [9:0]  capture_lead,
  output logic [9:0]  search_threshold,
  output logic [9:0]  min_separation,
  output logic [2:0]  weight_rate,
  output logic [7:0]  threshold_low,
  output logic [7:0]  threshold_high,
  output logic [9:0]  lag_tolerance,
  output logic [8:0]  swap_segment,
  output logic        command_load_a,
  output logic        command_load_b,
  output logic        command_swap,
  input  logic        locked,
  input  logic        aligned,
  input  logic        lock_lost,
  input  logic        field_loaded,
  input  logic        reference_path,
  input  logic        sequence_busy,
  input  logic [7:0]  weight,
  input  logic        image_stale,
  input  logic        report_strobe,
  input  logic [51:0] report,
  input  logic        report_unfinished,
  output logic        image_mem_request,
  output logic        image_mem_write,
  output logic        image_mem_select,
  output logic [5:0]  image_mem_address,
  output logic [63:0] image_mem_write_data,
  input  logic        image_mem_done,
  input  logic [63:0] image_mem_read_data,
  output logic        delay_mem_request,
  output logic [8:0]  delay_mem_address,
  input  logic        delay_mem_done,
  input  logic [15:0] delay_mem_read_data,
  output logic        estimate_mem_request,
  output logic [8:0]  estimate_mem_address,
  input  logic        estimate_mem_done,
  input  logic [63:0] estimate_mem_read_data,
  input  logic        training_busy,
  output logic        irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] ADDRESS_ID               = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL          = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS           = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ              = 7'h03;
  localparam logic [6:0] ADDRESS_STEP             = 7'h04;
  localparam logic [6:0] ADDRESS_FIELD_LENGTH     = 7'h05;
  localparam logic [6:0] ADDRESS_CAPTURE_LEAD     = 7'h06;
  localparam logic [6:0] ADDRESS_SEARCH_THRESHOLD = 7'h07;
  localparam logic [6:0] ADDRESS_MIN_SEPARATION   = 7'h08;
  localparam logic [6:0] ADDRESS_WEIGHT_RATE      = 7'h09;
  localparam logic [6:0] ADDRESS_THRESHOLDS       = 7'h0A;
  localparam logic [6:0] ADDRESS_LAG_TOLERANCE    = 7'h0B;
  localparam logic [6:0] ADDRESS_SWAP_SEGMENT     = 7'h0C;
  localparam logic [6:0] ADDRESS_WEIGHT           = 7'h0D;
  localparam logic [6:0] ADDRESS_EARLY_LAG        = 7'h0E;
  localparam logic [6:0] ADDRESS_EARLY_MAGNITUDE  = 7'h0F;
  localparam logic [6:0] ADDRESS_LATE_LAG         = 7'h10;
  localparam logic [6:0] ADDRESS_LATE_MAGNITUDE   = 7'h11;
  localparam logic [6:0] ADDRESS_COMMAND          = 7'h12;
  localparam logic [6:0] ADDRESS_MEM_SELECT       = 7'h18;
  localparam logic [6:0] ADDRESS_MEM_ADDRESS      = 7'h19;
  localparam logic [6:0] ADDRESS_MEM_DATA0        = 7'h1A;
  localparam logic [6:0] ADDRESS_MEM_DATA1        = 7'h1B;
  localparam logic [6:0] ADDRESS_MEM_DATA2        = 7'h1C;
  localparam logic [6:0] ADDRESS_MEM_DATA3        = 7'h1D;
  localparam logic [6:0] ADDRESS_MEM_COMMAND      = 7'h1E;

  localparam logic [15:0] CHIP_ID = 16'h1E0D;

  localparam logic [1:0] SELECT_IMAGE_A  = 2'd0;
  localparam logic [1:0] SELECT_IMAGE_B  = 2'd1;
  localparam logic [1:0] SELECT_DELAY    = 2'd2;
  localparam logic [1:0] SELECT_ESTIMATE = 2'd3;

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = frame_strobe &  frame_write;
  assign read_strobe  = frame_strobe & ~frame_write;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic       irq_enable;
  logic       memory_busy;
  logic [3:0] mu_fb_field;
  logic [8:0] field_length_field;
  logic       config_clk;

  // The fields read back as written, and act within their ranges.
  assign mu_fb        = (mu_fb_field > 4'd8) ? 4'd8 : mu_fb_field;
  assign field_length = (field_length_field < 9'd6) ? 9'd6 : field_length_field;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lms_ff_enable      <= 1'b1;
      lms_fb_enable      <= 1'b1;
      tracker_enable     <= 1'b0;
      datapath_reset     <= 1'b0;
      sample_reset       <= 1'b0;
      irq_enable         <= 1'b0;
      mu_ff              <= 4'd6;
      mu_fb_field        <= 4'd0;
      field_length_field <= 9'd313;
      capture_lead       <= 10'd16;
      search_threshold   <= 10'd150;
      min_separation     <= 10'd8;
      weight_rate        <= 3'd2;
      threshold_low      <= 8'd96;
      threshold_high     <= 8'd160;
      lag_tolerance      <= 10'd4;
      swap_segment       <= 9'd6;
    end else begin
      case (frame_address)
        ADDRESS_CONTROL: begin
          lms_ff_enable  <= frame_data[0];
          lms_fb_enable  <= frame_data[1];
          tracker_enable <= frame_data[2];
          datapath_reset <= frame_data[3];
          sample_reset   <= frame_data[4];
          irq_enable     <= frame_data[5];
        end
        ADDRESS_STEP: begin
          mu_ff <= frame_data[3:0];
          mu_fb_field <= frame_data[11:8];
        end
        ADDRESS_FIELD_LENGTH:     field_length_field <= frame_data[8:0];
        ADDRESS_CAPTURE_LEAD:     capture_lead     <= frame_data[9:0];
        ADDRESS_SEARCH_THRESHOLD: search_threshold <= frame_data[9:0];
        ADDRESS_MIN_SEPARATION:   min_separation   <= frame_data[9:0];
        ADDRESS_WEIGHT_RATE:      weight_rate      <= frame_data[2:0];
        ADDRESS_THRESHOLDS: begin
          threshold_low  <= frame_data[7:0];
          threshold_high <= frame_data[15:8];
        end
        ADDRESS_LAG_TOLERANCE:    lag_tolerance    <= frame_data[9:0];
        ADDRESS_SWAP_SEGMENT:     swap_segment     <= frame_data[8:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_load_a <= 1'b0;
      command_load_b <= 1'b0;
      command_swap   <= 1'b0;
    end else begin
      command_load_a <= write_strobe && frame_address == ADDRESS_COMMAND && frame_data[0];
      command_load_b <= write_strobe && frame_address == ADDRESS_COMMAND && frame_data[1];
      command_swap   <= write_strobe && frame_address == ADDRESS_COMMAND && frame_data[2];
    end
  end

  // ==========================================================================
  // Last path report
  // ==========================================================================

  logic        report_taken;
  logic        report_valid;
  logic [9:0]  early_lag;
  logic [15:0] early_magnitude;
  logic [9:0]  late_lag;
  logic [15:0] late_magnitude;
  logic        report_clk;

  assign report_taken = report_strobe & ~report_unfinished;

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_taken),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      report_valid    <= 1'b0;
      early_lag       <= '0;
      early_magnitude <= '0;
      late_lag        <= '0;
      late_magnitude  <= '0;
    end else begin
      report_valid    <= 1'b1;
      early_lag       <= report[51:42];
      early_magnitude <= report[41:26];
      late_lag        <= report[25:16];
      late_magnitude  <= report[15:0];
    end
  end

  // ==========================================================================
  // Memory access
  // ==========================================================================

  logic       datapath_ready;
  logic [1:0] memory_select;
  logic [8:0] memory_address;
  logic [15:0] memory_data [4];
  logic       memory_command;
  logic       memory_read;
  logic       memory_write;
  logic       memory_writable;
  logic       memory_start;
  logic       memory_skip;
  logic       memory_refused;
  logic       memory_command_busy;
  logic       memory_done;
  logic       memory_abort;
  logic       access_write;
  logic       access_pending;
  logic       access_issue;
  logic       config_write;
  logic       address_enable;
  logic       address_clk;

  // datapath_rst_n falls asynchronously to clk
  synchronizer u_datapath_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (datapath_rst_n),
    .data_out (datapath_ready)
  );

  assign memory_command      = write_strobe && frame_address == ADDRESS_MEM_COMMAND && !memory_busy;
  assign memory_command_busy = write_strobe && frame_address == ADDRESS_MEM_COMMAND && memory_busy;
  assign memory_write    = memory_command & frame_data[0];
  assign memory_read     = memory_command & ~frame_data[0];
  assign memory_writable = ~memory_select[1];

  // A write to a read-only memory makes no access but still moves the
  // address on. A command while busy is ignored and raises memory refused.
  assign memory_start   = (memory_read | (memory_write & memory_writable)) & datapath_ready;
  assign memory_skip    = memory_write & ~memory_writable & datapath_ready;
  assign memory_refused = memory_command & ~datapath_ready;

  always_comb begin
    case (memory_select)
      SELECT_IMAGE_A:  memory_done = image_mem_done;
      SELECT_IMAGE_B:  memory_done = image_mem_done;
      SELECT_DELAY:    memory_done = delay_mem_done;
      default:         memory_done = estimate_mem_done;
    endcase
  end

  // An access whose memory falls into reset never gets its done pulse.
  assign memory_abort = memory_busy & ~memory_done & ~datapath_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_busy  <= 1'b0;
      access_write <= 1'b0;
    end else if (memory_start) begin
      memory_busy  <= 1'b1;
      access_write <= memory_write;
    end else if (memory_done | memory_abort) begin
      memory_busy  <= 1'b0;
    end
  end

  // An estimate access is held back while the training estimator owns its
  // memory, so that the request never waits inside the partition.
  assign access_issue = access_pending & ((memory_select != SELECT_ESTIMATE) | ~training_busy);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_pending <= 1'b0;
    end else if (memory_start) begin
      access_pending <= 1'b1;
    end else if (access_issue | memory_abort) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      image_mem_request    <= 1'b0;
      delay_mem_request    <= 1'b0;
      estimate_mem_request <= 1'b0;
    end else begin
      image_mem_request    <= access_issue & ~memory_select[1];
      delay_mem_request    <= access_issue & (memory_select == SELECT_DELAY);
      estimate_mem_request <= access_issue & (memory_select == SELECT_ESTIMATE);
    end
  end

  assign image_mem_write      = access_write;
  assign image_mem_select     = memory_select[0];
  assign image_mem_address    = memory_address[5:0];
  assign image_mem_write_data = {memory_data[3], memory_data[2], memory_data[1], memory_data[0]};
  assign delay_mem_address    = memory_address;
  assign estimate_mem_address = memory_address;

  // The access registers ignore host writes while an access is under way,
  // so the request sees the same address and data until its done pulse.
  assign config_write = write_strobe & ~memory_busy;

  assign address_enable = (memory_busy && memory_done) || memory_skip ||
                          (config_write && frame_address == ADDRESS_MEM_SELECT) ||
                          (config_write && frame_address == ADDRESS_MEM_ADDRESS);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_select  <= '0;
      memory_address <= '0;
    end else if ((memory_busy && memory_done) || memory_skip) begin
      memory_address <= memory_address + 9'd1;
    end else if (config_write && frame_address == ADDRESS_MEM_SELECT) begin
      memory_select  <= frame_data[1:0];
    end else if (config_write && frame_address == ADDRESS_MEM_ADDRESS) begin
      memory_address <= frame_data[8:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_memory_data
    logic [15:0] read_word;
    logic        word_read;
    logic        word_enable;
    logic        word_clk;

    always_comb begin
      case (memory_select)
        SELECT_DELAY:    read_word = (i == 0) ? delay_mem_read_data : 16'd0;
        SELECT_ESTIMATE: read_word = estimate_mem_read_data[16*i +: 16];
        default:         read_word = image_mem_read_data[16*i +: 16];
      endcase
    end

    assign word_read   = memory_busy && memory_done && !access_write;
    assign word_enable = word_read || (config_write && frame_address == ADDRESS_MEM_DATA0 + 7'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        memory_data[i] <= '0;
      end else if (word_read) begin
        memory_data[i] <= read_word;
      end else begin
        memory_data[i] <= frame_data;
      end
    end
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  localparam int IRQ_BITS = 5;

  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_clear;

  assign irq_events = {memory_refused | memory_abort | memory_command_busy, report_unfinished, lock_lost, report_taken,
                       image_stale};
  assign irq_clear  = (write_strobe && frame_address == ADDRESS_IRQ) ? frame_data[IRQ_BITS-1:0] : '0;

  // an event in the cycle of its clear keeps the bit set
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  assign irq = irq_enable & |irq_status;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] read_value;
  logic        read_clk;

  always_comb begin
    case (frame_address)
      ADDRESS_ID:               read_value = CHIP_ID;
      ADDRESS_CONTROL:          read_value = {10'd0, irq_enable, sample_reset, datapath_reset,
                                              tracker_enable, lms_fb_enable, lms_ff_enable};
      ADDRESS_STATUS:           read_value = {9'd0, field_loaded, memory_busy, report_valid,
                                              sequence_busy, reference_path, aligned, locked};
      ADDRESS_IRQ:              read_value = {11'd0, irq_status};
      ADDRESS_STEP:             read_value = {4'd0, mu_fb_field, 4'd0, mu_ff};
      ADDRESS_FIELD_LENGTH:     read_value = {7'd0, field_length_field};
      ADDRESS_CAPTURE_LEAD:     read_value = {6'd0, capture_lead};
      ADDRESS_SEARCH_THRESHOLD: read_value = {6'd0, search_threshold};
      ADDRESS_MIN_SEPARATION:   read_value = {6'd0, min_separation};
      ADDRESS_WEIGHT_RATE:      read_value = {13'd0, weight_rate};
      ADDRESS_THRESHOLDS:       read_value = {threshold_high, threshold_low};
      ADDRESS_LAG_TOLERANCE:    read_value = {6'd0, lag_tolerance};
      ADDRESS_SWAP_SEGMENT:     read_value = {7'd0, swap_segment};
      ADDRESS_WEIGHT:           read_value = {8'd0, weight};
      ADDRESS_EARLY_LAG:        read_value = {6'd0, early_lag};
      ADDRESS_EARLY_MAGNITUDE:  read_value = early_magnitude;
      ADDRESS_LATE_LAG:         read_value = {6'd0, late_lag};
      ADDRESS_LATE_MAGNITUDE:   read_value = late_magnitude;
      ADDRESS_MEM_SELECT:       read_value = {14'd0, memory_select};
      ADDRESS_MEM_ADDRESS:      read_value = {7'd0, memory_address};
      ADDRESS_MEM_DATA0:        read_value = memory_data[0];
      ADDRESS_MEM_DATA1:        read_value = memory_data[1];
      ADDRESS_MEM_DATA2:        read_value = memory_data[2];
      ADDRESS_MEM_DATA3:        read_value = memory_data[3];
      default:                  read_value = 16'd0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
