// ============================================================================
// register_port_tb.sv : SPI frames into the register file
// ============================================================================

`timescale 1ns/1ps

module register_port_tb;

  localparam real CLK_HALF = 4.646;
  localparam real SPI_HALF = 50.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic        core_rst_n;
  logic        spi_rst_n;
  logic        armed;
  logic [1:0]  core_sync;
  logic [1:0]  cs_high_cycles;

  logic        frame_strobe;
  logic        frame_write;
  logic [6:0]  frame_address;
  logic [15:0] frame_data;
  logic [15:0] read_data;

  logic        image_stale = 1'b0;
  logic        lock_lost = 1'b0;
  logic        report_strobe = 1'b0;
  logic [51:0] report = '0;
  logic        report_unfinished = 1'b0;
  logic        image_done = 1'b0;

  logic        lms_ff_enable;
  logic        lms_fb_enable;
  logic        tracker_enable;
  logic        datapath_reset;
  logic        sample_reset;
  logic [3:0]  mu_ff;
  logic [3:0]  mu_fb;
  logic [8:0]  field_length;
  logic [9:0]  capture_lead;
  logic [9:0]  search_threshold;
  logic [9:0]  min_separation;
  logic [2:0]  weight_rate;
  logic [7:0]  threshold_low;
  logic [7:0]  threshold_high;
  logic [9:0]  lag_tolerance;
  logic [8:0]  swap_segment;
  logic        command_load_a;
  logic        command_load_b;
  logic        command_swap;
  logic        image_mem_request;
  logic        image_mem_write;
  logic        image_mem_select;
  logic [5:0]  image_mem_address;
  logic [63:0] image_mem_write_data;
  logic        delay_mem_request;
  logic [8:0]  delay_mem_address;
  logic        estimate_mem_request;
  logic [8:0]  estimate_mem_address;
  logic        irq;

  int errors = 0;
  int checks = 0;
  int swap_pulses = 0;
  int strobes = 0;
  int strobes_before;
  int cycle = 0;
  int strobe_cycle;
  int done_cycle;
  int image_requests = 0;
  int requests_before;
  int first_strobe;

  always #(CLK_HALF) clk = ~clk;

  // ==========================================================================
  // Reset and arming as clock_reset builds them
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync <= '0;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
    end
  end

  assign core_rst_n = core_sync[1];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cs_high_cycles <= '0;
      armed          <= 1'b0;
    end else if (!spi_cs_n && cs_high_cycles != 2'd3) begin
      cs_high_cycles <= '0;
    end else if (cs_high_cycles != 2'd3) begin
      cs_high_cycles <= cs_high_cycles + 2'd1;
    end else begin
      armed          <= 1'b1;
    end
  end

  assign spi_rst_n = armed & ~spi_cs_n;

  // ==========================================================================
  // Units
  // ==========================================================================

  spi_target u_spi_target (
    .spi_clk       (spi_sclk),
    .spi_miso_clk  (~spi_sclk),
    .spi_rst_n     (spi_rst_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_enable   (1'b0),
    .frame_strobe  (frame_strobe),
    .frame_write   (frame_write),
    .frame_address (frame_address),
    .frame_data    (frame_data),
    .read_data     (read_data)
  );

  register_file u_register_file (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .datapath_rst_n         (core_rst_n),
    .test_enable            (1'b0),
    .frame_strobe           (frame_strobe),
    .frame_write            (frame_write),
    .frame_address          (frame_address),
    .frame_data             (frame_data),
    .read_data              (read_data),
    .lms_ff_enable          (lms_ff_enable),
    .lms_fb_enable          (lms_fb_enable),
    .tracker_enable         (tracker_enable),
    .datapath_reset         (datapath_reset),
    .sample_reset           (sample_reset),
    .mu_ff                  (mu_ff),
    .mu_fb                  (mu_fb),
    .field_length           (field_length),
    .capture_lead           (capture_lead),
    .search_threshold       (search_threshold),
    .min_separation         (min_separation),
    .weight_rate            (weight_rate),
    .threshold_low          (threshold_low),
    .threshold_high         (threshold_high),
    .lag_tolerance          (lag_tolerance),
    .swap_segment           (swap_segment),
    .command_load_a         (command_load_a),
    .command_load_b         (command_load_b),
    .command_swap           (command_swap),
    .locked                 (1'b1),
    .aligned                (1'b0),
    .lock_lost              (lock_lost),
    .field_loaded           (1'b1),
    .reference_path         (1'b0),
    .sequence_busy          (1'b0),
    .weight                 (8'h5A),
    .image_stale            (image_stale),
    .report_strobe          (report_strobe),
    .report                 (report),
    .report_unfinished      (report_unfinished),
    .image_mem_request      (image_mem_request),
    .image_mem_write        (image_mem_write),
    .image_mem_select       (image_mem_select),
    .image_mem_address      (image_mem_address),
    .image_mem_write_data   (image_mem_write_data),
    .image_mem_done         (image_done),
    .image_mem_read_data    (64'd0),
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

  // Cycle n ends at the n-th clk edge, and each record names the cycle in
  // which its signal was high.
  always @(posedge clk) begin
    cycle++;
    if (command_swap) begin
      swap_pulses++;
    end
    if (frame_strobe) begin
      strobes++;
      strobe_cycle = cycle;
    end
    if (image_done) begin
      done_cycle = cycle;
    end
    if (image_mem_request) begin
      image_requests++;
    end
  end

  // ==========================================================================
  // SPI host
  // ==========================================================================

  logic [15:0] miso_word;
  int          miso_stray;

  // Sends the top bit_total bits of frame, MSB first, and collects spi_miso
  // at each rising edge as the host would.
  task automatic send_frame(input logic [63:0] frame, input int bit_total, input real cs_high);
    miso_word  = '0;
    miso_stray = 0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = 0; i < bit_total; i++) begin
      spi_mosi = frame[bit_total - 1 - i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if (i >= 8 && i < 24) begin
        miso_word = {miso_word[14:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        miso_stray++;
      end
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(cs_high);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    send_frame({8'd0, 1'b1, address, data}, 24, 100.0);
  endtask

  // The value comes out in the next frame, which reads ID.
  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    send_frame({8'd0, 1'b0, address, 16'd0}, 24, 100.0);
    send_frame({8'd0, 1'b0, 7'h00, 16'd0}, 24, 100.0);
    data = miso_word;
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: 0x%0h, expected 0x%0h", what, seen, expected);
    end
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected, input string what = "");
    logic [15:0] data;
    read_register(address, data);
    check($sformatf("%sregister 0x%02h", what, address), data, expected);
    check($sformatf("spi_miso outside data bits, register 0x%02h", address), miso_stray, 0);
  endtask

  // ==========================================================================
  // Memory commands against the end of an access
  // ==========================================================================

  // A frame started 1 ns after a clk edge always strobes the same number of
  // edges later, so a done pulse can be placed on a cycle relative to it.
  int strobe_edges;

  task automatic measure_strobe();
    @(posedge clk);
    #1;
    fork
      send_frame({8'd0, 1'b1, 7'h03, 16'h0000}, 24, 100.0);
      begin
        strobe_edges = 0;
        while (frame_strobe !== 1'b1) begin
          @(posedge clk);
          #1;
          strobe_edges++;
        end
      end
    join
  endtask

  // MEM_COMMAND frame whose strobe comes `offset` cycles after the one
  // cycle of image_mem_done that ends the pending access
  task automatic command_after_done(input logic [15:0] command, input int offset);
    @(posedge clk);
    #1;
    fork
      send_frame({8'd0, 1'b1, 7'h1E, command}, 24, 100.0);
      begin
        repeat (strobe_edges - offset) @(posedge clk);
        #1;
        image_done = 1'b1;
        @(posedge clk);
        #1;
        image_done = 1'b0;
      end
    join
    check($sformatf("done pulse %0d cycles before the strobe", offset), strobe_cycle - done_cycle, offset);
  endtask

  task automatic answer_access();
    @(posedge clk);
    #1;
    image_done = 1'b1;
    @(posedge clk);
    #1;
    image_done = 1'b0;
  endtask

  task automatic check_memory_registers(input logic [15:0] expected [6], input string what);
    for (int i = 0; i < 6; i++) begin
      check_register(7'(7'h18 + i), expected[i], what);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [15:0] reset_values [32];
  logic [15:0] value;
  logic [15:0] held [6];

  initial begin
    foreach (reset_values[i]) begin
      reset_values[i] = 16'h0000;
    end
    reset_values[7'h00] = 16'h1E0D;
    reset_values[7'h01] = 16'h0003;
    reset_values[7'h02] = 16'h0041;
    reset_values[7'h04] = 16'h0006;
    reset_values[7'h05] = 16'd313;
    reset_values[7'h06] = 16'd16;
    reset_values[7'h07] = 16'd150;
    reset_values[7'h08] = 16'd8;
    reset_values[7'h09] = 16'd2;
    reset_values[7'h0A] = 16'hA060;
    reset_values[7'h0B] = 16'd4;
    reset_values[7'h0C] = 16'd6;
    reset_values[7'h0D] = 16'h005A;

    // frame during rst_n
    #200;
    write_register(7'h01, 16'h003C);
    rst_n = 1'b1;
    #200;

    // first frame after rst_n, bit 1 is the write bit
    write_register(7'h06, 16'h0155);
    check("first frame after rst_n", capture_lead, 10'h155);
    check("frame during rst_n ignored", {tracker_enable, datapath_reset, sample_reset}, 3'b000);
    write_register(7'h06, 16'd16);

    // reset values, reads back to back
    for (int address = 0; address < 32; address++) begin
      check_register(7'(address), reset_values[address]);
    end
    check_register(7'h00, 16'h1E0D, "ID of release 3.0, ");

    // frames with 23, 25 and 48 bits
    strobes_before = strobes;
    send_frame({9'd0, 1'b1, 7'h06, 15'h0123}, 23, 100.0);
    check("23-bit frame ignored", capture_lead, 10'd16);
    send_frame({7'd0, 1'b1, 7'h06, 16'h0123, 1'b1}, 25, 100.0);
    check("25-bit frame ignored", capture_lead, 10'd16);
    check("spi_miso after the data bits", miso_stray, 0);
    send_frame({1'b1, 7'h06, 16'h0124, 1'b1, 7'h06, 16'h0125}, 48, 100.0);
    check("48-bit frame ignored", capture_lead, 10'd16);
    check("no strobe for a wrong length", strobes, strobes_before);
    write_register(7'h06, 16'h0077);
    check("24-bit frame after a long one", capture_lead, 10'h077);
    check("one strobe for 24 bits", strobes, strobes_before + 1);

    // spi_cs_n high for 3 core cycles between frames
    send_frame({8'd0, 1'b1, 7'h08, 16'h0011}, 24, 3 * 2 * CLK_HALF);
    send_frame({8'd0, 1'b1, 7'h0B, 16'h0022}, 24, 3 * 2 * CLK_HALF);
    send_frame({8'd0, 1'b0, 7'h08, 16'h0000}, 24, 3 * 2 * CLK_HALF);
    send_frame({8'd0, 1'b0, 7'h0B, 16'h0000}, 24, 3 * 2 * CLK_HALF);
    check("short gap, first read", miso_word, 16'h0011);
    send_frame({8'd0, 1'b0, 7'h00, 16'h0000}, 24, 3 * 2 * CLK_HALF);
    check("short gap, second read", miso_word, 16'h0022);

    // command pulses
    write_register(7'h12, 16'h0004);
    check("one swap pulse", swap_pulses, 1);
    check_register(7'h12, 16'h0000);

    // interrupts, write 1 to clear
    @(posedge clk);
    image_stale <= 1'b1;
    @(posedge clk);
    image_stale <= 1'b0;
    report_strobe <= 1'b1;
    report <= {10'd100, 16'hBEEF, 10'd300, 16'h1234};
    @(posedge clk);
    report_strobe <= 1'b0;
    check_register(7'h03, 16'h0003);
    check("irq disabled", irq, 1'b0);
    write_register(7'h01, 16'h0023);
    check("irq enabled", irq, 1'b1);
    check_register(7'h0E, 16'd100);
    check_register(7'h0F, 16'hBEEF);
    check_register(7'h10, 16'd300);
    check_register(7'h11, 16'h1234);
    check_register(7'h02, 16'h0051);
    write_register(7'h03, 16'h0001);
    check_register(7'h03, 16'h0002);
    write_register(7'h03, 16'h0002);
    check("irq cleared", irq, 1'b0);

    // a write to image A word 5 left unanswered, so memory busy stays 1
    held = '{16'h0000, 16'd5, 16'h1111, 16'h2222, 16'h3333, 16'h4444};
    for (int i = 0; i < 6; i++) begin
      write_register(7'(7'h18 + i), held[i]);
    end
    requests_before = image_requests;
    write_register(7'h1E, 16'h0001);
    check("command while idle makes a request", image_requests, requests_before + 1);
    read_register(7'h02, value);
    check("memory busy while the access waits", value[5], 1'b1);

    // case 11a: select, address and data written while busy
    write_register(7'h18, 16'h0001);
    write_register(7'h19, 16'd9);
    for (int i = 0; i < 4; i++) begin
      write_register(7'(7'h1A + i), 16'hAAAA);
    end
    check_memory_registers(held, "case 11a: MEM register written while busy, ");
    check_register(7'h03, 16'h0000, "case 11a: IRQ after MEM register writes while busy, ");
    check("case 11a: irq after MEM register writes while busy", irq, 1'b0);
    check("case 11a: select and address of the waiting access", {image_mem_select, image_mem_address}, {1'b0, 6'd5});
    check("case 11a: data of the waiting access", image_mem_write_data == 64'h4444_3333_2222_1111, 1'b1);

    // case 11b: commands while busy make no request and raise memory refused
    write_register(7'h1E, 16'h0001);
    check("case 11b: write command while busy, requests", image_requests, requests_before + 1);
    check("case 11b: irq after a write command while busy", irq, 1'b1);
    check_register(7'h03, 16'h0010, "case 11b: IRQ after a write command while busy, ");
    write_register(7'h03, 16'h0010);
    write_register(7'h1E, 16'h0000);
    check("case 11b: read command while busy, requests", image_requests, requests_before + 1);
    check_register(7'h03, 16'h0010, "case 11b: IRQ after a read command while busy, ");
    check_memory_registers(held, "case 11b: MEM register after commands while busy, ");

    // Case 11c: a clear and a refused command are two frames, so they never
    // share a cycle. Back-to-back frames with 3 cycles between them come
    // closest, and the later frame decides.
    send_frame({8'd0, 1'b1, 7'h03, 16'h0010}, 24, 3 * 2 * CLK_HALF);
    first_strobe = strobe_cycle;
    send_frame({8'd0, 1'b1, 7'h1E, 16'h0001}, 24, 3 * 2 * CLK_HALF);
    check("case 11c: strobes of back-to-back frames more than 250 cycles apart", strobe_cycle - first_strobe > 250,
          1'b1);
    check_register(7'h03, 16'h0010, "case 11c: IRQ after a clear, then a refused command, ");
    send_frame({8'd0, 1'b1, 7'h1E, 16'h0001}, 24, 3 * 2 * CLK_HALF);
    send_frame({8'd0, 1'b1, 7'h03, 16'h0010}, 24, 3 * 2 * CLK_HALF);
    check_register(7'h03, 16'h0000, "case 11c: IRQ after a refused command, then a clear, ");

    // Case 11d: the command in the cycle of the done pulse is refused, and
    // one in the next cycle is accepted.
    measure_strobe();
    command_after_done(16'h0000, 0);
    check("case 11d: command in the done cycle, requests", image_requests, requests_before + 1);
    check_register(7'h03, 16'h0010, "case 11d: IRQ after a command in the done cycle, ");
    check_register(7'h19, 16'd6, "case 11d: MEM_ADDRESS after the access and a command in its done cycle, ");
    write_register(7'h03, 16'h0010);
    write_register(7'h1E, 16'h0001);
    check("case 11d: new access before the second timed command, requests", image_requests, requests_before + 2);
    command_after_done(16'h0001, 1);
    check("case 11d: command in the cycle after done, requests", image_requests, requests_before + 3);
    check_register(7'h03, 16'h0000, "case 11d: IRQ after a command in the cycle after done, ");
    check_register(7'h19, 16'd7, "case 11d: MEM_ADDRESS of the command in the cycle after done, ");
    answer_access();
    check_register(7'h19, 16'd8, "case 11d: MEM_ADDRESS after the last access, ");
    read_register(7'h02, value);
    check("case 11d: memory busy after the last access", value[5], 1'b0);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("register port test failed");
    end
    $finish;
  end

endmodule
