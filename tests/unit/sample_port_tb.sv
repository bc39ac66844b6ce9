// ============================================================================
// sample_port_tb.sv : alignment, relock, watchdog and divider of the port
// ============================================================================

`timescale 1ns/1ps

module sample_port_tb;

  import iloilo_pkg::*;

  localparam real CLK_PERIOD     = 9.292;
  localparam real SMP_PERIOD     = 5.0 * CLK_PERIOD;
  localparam int  SEGMENT_SAMPLES = 2 * SEGMENT_SYMBOLS;

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       smp_clk_pad = 1'b0;
  logic [9:0] smp_data = '0;
  logic       smp_sync = 1'b0;
  logic       smp_valid = 1'b0;
  logic       field_strobe = 1'b0;
  logic       sample_reset = 1'b0;
  logic [8:0] field_length = 9'd6;

  real        smp_phase;
  real        input_delay = 7.0;
  bit         smp_running = 1'b0;
  int         sample_number = 0;
  int         invalid_left = 0;
  int         repeat_left = 0;
  logic [9:0] last_sync_data;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Forwarded sample clock, frequency-locked, phase and edge jitter set per
  // run. Set between a rising edge and the next fall, edge_delay moves the
  // next rising edge later and keeps the phase, as a crossing that resolves
  // a cycle late sees it, and stop_delay stops the clock low for longer and
  // moves its phase.
  real jitter;
  real edge_delay = 0.0;
  real stop_delay = 0.0;

  initial begin
    real edge_time;
    real offset;
    real late;
    real stop;
    if (!$value$plusargs("phase=%f", smp_phase)) begin
      smp_phase = 3.1;
    end
    if (!$value$plusargs("jitter=%f", jitter)) begin
      jitter = 0.0;
    end
    #(smp_phase);
    forever begin
      offset     = jitter * ($urandom_range(0, 1000) / 500.0 - 1.0);
      late       = edge_delay;
      stop       = stop_delay;
      edge_delay = 0.0;
      stop_delay = 0.0;
      #(SMP_PERIOD / 2.0 + offset + late + stop);
      if (smp_running) begin
        smp_clk_pad = 1'b1;
      end
      #(SMP_PERIOD / 2.0 - offset - late);
      smp_clk_pad = 1'b0;
    end
  end

  // one sample a period, sync on the first sample of each segment, and a
  // repeated sample when asked for
  always @(posedge smp_clk_pad) begin
    sample_number <= sample_number + ((repeat_left != 0) ? 0 : 1);
    if (repeat_left != 0) begin
      repeat_left <= repeat_left - 1;
    end
    smp_data      <= #(input_delay) 10'(sample_number * 7 + 3);
    smp_sync      <= #(input_delay) (sample_number % SEGMENT_SAMPLES) == 0;
    smp_valid     <= #(input_delay) (invalid_left == 0);
    if ((sample_number % SEGMENT_SAMPLES) == 0) begin
      last_sync_data <= 10'(sample_number * 7 + 3);
    end
    if (invalid_left != 0) begin
      invalid_left <= invalid_left - 1;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       smp_clk;
  logic       spi_clk;
  logic       spi_miso_clk;
  logic       fec_capture_clk;
  logic       fec_clk_out;
  logic       core_rst_n;
  logic       datapath_rst_n;
  logic       sample_rst_n;
  logic       fec_rst_n;
  logic       spi_rst_n;
  logic [3:0] slot;
  logic       pair_strobe;
  logic [9:0] pair_x0;
  logic [9:0] pair_x1;
  logic       pair_first;
  logic       pair_seg_start;
  logic       pair_field_start;
  logic       pair_last_segment;
  logic [8:0] segment_index;
  logic       locked;
  logic       aligned;
  logic       lock_lost;
  logic       field_loaded;
  logic       symbol_seg_sync;
  logic       symbol_field_sync;
  logic       symbol_valid;

  clock_reset u_clock_reset (
    .clk            (clk),
    .smp_clk_in     (smp_clk_pad),
    .spi_sclk_in    (1'b0),
    .rst_n_in       (rst_n),
    .spi_cs_n       (1'b1),
    .test_mode      (1'b0),
    .slot           (slot),
    .datapath_reset (1'b0),
    .sample_reset   (sample_reset),
    .smp_clk        (smp_clk),
    .spi_clk        (spi_clk),
    .spi_miso_clk   (spi_miso_clk),
    .fec_capture_clk (fec_capture_clk),
    .fec_clk_out    (fec_clk_out),
    .core_rst_n     (core_rst_n),
    .datapath_rst_n (datapath_rst_n),
    .sample_rst_n   (sample_rst_n),
    .fec_rst_n      (fec_rst_n),
    .spi_rst_n      (spi_rst_n)
  );

  sample_port u_sample_port (
    .smp_clk           (smp_clk),
    .sample_rst_n      (sample_rst_n),
    .smp_data          (smp_data),
    .smp_sync          (smp_sync),
    .smp_valid         (smp_valid),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .datapath_rst_n    (datapath_rst_n),
    .sample_reset      (sample_reset),
    .test_enable       (1'b0),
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
  // Checks
  // ==========================================================================

  int         failures = 0;
  int         checks = 0;
  int         strobes = 0;
  int         alignments = 0;
  int         losses = 0;
  int         held_cycles = 0;
  int         pairs_in_segment = 0;
  int         expected_segment = 0;
  int         shortest_phase = 1000;
  int         phase_length = 0;
  logic [3:0] previous_slot = 4'd0;
  logic       previous_fec = 1'b0;
  logic [9:0] expected_x0;
  bit         expect_first = 1'b1;
  bit         expect_relock = 1'b0;
  bit         expect_field_zero = 1'b0;
  bit         previous_seg_start = 1'b0;
  bit         previous_field_start = 1'b0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // slot never jumps and fec_div phases are never shorter than 5 cycles
  always @(posedge clk) begin
    if (core_rst_n) begin
      check(slot == previous_slot || slot == ((previous_slot == 4'd9) ? 4'd0 : previous_slot + 4'd1),
            $sformatf("slot jumped from %0d to %0d", previous_slot, slot));
      if (slot == previous_slot) begin
        held_cycles++;
      end
      if (fec_clk_out == previous_fec) begin
        phase_length++;
      end else begin
        if (phase_length < shortest_phase && $time > 2000) begin
          shortest_phase = phase_length;
        end
        check(phase_length >= 5 || $time < 2000, $sformatf("fec_div phase of %0d cycles", phase_length));
        phase_length = 1;
      end
      check(!(fec_clk_out && !previous_fec) || slot == 4'd5 || previous_slot == 4'd4,
            "fec_div rose away from the 4 to 5 slot edge");
    end
    previous_slot <= slot;
    previous_fec  <= fec_clk_out;
  end

  // Pair contents, order and counters. A strobe in the cycle of lock_lost
  // is the last pair of the alignment that the loss ends.
  always @(posedge clk) begin
    if (pair_strobe) begin
      strobes++;
      check(slot == 4'd2, $sformatf("strobe in slot %0d", slot));
      check(pair_x1 == pair_x0 + 10'd7, "pair samples not consecutive");
      if (expect_first || (expect_relock && pair_first)) begin
        check(pair_first, "first pair after alignment without pair_first");
        check(pair_x0 == last_sync_data, "pair 0 is not the sync pair");
        check(pair_seg_start && segment_index == 9'd0, "pair 0 does not start segment 0");
        expect_first  = 1'b0;
        expect_relock = 1'b0;
        alignments++;
        pairs_in_segment = 0;
        expected_segment = 0;
      end else begin
        check(!pair_first, "pair_first on a later pair");
        check(pair_x0 == expected_x0 || expect_relock, $sformatf("pair x0 %0d, expected %0d", pair_x0, expected_x0));
        pairs_in_segment++;
        if (pairs_in_segment == SEGMENT_SYMBOLS) begin
          pairs_in_segment = 0;
          expected_segment = expect_field_zero ? 1 : (expected_segment + 1) % int'(field_length);
          expect_field_zero = 1'b0;
        end else if (expect_field_zero) begin
          expected_segment = 0;
          expect_field_zero = 1'b0;
        end
        check(pair_seg_start == (pairs_in_segment == 0), "pair_seg_start misplaced");
        check(segment_index == 9'(expected_segment),
              $sformatf("segment %0d, expected %0d", segment_index, expected_segment));
        check(pair_field_start == (field_loaded && pairs_in_segment == 0 && expected_segment == 0),
              "pair_field_start misplaced");
        check(pair_last_segment == (field_loaded && expected_segment == int'(field_length) - 1),
              "pair_last_segment misplaced");
      end
      expected_x0 = pair_x0 + 10'd14;
    end
    if (field_strobe) begin
      expect_field_zero = 1'b1;
    end
    if (lock_lost) begin
      losses++;
      expect_first = 1'b1;
    end
  end

  // symbol flags follow the pair before, and only while pairs arrive
  bit last_seg_start = 1'b0;
  bit last_field_start = 1'b0;

  always @(posedge clk) begin
    if (pair_strobe) begin
      check(symbol_valid == !pair_first, "symbol_valid wrong with a strobe");
      if (!pair_first) begin
        check(symbol_seg_sync == last_seg_start, "symbol_seg_sync is not the previous pair's");
        check(symbol_field_sync == last_field_start, "symbol_field_sync is not the previous pair's");
      end
      last_seg_start   = pair_seg_start;
      last_field_start = pair_field_start;
    end else if (slot == 4'd2 && previous_slot == 4'd1 && datapath_rst_n) begin
      check(!symbol_valid && !symbol_seg_sync && !symbol_field_sync, "symbol flags set without a strobe");
    end
  end

  // arrival slots of first samples, to show the synchronizer spread
  int arrival_count [10];

  always @(posedge clk) begin
    if (u_sample_port.arrival && u_sample_port.running && !u_sample_port.phase) begin
      arrival_count[slot]++;
    end
  end

  // core cycles from the last sample's arrival to the watchdog's loss of lock
  int idle_count = 0;
  int watchdog_delay = -1;

  always @(posedge clk) begin
    if (lock_lost && !smp_running) begin
      watchdog_delay = idle_count;
    end
    idle_count = u_sample_port.arrival ? 0 : idle_count + 1;
  end

  // From a strobe (pair_strobe in slot 2) to the first cycle of the next
  // slot 9, at whose end fec_div falls and launches the strobed pair's
  // decision, no slot is held.
  int strobe_age = -1;

  always @(posedge clk) begin
    if (pair_strobe) begin
      strobe_age = 0;
    end else if (strobe_age >= 0) begin
      strobe_age++;
    end
    if (strobe_age >= 0 && slot == 4'd9) begin
      check(strobe_age == 7, $sformatf("slot held before the launch: slot 9 came %0d cycles after the strobe, 7 expected",
                                       strobe_age));
      strobe_age = -1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int lost_at;
  int strobes_before;
  int aligned_before;

  task automatic wait_pairs(input int count);
    repeat (count) @(posedge pair_strobe);
  endtask

  // next sample arrival in clk within 20 cycles, seen at a falling edge
  task automatic wait_arrival(input string what);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!u_sample_port.arrival && waited < 20);
    check(u_sample_port.arrival, $sformatf("no %s within 20 cycles", what));
  endtask

  // A sync a few samples ahead realigns the port after a loss of lock. The
  // jump keeps the parity of the sample numbers.
  task automatic realign();
    int count;
    count = alignments;
    #(10 * CLK_PERIOD);
    sample_number = SEGMENT_SAMPLES - 20 + sample_number % 2;
    wait (alignments == count + 1);
    wait_pairs(20);
  endtask

  // After a sample reset released between two smp_clk edges, the crossing
  // toggle is reset for two more edges and then toggles from 1. Released
  // while sample_number is odd, it is 1 after every first sample of a pair.
  task automatic align_toggle_to_pairs();
    @(posedge clk);
    sample_reset <= 1'b1;
    #(20 * CLK_PERIOD);
    @(posedge smp_clk_pad);
    #1;
    if (sample_number % 2 == 0) begin
      @(posedge smp_clk_pad);
      #1;
    end
    @(posedge clk);
    sample_reset <= 1'b0;
    realign();
  endtask

  // Pair n - 1 has just been strobed. Pair n's second sample crosses a cycle
  // late, arrives in slot 1 and carries smp_valid = 0.
  task automatic late_invalid_sample();
    invalid_left = 1;
    @(posedge smp_clk_pad);
    #1;
    edge_delay = CLK_PERIOD;
    do begin
      wait_arrival("second sample");
    end while (!u_sample_port.second_arrival && u_sample_port.arrival);
    check(slot == 4'd1 && !u_sample_port.held_valid,
          $sformatf("late second sample arrived in slot %0d with flag %b, slot 1 and 0 expected", slot,
                    u_sample_port.held_valid));
    check(u_sample_port.loss, "lock not lost at a late second sample with smp_valid 0");
    strobes_before = strobes;
    #(40 * CLK_PERIOD);
    check(strobes == strobes_before, "pair strobed with a late second sample of smp_valid 0");
  endtask

  // Pair n - 1 has just been strobed. smp_clk stops after the edge of pair
  // n's second sample and restarts 8 core cycles after it. The watchdog
  // loses lock in slot 7, and the first sample of the restarted clock, a
  // sync or not, arrives in slot 8 while the port searches and asks for a
  // hold of 3 cycles.
  task automatic stop_after_second_sample(input bit sync);
    @(posedge smp_clk_pad);
    #1;
    if (sync) begin
      sample_number = 2 * SEGMENT_SAMPLES;
    end
    @(posedge smp_clk_pad);
    #1;
    stop_delay = 3.0 * CLK_PERIOD;
    do begin
      @(negedge clk);
    end while (!u_sample_port.watchdog_fire);
    check(slot == 4'd7, $sformatf("watchdog lost lock in slot %0d, 7 expected", slot));
    wait_arrival("sample after the stop");
    check(slot == 4'd8 && u_sample_port.searching && u_sample_port.start == sync,
          $sformatf("first sample after the stop arrived in slot %0d (searching %b, sync start %b), slot 8 expected",
                    slot, u_sample_port.searching, u_sample_port.start));
    check((sync ? u_sample_port.start_hold : u_sample_port.search_hold) == 3'd3,
          "first sample after the stop does not ask for a hold of 3 cycles");
  endtask

  // Pair n has just been strobed. A sample reset takes effect at the end of
  // slot 4, so the first sample of pair n + 1 arrives in slot 5 without its
  // flag, and the cleared toggle arrives in slot 7 while the port searches
  // and asks for a hold of 2 cycles.
  task automatic sample_reset_after_strobe();
    do begin
      @(posedge clk);
    end while (slot != 4'd4);
    check(u_sample_port.held_toggle, "crossing toggle is 0 after a first sample, 1 expected");
    sample_reset <= 1'b1;
    wait_arrival("first sample after the sample reset");
    check(slot == 4'd5 && !u_sample_port.held_valid && u_sample_port.loss,
          $sformatf("first sample after the sample reset arrived in slot %0d with flag %b, slot 5 and 0 expected",
                    slot, u_sample_port.held_valid));
    wait_arrival("cleared toggle");
    check(slot == 4'd7 && u_sample_port.searching && u_sample_port.search_hold == 3'd2,
          $sformatf("cleared toggle arrived in slot %0d (searching %b, hold %0d), slot 7 and a hold of 2 expected",
                    slot, u_sample_port.searching, u_sample_port.search_hold));
    #(30 * CLK_PERIOD);
    @(posedge clk);
    sample_reset <= 1'b0;
  endtask

  initial begin
    #(20 * CLK_PERIOD);
    rst_n = 1'b1;
    #(3.3 * CLK_PERIOD);
    // start mid-segment
    sample_number = 1500;
    smp_running = 1'b1;

    // first alignment and two segments
    wait (alignments == 1);
    check(locked && aligned, "not locked and aligned after the first pair");
    wait_pairs(2 * SEGMENT_SYMBOLS + 10);

    // field strobe in the middle of a segment
    @(posedge clk);
    wait_pairs(100);
    @(posedge clk);
    field_strobe <= 1'b1;
    @(posedge clk);
    field_strobe <= 1'b0;
    #1;
    check(field_loaded, "field_loaded not set by field_strobe");
    wait_pairs(7 * SEGMENT_SYMBOLS);

    // smp_valid low for three samples, then realignment at the next sync
    invalid_left = 3;
    wait (losses == 1);
    check(!locked, "lock not lost on smp_valid low");
    check(aligned, "aligned cleared by a loss of lock");
    strobes_before = strobes;
    #(40 * CLK_PERIOD);
    check(strobes == strobes_before, "pairs strobed after loss of lock");
    wait (alignments == 2);
    check(!field_loaded, "field_loaded kept across an alignment");
    wait_pairs(50);

    // stopped sample clock, restarted at another phase
    smp_running = 1'b0;
    lost_at = losses;
    #(30 * CLK_PERIOD);
    check(losses == lost_at + 1, "watchdog did not report a stopped smp_clk");
    check(watchdog_delay == 7, $sformatf("watchdog lost lock %0d core cycles after the last sample, not 7",
                                         watchdog_delay));
    check(!locked, "locked while smp_clk is stopped");
    #(3.7 * CLK_PERIOD);
    sample_number = SEGMENT_SAMPLES - 40;
    smp_running = 1'b1;
    wait (alignments == 3);
    wait_pairs(200);

    // a repeated sample puts the next sync on a second sample, a relock
    lost_at       = losses;
    expect_relock = 1'b1;
    repeat_left   = 1;
    wait (alignments == 4);
    check(losses == lost_at, "relock taken as a loss of lock");
    check(locked, "not locked after a relock");
    wait_pairs(200);

    // late second sample with smp_valid = 0
    wait_pairs(1);
    late_invalid_sample();
    realign();

    // holds asked for between a strobe and the launch of its decision
    wait_pairs(1);
    stop_after_second_sample(1'b0);
    realign();
    aligned_before = alignments;
    wait_pairs(1);
    stop_after_second_sample(1'b1);
    wait (alignments == aligned_before + 1);
    wait_pairs(20);
    align_toggle_to_pairs();
    wait_pairs(1);
    sample_reset_after_strobe();
    realign();

    $display("sample_port_tb phase %0.2f ns: %0d checks, %0d strobes, %0d alignments, %0d losses, %0d held cycles, shortest fec_div phase %0d",
             smp_phase, checks, strobes, alignments, losses, held_cycles, shortest_phase);
    $display("first-sample captures by slot: %p", arrival_count);
    if (failures == 0) begin
      $display("PASS sample_port_tb");
    end else begin
      $error("FAIL sample_port_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("FAIL sample_port_tb: time-out");
    $finish;
  end

endmodule
