// ============================================================================
// sample_port.sv : sample capture, crossing, alignment and counters
// ============================================================================

module sample_port
  import iloilo_pkg::*;
(
  input  logic        smp_clk,
  input  logic        sample_rst_n,
  input  logic [9:0]  smp_data,
  input  logic        smp_sync,
  input  logic        smp_valid,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        datapath_rst_n,
  input  logic        sample_reset,
  input  logic        test_enable,
  input  logic        field_strobe,
  input  logic [8:0]  field_length,
  output logic [3:0]  slot,
  output logic        pair_strobe,
  output logic [9:0]  pair_x0,
  output logic [9:0]  pair_x1,
  output logic        pair_first,
  output logic        pair_seg_start,
  output logic        pair_field_start,
  output logic        pair_last_segment,
  output logic [8:0]  segment_index,
  output logic        locked,
  output logic        aligned,
  output logic        lock_lost,
  output logic        field_loaded,
  output logic        symbol_seg_sync,
  output logic        symbol_field_sync,
  output logic        symbol_valid
);

  localparam logic [9:0] LAST_PAIR = 10'(SEGMENT_SYMBOLS - 1);

  // ==========================================================================
  // Pad capture in smp_clk
  // ==========================================================================

  logic [9:0] held_data;
  logic       held_sync;
  logic       held_valid;
  logic       held_toggle;

  always_ff @(posedge smp_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      held_sync   <= 1'b0;
      held_valid  <= 1'b0;
      held_toggle <= 1'b0;
    end else begin
      held_sync   <= smp_sync;
      held_valid  <= smp_valid;
      held_toggle <= ~held_toggle;
    end
  end

  always_ff @(posedge smp_clk) begin
    held_data <= smp_data;
  end

  // ==========================================================================
  // Crossing into clk
  // ==========================================================================

  logic toggle_synced;
  logic toggle_seen;
  logic toggle_edge;
  logic crossing_primed;
  logic arrival;

  synchronizer u_toggle_sync (
    .clk      (clk),
    .rst_n    (datapath_rst_n),
    .data_in  (held_toggle),
    .data_out (toggle_synced)
  );

  assign toggle_edge = toggle_synced ^ toggle_seen;

  // The first edge after a datapath reset can show a toggle made long
  // before, whose data may already be changing, so it is dropped. The held
  // sample stays put for two more cycles after its edge is seen, so it is
  // taken straight into the pair buffer without a capture stage.
  assign arrival = toggle_edge & crossing_primed;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      toggle_seen     <= 1'b0;
      crossing_primed <= 1'b0;
    end else begin
      toggle_seen     <= toggle_synced;
      crossing_primed <= crossing_primed | toggle_edge;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  logic [2:0] idle_cycles;
  logic       watchdog_fire;

  assign watchdog_fire = !arrival && idle_cycles == 3'd6;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      idle_cycles <= 3'd0;
    end else if (arrival) begin
      idle_cycles <= 3'd0;
    end else if (idle_cycles != 3'd7) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  // ==========================================================================
  // Alignment and lock
  // ==========================================================================

  logic       aligning;
  logic       running;
  logic       searching;
  logic       phase;
  logic       pair_complete;
  logic [3:0] slot_offset;
  logic [2:0] phase_offset;
  logic [2:0] search_hold;
  logic       sync_arrival;
  logic       sync_expected;
  logic       sync_reachable;
  logic       start;
  logic [2:0] start_hold;
  logic [2:0] hold_count;
  logic       hold;
  logic       second_arrival;
  logic       pair_slot;
  logic       strobe_slot;
  logic       strobe_now;
  logic       late;
  logic       overrun;
  logic       loss;
  logic [9:0] pair_index;

  assign searching = !aligning && !running;

  // A second sample with smp_valid = 0 that arrives in the strobe slot, one
  // cycle late, is not strobed. A sample reset clears the flag of a sample
  // that is still crossing: one that arrives in the two cycles after the
  // reset takes effect was taken before it and is strobed as valid.
  logic [1:0] reset_age;
  logic       reset_in_flight;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      reset_age <= 2'b00;
    end else begin
      reset_age <= {reset_age[0], sample_reset};
    end
  end

  assign reset_in_flight = sample_reset && !reset_age[1];

  // Cycles of hold that bring the current slot to 5, the slot in which the
  // first sample of a pair is taken. Its second sample then arrives in
  // slot 0, or in slot 1 when the crossing resolves a cycle late, and the
  // pair is strobed from slot 1.
  assign slot_offset  = (slot >= 4'd5) ? slot - 4'd5 : slot + 4'd5;
  assign phase_offset = (slot_offset >= 4'd5) ? 3'(slot_offset - 4'd5) : 3'(slot_offset);

  // While searching, every sample holds the counter until samples fall
  // within one cycle of slot 0 or 5, so that a later sync needs at most 6
  // cycles. A sample one cycle off that phase is left alone, so a crossing
  // that resolves either way does not hold the counter again.
  assign search_hold = (phase_offset == 3'd2 || phase_offset == 3'd3) ? phase_offset : 3'd0;

  // A sync on the first sample of pair 0 of a segment continues the
  // alignment, and any other sync starts a new one. An offset of 9 is a
  // sample one cycle early and needs no hold. Offsets of 7 and 8 cannot be
  // held in time for the strobe of pair 0, so that sync is not used. They
  // occur only when the sync is the first sample after the clock starts.
  assign sync_arrival   = arrival && held_valid && held_sync;
  assign sync_expected  = running && !phase && pair_index == LAST_PAIR;
  assign sync_reachable = slot_offset <= 4'd6 || slot_offset == 4'd9;
  assign start          = sync_arrival && !sync_expected && sync_reachable;
  assign start_hold     = (slot_offset == 4'd9) ? 3'd0 : 3'(slot_offset);

  // A strobed pair's decision is launched by the fall of fec_div at the end
  // of the first cycle of slot 9. From the strobe until then a hold would
  // delay that decision, so a hold asked for in slots 2 to 8 is made in
  // slot 9 instead, for the same number of cycles. The samples after it
  // then fall in the same slots as with the hold made at once.
  logic       launch_wait;
  logic       hold_asked;
  logic [2:0] hold_length;
  logic       hold_deferred;
  logic [2:0] deferred_length;
  logic       deferred_now;

  assign hold_asked    = start || (arrival && searching);
  assign hold_length   = start ? start_hold : search_hold;
  assign hold_deferred = launch_wait && slot >= 4'd2 && slot <= 4'd8;
  assign deferred_now  = !hold_asked && slot == 4'd9 && deferred_length != 3'd0;

  always_comb begin
    if (hold_asked) begin
      hold = !hold_deferred && hold_length != 3'd0;
    end else if (deferred_now) begin
      hold = 1'b1;
    end else begin
      hold = hold_count != 3'd0;
    end
  end

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      hold_count      <= 3'd0;
      deferred_length <= 3'd0;
    end else if (hold_asked) begin
      hold_count      <= (hold_deferred || hold_length == 3'd0) ? 3'd0 : hold_length - 3'd1;
      deferred_length <= hold_deferred ? hold_length : 3'd0;
    end else if (deferred_now) begin
      hold_count      <= deferred_length - 3'd1;
      deferred_length <= 3'd0;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  assign second_arrival = arrival && phase && !start;
  assign pair_slot      = slot == 4'd1 && !hold;
  assign strobe_slot    = (aligning || running) && pair_slot;
  assign strobe_now     = strobe_slot && (pair_complete || (second_arrival && (held_valid || reset_in_flight)));
  assign late           = strobe_slot && !pair_complete && !second_arrival && !start;
  assign overrun        = arrival && !phase && !searching && pair_complete && !strobe_now;
  assign loss           = (arrival && !held_valid) || watchdog_fire || late || overrun;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      aligning      <= 1'b0;
      running       <= 1'b0;
      aligned       <= 1'b0;
      phase         <= 1'b0;
      pair_complete <= 1'b0;
      locked        <= 1'b0;
      lock_lost     <= 1'b0;
    end else begin
      lock_lost <= locked && loss;

      if (loss) begin
        aligning      <= 1'b0;
        running       <= 1'b0;
        phase         <= 1'b0;
        pair_complete <= 1'b0;
        locked        <= 1'b0;
      end else begin
        if (arrival) begin
          locked <= 1'b1;
        end

        // a relock drops the half pair and restarts with the sync sample
        if (start) begin
          phase <= 1'b1;
        end else if (arrival && !searching) begin
          phase <= !phase;
        end

        if (second_arrival && !strobe_now) begin
          pair_complete <= 1'b1;
        end else if (strobe_now) begin
          pair_complete <= 1'b0;
        end

        if (start) begin
          aligning <= 1'b1;
          running  <= 1'b0;
        end else if (strobe_now && aligning) begin
          aligning <= 1'b0;
          running  <= 1'b1;
          aligned  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      launch_wait <= 1'b0;
    end else if (strobe_now) begin
      launch_wait <= 1'b1;
    end else if (slot == 4'd9) begin
      launch_wait <= 1'b0;
    end
  end

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot <= 4'd0;
    end else if (!hold) begin
      slot <= (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
    end
  end

  // ==========================================================================
  // Two-entry buffer and pair outputs
  // ==========================================================================

  logic [9:0] first_entry;
  logic [9:0] second_entry;
  logic       first_enable;
  logic       first_clk;
  logic       second_clk;
  logic       strobe_clk;

  assign first_enable = arrival && (start || !phase);

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_arrival),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (strobe_now),
    .test_enable (test_enable),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge first_clk) begin
    first_entry <= held_data;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= held_data;
  end

  always_ff @(posedge strobe_clk) begin
    pair_x0 <= first_entry;
    pair_x1 <= pair_complete ? second_entry : held_data;
  end

  // ==========================================================================
  // Segment and field counters
  // ==========================================================================

  logic [9:0] next_index;
  logic       segment_wrap;
  logic       zero_pending;
  logic       zero_request;
  logic       loaded_next;
  logic [8:0] segment_base;
  logic [9:0] segment_step;
  logic [8:0] next_segment;
  logic [9:0] next_segment_step;

  assign segment_wrap = pair_index == LAST_PAIR;
  assign next_index   = (aligning || segment_wrap) ? 10'd0 : pair_index + 10'd1;

  // field_strobe renumbers the running segment as 0
  assign zero_request = zero_pending || (field_strobe && running);
  assign loaded_next  = !aligning && (field_loaded || zero_request);
  assign segment_base = zero_request ? 9'd0 : segment_index;
  assign segment_step = {1'b0, segment_base} + 10'd1;

  always_comb begin
    if (aligning) begin
      next_segment = 9'd0;
    end else if (!segment_wrap) begin
      next_segment = segment_base;
    end else if (segment_step >= {1'b0, field_length}) begin
      next_segment = 9'd0;
    end else begin
      next_segment = segment_step[8:0];
    end
  end

  assign next_segment_step = {1'b0, next_segment} + 10'd1;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      pair_strobe  <= 1'b0;
      zero_pending <= 1'b0;
      field_loaded <= 1'b0;
    end else begin
      pair_strobe <= strobe_now;

      if (strobe_now) begin
        zero_pending <= 1'b0;
        field_loaded <= loaded_next;
      end else if (field_strobe && running) begin
        zero_pending <= 1'b1;
        field_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge strobe_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      pair_first        <= 1'b0;
      pair_seg_start    <= 1'b0;
      pair_field_start  <= 1'b0;
      pair_last_segment <= 1'b0;
      pair_index        <= 10'd0;
      segment_index     <= 9'd0;
    end else begin
      pair_first        <= aligning;
      pair_index        <= next_index;
      pair_seg_start    <= next_index == 10'd0;
      segment_index     <= next_segment;
      pair_field_start  <= loaded_next && next_index == 10'd0 && next_segment == 9'd0;
      pair_last_segment <= loaded_next && next_segment_step >= {1'b0, field_length};
    end
  end

  // ==========================================================================
  // Symbol flags
  // ==========================================================================

  // The main tap lies one symbol behind the newest pair, so each decision
  // carries the flags of the pair before. A slot without a strobe clears
  // them, which takes fec_valid low after a loss of lock.
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      symbol_valid      <= 1'b0;
      symbol_seg_sync   <= 1'b0;
      symbol_field_sync <= 1'b0;
    end else if (pair_slot) begin
      symbol_valid      <= strobe_now && !aligning;
      symbol_seg_sync   <= strobe_now && !aligning && pair_seg_start;
      symbol_field_sync <= strobe_now && !aligning && pair_field_start;
    end
  end

endmodule
