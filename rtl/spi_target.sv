// ============================================================================
// spi_target.sv : SPI mode 0 target with frame crossing into clk
// ============================================================================

module spi_target (
  input  logic        spi_clk,
  input  logic        spi_miso_clk,
  input  logic        spi_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  output logic        frame_strobe,
  output logic        frame_write,
  output logic [6:0]  frame_address,
  output logic [15:0] frame_data,
  input  logic [15:0] read_data
);

  localparam int FRAME_BITS = 24;
  localparam int DATA_BITS  = 16;

  // ==========================================================================
  // Shift logic in spi_clk
  // ==========================================================================

  logic [4:0]  bit_count;
  logic        frame_started;
  logic [22:0] shift_in;
  logic [14:0] shift_out;
  logic        word_toggle;
  logic        word_long;
  logic [23:0] word_held;

  // The count saturates one past the frame length, so a long frame flips
  // the toggle once and then marks itself as too long.
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count <= '0;
    end else if (bit_count <= 5'(FRAME_BITS)) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  // cleared by spi_cs_n rising
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      frame_started <= 1'b0;
    end else begin
      frame_started <= 1'b1;
    end
  end

  always_ff @(posedge spi_clk) begin
    shift_in <= {shift_in[21:0], spi_mosi};
  end

  // held word and toggle, reset by rst_n only
  always_ff @(posedge spi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_toggle <= 1'b0;
      word_long   <= 1'b0;
      word_held   <= '0;
    end else if (bit_count == 5'(FRAME_BITS - 1)) begin
      word_toggle <= ~word_toggle;
      word_long   <= 1'b0;
      word_held   <= {shift_in, spi_mosi};
    end else if (bit_count == 5'(FRAME_BITS)) begin
      word_long   <= 1'b1;
    end
  end

  // Read data goes out on falling edges of spi_sclk (rising edges of
  // spi_miso_clk). read_data has been still since the frame before ended,
  // so it is loaded here without a synchronizer.
  always_ff @(posedge spi_miso_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      spi_miso  <= 1'b0;
      shift_out <= '0;
    end else if (bit_count == 5'(FRAME_BITS - DATA_BITS)) begin
      spi_miso  <= read_data[15];
      shift_out <= read_data[14:0];
    end else if (bit_count > 5'(FRAME_BITS - DATA_BITS) && bit_count < 5'(FRAME_BITS)) begin
      spi_miso  <= shift_out[14];
      shift_out <= {shift_out[13:0], 1'b0};
    end else begin
      spi_miso  <= 1'b0;
    end
  end

  // ==========================================================================
  // Crossing into clk
  // ==========================================================================

  logic toggle_sync;
  logic toggle_seen;
  logic frame_open;
  logic word_pending;
  logic frame_enable;
  logic frame_clk;

  synchronizer u_toggle_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (word_toggle),
    .data_out (toggle_sync)
  );

  synchronizer u_frame_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (frame_started),
    .data_out (frame_open)
  );

  // A completed word is only taken once spi_cs_n has risen, because a
  // 25th bit can still arrive and make the frame one to ignore.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen  <= 1'b0;
      word_pending <= 1'b0;
      frame_strobe <= 1'b0;
    end else begin
      toggle_seen  <= toggle_sync;
      frame_strobe <= 1'b0;
      if (toggle_sync != toggle_seen) begin
        word_pending <= 1'b1;
      end else if (word_pending && !frame_open) begin
        word_pending <= 1'b0;
        frame_strobe <= !word_long;
      end
    end
  end

  // word_held and word_long are stable here, so they cross as qualified data
  assign frame_enable = word_pending && !frame_open && !word_long;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_write   <= 1'b0;
      frame_address <= '0;
      frame_data    <= '0;
    end else begin
      frame_write   <= word_held[23];
      frame_address <= word_held[22:16];
      frame_data    <= word_held[15:0];
    end
  end

endmodule
