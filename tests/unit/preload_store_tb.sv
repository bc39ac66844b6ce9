// ============================================================================
// preload_store_tb.sv : image access from the host and the sequence
// ============================================================================

`timescale 1ns/1ps

module preload_store_tb;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic datapath_rst_n = 1'b0;

  always #4.646 clk = ~clk;

  // frames straight into the register file
  logic        frame_strobe = 1'b0;
  logic        frame_write = 1'b0;
  logic [6:0]  frame_address = '0;
  logic [15:0] frame_data = '0;
  logic [15:0] read_data;

  // sequence side
  logic        sequence_busy = 1'b0;
  logic        load_image = 1'b0;
  logic        save_image = 1'b0;
  logic        ff_read_request = 1'b0;
  logic [5:0]  ff_read_address = '0;
  logic        fb_read_request = 1'b0;
  logic [5:0]  fb_read_address = '0;
  logic [63:0] image_word;
  logic        ff_save_request = 1'b0;
  logic [5:0]  ff_save_address = '0;
  logic [63:0] ff_save_word = '0;
  logic        fb_save_request = 1'b0;
  logic [5:0]  fb_save_address = '0;
  logic [63:0] fb_save_word = '0;
  logic        header_save = 1'b0;
  logic [63:0] header_word = '0;
  logic [63:0] header_a;
  logic [63:0] header_b;

  logic        image_mem_request;
  logic        image_mem_write;
  logic        image_mem_select;
  logic [5:0]  image_mem_address;
  logic [63:0] image_mem_write_data;
  logic        image_mem_done;
  logic [63:0] image_mem_read_data;
  logic        delay_mem_request;
  logic [8:0]  delay_mem_address;
  logic        estimate_mem_request;
  logic [8:0]  estimate_mem_address;
  logic        irq;

  int errors = 0;
  int checks = 0;
  int delay_requests = 0;

  // ==========================================================================
  // Units
  // ==========================================================================

  preload_store u_preload_store (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .test_enable     (1'b0),
    .sequence_busy   (sequence_busy),
    .load_image      (load_image),
    .save_image      (save_image),
    .ff_read_request (ff_read_request),
    .ff_read_address (ff_read_address),
    .fb_read_request (fb_read_request),
    .fb_read_address (fb_read_address),
    .image_word      (image_word),
    .ff_save_request (ff_save_request),
    .ff_save_address (ff_save_address),
    .ff_save_word    (ff_save_word),
    .fb_save_request (fb_save_request),
    .fb_save_address (fb_save_address),
    .fb_save_word    (fb_save_word),
    .header_save     (header_save),
    .header_word     (header_word),
    .header_a        (header_a),
    .header_b        (header_b),
    .mem_request     (image_mem_request),
    .mem_write       (image_mem_write),
    .mem_select      (image_mem_select),
    .mem_address     (image_mem_address),
    .mem_write_data  (image_mem_write_data),
    .mem_done        (image_mem_done),
    .mem_read_data   (image_mem_read_data)
  );

  register_file u_register_file (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .datapath_rst_n         (datapath_rst_n),
    .test_enable            (1'b0),
    .frame_strobe           (frame_strobe),
    .frame_write            (frame_write),
    .frame_address          (frame_address),
    .frame_data             (frame_data),
    .read_data              (read_data),
    .lms_ff_enable          (),
    .lms_fb_enable          (),
    .tracker_enable         (),
    .datapath_reset         (),
    .sample_reset           (),
    .mu_ff                  (),
    .mu_fb                  (),
    .field_length           (),
    .capture_lead           (),
    .search_threshold       (),
    .min_separation         (),
    .weight_rate            (),
    .threshold_low          (),
    .threshold_high         (),
    .lag_tolerance          (),
    .swap_segment           (),
    .command_load_a         (),
    .command_load_b         (),
    .command_swap           (),
    .locked                 (1'b1),
    .aligned                (1'b1),
    .lock_lost              (1'b0),
    .field_loaded           (1'b0),
    .reference_path         (1'b0),
    .sequence_busy          (sequence_busy),
    .weight                 (8'd0),
    .image_stale            (1'b0),
    .report_strobe          (1'b0),
    .report                 (52'd0),
    .report_unfinished      (1'b0),
    .image_mem_request      (image_mem_request),
    .image_mem_write        (image_mem_write),
    .image_mem_select       (image_mem_select),
    .image_mem_address      (image_mem_address),
    .image_mem_write_data   (image_mem_write_data),
    .image_mem_done         (image_mem_done),
    .image_mem_read_data    (image_mem_read_data),
    .delay_mem_request      (delay_mem_request),
    .delay_mem_address      (delay_mem_address),
    .delay_mem_done         (1'b0),
    .delay_mem_read_data    (16'd0),
    .estimate_mem_request   (estimate_mem_request),
    .estimate_mem_address   (estimate_mem_address),
    .estimate_mem_done      (1'b0),
    .estimate_mem_read_data (64'd0),
    .training_busy          (1'b0),
    .irq                    (irq)
  );

  always @(posedge clk) begin
    if (delay_mem_request) begin
      delay_requests++;
    end
  end

  // ==========================================================================
  // Host access
  // ==========================================================================

  task automatic frame(input logic write, input logic [6:0] address, input logic [15:0] data);
    @(posedge clk);
    frame_strobe  <= 1'b1;
    frame_write   <= write;
    frame_address <= address;
    frame_data    <= data;
    @(posedge clk);
    frame_strobe  <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    frame(1'b0, address, 16'd0);
    data = read_data;
  endtask

  task automatic wait_memory();
    logic [15:0] status;
    for (int i = 0; i < 100; i++) begin
      read_register(7'h02, status);
      if (!status[5]) begin
        return;
      end
    end
    errors++;
    $display("FAIL memory busy did not clear");
  endtask

  task automatic write_word(input logic select, input logic [5:0] address, input logic [63:0] word);
    frame(1'b1, 7'h18, {15'd0, select});
    frame(1'b1, 7'h19, {10'd0, address});
    for (int i = 0; i < 4; i++) begin
      frame(1'b1, 7'h1A + 7'(i), word[16*i +: 16]);
    end
    frame(1'b1, 7'h1E, 16'h0001);
    wait_memory();
  endtask

  task automatic read_word(input logic select, input logic [5:0] address, output logic [63:0] word);
    logic [15:0] data;
    frame(1'b1, 7'h18, {15'd0, select});
    frame(1'b1, 7'h19, {10'd0, address});
    frame(1'b1, 7'h1E, 16'h0000);
    wait_memory();
    for (int i = 0; i < 4; i++) begin
      read_register(7'h1A + 7'(i), data);
      word[16*i +: 16] = data;
    end
  endtask

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: 0x%0h, expected 0x%0h", what, seen, expected);
    end
  endtask

  function automatic logic [63:0] pattern(input int image, input int address);
    return {16'(image), 16'(address), 32'hC0DE0000 + 32'(address * 7 + image)};
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [63:0] word;
  logic [15:0] data;

  initial begin
    repeat (3) @(posedge clk);
    core_rst_n <= 1'b1;
    datapath_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // write both images and read them back
    for (int image = 0; image < 2; image++) begin
      for (int address = 0; address < 64; address += 9) begin
        write_word(1'(image), 6'(address), pattern(image, address));
      end
    end
    for (int image = 0; image < 2; image++) begin
      for (int address = 0; address < 64; address += 9) begin
        read_word(1'(image), 6'(address), word);
        check($sformatf("image %0d word %0d", image, address), word, pattern(image, address));
      end
    end
    read_register(7'h19, data);
    check("address after a read of word 63", data, 16'd64);

    // header cache
    write_word(1'b1, 6'd63, 64'h8000_0123_00AB_CDEF);
    check("header_b after a host write", header_b, 64'h8000_0123_00AB_CDEF & 64'h83FF_00FF_FFFF_FFFF);
    check("header_a untouched", header_a, pattern(0, 63) & 64'h83FF_00FF_FFFF_FFFF);

    // sequence reads from load_image, three cycles after the request
    @(posedge clk);
    load_image      <= 1'b1;
    fb_read_request <= 1'b1;
    fb_read_address <= 6'd18;
    @(posedge clk);
    fb_read_request <= 1'b0;
    repeat (2) @(posedge clk);
    #1 check("image_word from image B", image_word, pattern(1, 18));

    // saves and header go to save_image
    @(posedge clk);
    sequence_busy   <= 1'b1;
    save_image      <= 1'b0;
    ff_save_request <= 1'b1;
    ff_save_address <= 6'd27;
    ff_save_word    <= 64'h1111_2222_3333_4444;
    header_save     <= 1'b1;
    header_word     <= {1'b1, 5'd0, 10'd77, 8'd0, 40'h12_3456_789A};
    @(posedge clk);
    header_save     <= 1'b0;
    ff_save_address <= 6'd28;
    ff_save_word    <= 64'h5555_6666_7777_8888;
    @(posedge clk);
    ff_save_request <= 1'b0;
    repeat (3) @(posedge clk);
    check("header_a after header_save", header_a, {1'b1, 5'd0, 10'd77, 8'd0, 40'h12_3456_789A});

    // a host read waits for the sequence
    frame(1'b1, 7'h18, 16'd0);
    frame(1'b1, 7'h19, 16'd27);
    frame(1'b1, 7'h1E, 16'h0000);
    repeat (50) @(posedge clk);
    read_register(7'h02, data);
    check("memory busy during a sequence", data[5], 1'b1);
    sequence_busy <= 1'b0;
    wait_memory();
    read_register(7'h1A, data);
    check("saved word, low part", data, 16'h4444);
    read_word(1'b0, 6'd28, word);
    check("second saved word", word, 64'h5555_6666_7777_8888);
    read_word(1'b0, 6'd63, word);
    check("header word in image A", word, {1'b1, 5'd0, 10'd77, 8'd0, 40'h12_3456_789A});

    // read-only memory and refusal in datapath reset
    frame(1'b1, 7'h18, 16'd2);
    frame(1'b1, 7'h19, 16'd5);
    frame(1'b1, 7'h1E, 16'h0001);
    read_register(7'h19, data);
    check("delay-line write makes no access", {delay_requests, data}, {32'd0, 16'd6});
    @(posedge clk);
    datapath_rst_n <= 1'b0;
    frame(1'b1, 7'h18, 16'd0);
    frame(1'b1, 7'h1E, 16'h0000);
    read_register(7'h03, data);
    check("memory refused in reset", data, 16'h0010);
    read_register(7'h02, data);
    check("not busy after a refusal", data[5], 1'b0);
    read_register(7'h19, data);
    check("address kept after a refusal", data, 16'd6);
    check("header cache cleared by reset", header_a, 64'd0);
    datapath_rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    read_word(1'b0, 6'd27, word);
    check("image kept through reset", word, 64'h1111_2222_3333_4444);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("preload store test failed");
    end
    $finish;
  end

endmodule
