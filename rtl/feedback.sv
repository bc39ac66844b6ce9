// ============================================================================
// feedback.sv : feedback filter, delay line and slicer
// ============================================================================

module feedback
  import iloilo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  slot,
  input  logic        pair_strobe,
  input  logic        pair_first,
  input  logic        lms_enable,
  input  logic [3:0]  mu_fb,
  input  logic [23:0] ff_sum,
  input  logic        ff_sum_valid,
  output logic        decision_valid,
  output logic [2:0]  decision_code,
  output logic [7:0]  soft_value,
  output logic        error_sign,
  input  logic [3:0]  shadow_begin,
  input  logic [3:0]  window_load,
  input  logic [9:0]  new_start,
  output logic        image_read_request,
  output logic [5:0]  image_read_address,
  input  logic [63:0] image_word,
  input  logic [3:0]  save_window,
  output logic        save_request,
  output logic [5:0]  save_address,
  output logic [63:0] save_word,
  output logic [39:0] window_starts,
  input  logic        mem_request,
  input  logic [8:0]  mem_address,
  output logic        mem_done,
  output logic [15:0] mem_read_data
);

  function automatic logic [WINDOWS-1:0] lowest(input logic [WINDOWS-1:0] request);
    lowest = request & (~request + 1'b1);
  endfunction

  function automatic logic [1:0] encode(input logic [WINDOWS-1:0] one_hot);
    encode = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (one_hot[w]) begin
        encode = 2'(w);
      end
    end
  endfunction

  // ==========================================================================
  // Symbol control
  // ==========================================================================

  logic                   strobe_slot;
  logic [DELAY_WIDTH-1:0] symbol;
  logic [DELAY_WIDTH-1:0] head_symbol;
  logic [DELAY_WIDTH-1:0] depth;
  logic [DELAY_WIDTH-1:0] depth_next;
  logic [DELAY_WIDTH-1:0] symbol_next;

  assign strobe_slot = (slot == 4'd2);
  assign symbol_next = pair_first ? '0 : symbol + 1'b1;

  always_comb begin
    if (pair_first) begin
      depth_next = DELAY_WIDTH'(1);
    end else if (depth == '1) begin
      depth_next = depth;
    end else begin
      depth_next = depth + 1'b1;
    end
  end

  logic                   symbol_enable;
  logic                   step;
  logic                   clear;
  logic                   first_symbol;
  logic                   update_enable;
  logic [DELAY_WIDTH-1:0] start_request;
  logic [WINDOWS-1:0]     begin_now;
  logic [WINDOWS-1:0]     switch_now;
  logic [WINDOWS-1:0]     load_pending;
  logic [WINDOWS-1:0]     save_pending;
  logic                   strobe_clk;
  logic                   symbol_clk;

  assign symbol_enable = strobe_slot && pair_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= symbol_enable;
    end
  end

  clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (strobe_slot),
    .test_enable (test_enable),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear         <= 1'b0;
      first_symbol  <= 1'b0;
      update_enable <= 1'b0;
      begin_now     <= '0;
      switch_now    <= '0;
      load_pending  <= '0;
      save_pending  <= '0;
    end else begin
      clear         <= pair_strobe && pair_first;
      first_symbol  <= pair_strobe && pair_first;
      // Symbols 0 to LMS_DELAY of an alignment need no gate of their own,
      // because every decision that their updates would take is invalid.
      update_enable <= pair_strobe && lms_enable;
      begin_now     <= pair_strobe ? shadow_begin : '0;
      switch_now    <= pair_strobe ? load_pending : '0;
      // A window load whose next strobe does not come, because lock is
      // lost or a relock drops the half pair, waits for the next strobe,
      // since the tracker does not repeat it (from release 2.1).
      load_pending  <= pair_strobe ? lowest(window_load) : load_pending;
      save_pending  <= pair_strobe ? lowest(save_window) : '0;
    end
  end

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_enable),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol        <= '0;
      head_symbol   <= DELAY_WIDTH'(1);
      depth         <= '0;
      start_request <= '0;
    end else begin
      symbol        <= symbol_next;
      head_symbol   <= symbol_next + 1'b1;
      depth         <= depth_next;
      start_request <= new_start;
    end
  end

  // Lane slots count from the step and stop at the last index, so a held
  // slot counter can never repeat a coefficient write. The windows keep
  // copies of this count. The updated coefficients of a slot sit in the
  // lanes' product stage one cycle later.
  logic [3:0] lane_index;
  logic [3:0] stage_index;
  logic       stage_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_index  <= '1;
      stage_index <= '1;
    end else begin
      stage_index <= lane_index;
      if (step) begin
        lane_index <= '0;
      end else if (lane_index != '1) begin
        lane_index <= lane_index + 1'b1;
      end
    end
  end

  assign stage_active = (stage_index < 4'(WINDOW_SLOTS));

  // LMS steps |a| << mu for |a| = 1, 3, 5 and 7, with mu_fb above 8 taken as 8
  localparam int STEP_WIDTH = DECISION_WIDTH + 8;

  // The step size is taken with the strobe and changes only between lane
  // passes, because the last slot of a pass can follow the next strobe.
  logic [3:0]              mu;
  logic [4*STEP_WIDTH-1:0] lms_steps;
  logic                    step_clk;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
    end else begin
      mu <= (mu_fb > 4'd8) ? 4'd8 : mu_fb;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_steps <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        lms_steps[m*STEP_WIDTH +: STEP_WIDTH] <= STEP_WIDTH'(2 * m + 1) << mu;
      end
    end
  end

  // ==========================================================================
  // Decision broadcast station
  // ==========================================================================

  logic [DECISION_WIDTH-1:0] broadcast_code;
  logic                      broadcast_error;
  logic                      update_error;

  always_ff @(posedge clk) begin
    broadcast_code  <= decision_code;
    broadcast_error <= error_sign;
  end

  // The pass after strobe n makes the update of symbol n, with g(n-2).
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_error <= 1'b0;
    end else begin
      update_error <= broadcast_error;
    end
  end

  // ==========================================================================
  // Preload reload station
  // ==========================================================================

  logic [WORD_WIDTH-1:0] image_station;
  logic                  station_clk;
  logic [WINDOWS-1:0]    image_load;
  logic [WINDOWS-1:0]    image_next;
  logic [3:0]            slot_next;
  logic [WINDOWS-1:0]    image_read_window;
  logic [2:0]            image_read_word;

  assign slot_next  = (slot == 4'(SLOTS - 1)) ? '0 : slot + 1'b1;
  assign image_next = (slot == 4'(SLOTS - 1)) ? load_pending : image_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_load         <= '0;
      image_read_request <= 1'b0;
      image_read_address <= '0;
      image_read_window  <= '0;
      image_read_word    <= '0;
    end else begin
      if (slot == 4'(SLOTS - 1)) begin
        image_load <= load_pending;
      end
      image_read_request <= (|image_next) && (slot_next < 4'(WINDOW_SLOTS));
      image_read_address <= 6'(IMAGE_FB_BASE) + 6'(WINDOW_SLOTS) * 6'(encode(image_next)) + 6'(slot_next);
      image_read_window  <= (slot_next < 4'(WINDOW_SLOTS)) ? image_next : '0;
      image_read_word    <= 3'(slot_next);
    end
  end

  // The reads are issued by slot, while the lanes that load the words count
  // from the step. Each read therefore carries its window and word to the
  // station, where the window writes it, so a slot held in between cannot
  // pair a word with another lane.
  logic [WINDOWS-1:0] return_window [3];
  logic [2:0]         return_word   [3];
  logic               station_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        return_window[stage] <= '0;
        return_word[stage]   <= '0;
      end
    end else begin
      return_window[0] <= image_read_window;
      return_word[0]   <= image_read_word;
      for (int stage = 1; stage < 3; stage++) begin
        return_window[stage] <= return_window[stage - 1];
        return_word[stage]   <= return_word[stage - 1];
      end
    end
  end

  // The station loads only for the cycle in which a window writes the word.
  // The windows read image_word under pass_image alone, so the station may
  // keep an old word in every other cycle.
  assign station_enable = |return_window[2];

  clock_gate u_station_gate (
    .clk         (clk),
    .enable      (station_enable),
    .test_enable (test_enable),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    image_station <= image_word;
  end

  // ==========================================================================
  // Delay-line read station and access slots
  // ==========================================================================

  logic [15:0]                 read_data;
  logic [2*DECISION_WIDTH-1:0] read_station;
  logic [WINDOWS-1:0]          filling;
  logic [WINDOWS-1:0]          main_load;
  logic [WINDOWS-1:0]          fill_load;

  always_ff @(posedge clk) begin
    read_station <= {read_data[8 +: DECISION_WIDTH], read_data[0 +: DECISION_WIDTH]};
  end

  // Reads issued in slots 4 and 5 reach the station in slots 8 and 9, and
  // the fill read of window w (slot 6 + w) in slot w of the next symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_load <= '0;
      fill_load <= '0;
    end else begin
      main_load[0] <= (slot == 4'd7) && !symbol[0];
      main_load[1] <= (slot == 4'd8) && !symbol[0];
      main_load[2] <= (slot == 4'd7) && symbol[0];
      main_load[3] <= (slot == 4'd8) && symbol[0];
      for (int w = 0; w < WINDOWS; w++) begin
        fill_load[w] <= (slot == 4'((w + SLOTS - 1) % SLOTS)) && filling[w];
      end
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  logic [DELAY_WIDTH-2:0]             main_word   [WINDOWS];
  logic [DELAY_WIDTH-2:0]             fill_word   [WINDOWS];
  logic [DELAY_WIDTH-1:0]             start       [WINDOWS];
  logic signed [WINDOW_SUM_WIDTH-1:0] window_sum  [WINDOWS];
  logic [WORD_WIDTH-1:0]              window_word [WINDOWS];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    feedback_window #(
      .NEAREST     (w == 0),
      .RESET_START (DELAY_WIDTH'(1 + w * WINDOW_TAPS))
    ) u_window (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .step             (step),
      .clear            (clear),
      .shadow_begin     (begin_now[w]),
      .switch_bank      (switch_now[w]),
      .new_start        (start_request),
      .head_symbol      (head_symbol),
      .depth            (depth),
      .update_enable    (update_enable),
      .lms_steps        (lms_steps),
      .decision         (broadcast_code),
      .error_negative   (update_error),
      .image_word       (image_station),
      .image_arriving   (return_window[2][w]),
      .image_index_next (return_word[2]),
      .read_pair        (read_station),
      .main_load        (main_load[w]),
      .fill_load        (fill_load[w]),
      .main_word        (main_word[w]),
      .fill_word        (fill_word[w]),
      .filling          (filling[w]),
      .start            (start[w]),
      .window_sum       (window_sum[w]),
      .coefficient_word (window_word[w])
    );

    assign window_starts[w*DELAY_WIDTH +: DELAY_WIDTH] = start[w];
  end

  // ==========================================================================
  // Window sum station and slicer
  // ==========================================================================

  logic [WINDOWS*WINDOW_SUM_WIDTH-1:0] sum_station;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      sum_station[w*WINDOW_SUM_WIDTH +: WINDOW_SUM_WIDTH] <= window_sum[w];
    end
  end

  slicer u_slicer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .first_pair            (strobe_slot && pair_strobe && pair_first),
    .first_symbol          (first_symbol),
    .window_sums           (sum_station),
    .ff_sum                (ff_sum),
    .ff_sum_valid          (ff_sum_valid),
    .delay_one_capture     (stage_index == 4'd0),
    .delay_one_coefficient (window_word[0][COEF_WIDTH-1:0]),
    .delay_one_enable      (start[0] < DELAY_WIDTH'(2)),
    .decision_valid        (decision_valid),
    .decision_code         (decision_code),
    .soft_value            (soft_value),
    .error_sign            (error_sign)
  );

  // ==========================================================================
  // Preload save
  // ==========================================================================

  logic [WINDOWS-1:0] save_pass;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      save_pass <= '0;
    end else begin
      save_pass <= save_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_request <= 1'b0;
      save_address <= '0;
    end else begin
      save_request <= (|save_pass) && stage_active;
      save_address <= 6'(IMAGE_FB_BASE) + 6'(WINDOW_SLOTS) * 6'(encode(save_pass)) + 6'(stage_index);
    end
  end

  always_ff @(posedge clk) begin
    save_word <= window_word[encode(save_pass)];
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // decision pairs
  logic                      pair_ready;
  logic [DECISION_WIDTH-1:0] even_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
    end else if (decision_valid) begin
      pair_ready <= symbol[0];
    end else if (slot == 4'd0) begin
      pair_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid && !symbol[0]) begin
      even_code <= decision_code;
    end
  end

  // register port
  logic                   port_pending;
  logic [DELAY_WIDTH-2:0] port_address;
  logic [2:0]             port_flight;

  // access in this cycle
  logic                   write_now;
  logic                   main_now;
  logic [WINDOWS-1:0]     fill_now;
  logic                   port_now;
  logic [DELAY_WIDTH-2:0] main_address;
  logic [DELAY_WIDTH-2:0] fill_address;
  logic                   memory_request;
  logic [DELAY_WIDTH-2:0] memory_address;

  assign write_now = (slot == 4'd0) && pair_ready;
  assign main_now  = (slot == 4'd4) || (slot == 4'd5);

  always_comb begin
    fill_address = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      fill_now[w] = (slot == 4'(6 + w)) && filling[w];
      if (fill_now[w]) begin
        fill_address = fill_word[w];
      end
    end
  end

  always_comb begin
    case ({slot == 4'd5, symbol[0]})
      2'b00:   main_address = main_word[0];
      2'b01:   main_address = main_word[2];
      2'b10:   main_address = main_word[1];
      default: main_address = main_word[3];
    endcase
  end

  assign port_now       = port_pending && !write_now && !main_now && !(|fill_now);
  assign memory_request = write_now || main_now || (|fill_now) || port_now;

  always_comb begin
    if (write_now) begin
      memory_address = symbol[DELAY_WIDTH-1:1];
    end else if (main_now) begin
      memory_address = main_address;
    end else if (|fill_now) begin
      memory_address = fill_address;
    end else begin
      memory_address = port_address;
    end
  end

  sram_512x16 u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .request     (memory_request),
    .write       (write_now),
    .address     (memory_address),
    .write_data  ({1'b1, 4'b0, decision_code, 1'b1, 4'b0, even_code}),
    .read_data   (read_data)
  );

  logic address_clk;
  logic port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_pending <= 1'b0;
      port_flight  <= '0;
      mem_done     <= 1'b0;
    end else begin
      if (mem_request) begin
        port_pending <= 1'b1;
      end else if (port_now) begin
        port_pending <= 1'b0;
      end
      port_flight <= {port_flight[1:0], port_now};
      mem_done    <= port_flight[2];
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (mem_request),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_address <= '0;
    end else begin
      port_address <= mem_address;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_flight[2]),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read_data <= '0;
    end else begin
      mem_read_data <= read_data;
    end
  end

endmodule
