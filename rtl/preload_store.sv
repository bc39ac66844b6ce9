// ============================================================================
// preload_store.sv : two tap images with header cache and host port
// ============================================================================

module preload_store
  import iloilo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        sequence_busy,
  input  logic        load_image,
  input  logic        save_image,
  input  logic        ff_read_request,
  input  logic [5:0]  ff_read_address,
  input  logic        fb_read_request,
  input  logic [5:0]  fb_read_address,
  output logic [63:0] image_word,
  input  logic        ff_save_request,
  input  logic [5:0]  ff_save_address,
  input  logic [63:0] ff_save_word,
  input  logic        fb_save_request,
  input  logic [5:0]  fb_save_address,
  input  logic [63:0] fb_save_word,
  input  logic        header_save,
  input  logic [63:0] header_word,
  output logic [63:0] header_a,
  output logic [63:0] header_b,
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic        mem_select,
  input  logic [5:0]  mem_address,
  input  logic [63:0] mem_write_data,
  output logic        mem_done,
  output logic [63:0] mem_read_data
);

  localparam logic [5:0] HEADER_ADDRESS = 6'(IMAGE_HEADER);

  // ==========================================================================
  // Sequence requests
  // ==========================================================================

  logic        read_any;
  logic [5:0]  read_address;
  logic        save_any;
  logic [5:0]  save_address;
  logic [63:0] save_word;
  logic        header_pending;
  logic        header_write;
  logic        port_pending;

  assign read_any     = ff_read_request | fb_read_request;
  assign read_address = ff_read_request ? ff_read_address : fb_read_address;
  assign save_any     = ff_save_request | fb_save_request;
  assign save_address = ff_save_request ? ff_save_address : fb_save_address;
  assign save_word    = ff_save_request ? ff_save_word : fb_save_word;

  // The header waits for a cycle without a save, since the last window's
  // words can still be written when header_save arrives.
  assign header_write = header_pending & ~save_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else if (header_save) begin
      header_pending <= 1'b1;
    end else if (header_write) begin
      header_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Header reload
  // ==========================================================================

  // The images keep their contents through a datapath reset but the header
  // caches do not, so both headers are read back from the images in the
  // first cycle after every reset.
  logic       reload_request;
  logic [2:0] reload_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_request <= 1'b1;
      reload_flight  <= '0;
    end else begin
      reload_request <= 1'b0;
      reload_flight  <= {reload_flight[1:0], reload_request};
    end
  end

  // ==========================================================================
  // Images A and B
  // ==========================================================================

  logic [1:0]  port_issue;
  logic [63:0] image_data [2];
  logic [63:0] header_cache [2];

  for (genvar i = 0; i < 2; i++) begin : g_image
    logic        read_here;
    logic        save_here;
    logic        header_here;
    logic        request;
    logic        write;
    logic [5:0]  address;
    logic [63:0] write_data;
    logic        header_update;
    logic        header_from_save;
    logic        header_valid;
    logic [9:0]  header_lag;
    logic [39:0] header_starts;
    logic        header_enable;
    logic        header_clk;

    assign read_here     = read_any & (load_image == 1'(i));
    assign save_here     = save_any & (save_image == 1'(i));
    assign header_here   = header_write & (save_image == 1'(i));
    assign port_issue[i] = port_pending & ~sequence_busy & (mem_select == 1'(i))
                         & ~read_here & ~save_here & ~header_here & ~reload_request;

    // sequence before register port
    always_comb begin
      request    = 1'b1;
      write      = 1'b1;
      address    = mem_address;
      write_data = mem_write_data;
      if (reload_request) begin
        write      = 1'b0;
        address    = HEADER_ADDRESS;
      end else if (save_here) begin
        address    = save_address;
        write_data = save_word;
      end else if (header_here) begin
        address    = HEADER_ADDRESS;
        write_data = header_word;
      end else if (read_here) begin
        write      = 1'b0;
        address    = read_address;
      end else if (port_issue[i]) begin
        write      = mem_write;
      end else begin
        request    = 1'b0;
        write      = 1'b0;
      end
    end

    sram_64x64 u_image (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .request     (request),
      .write       (write),
      .address     (address),
      .write_data  (write_data),
      .read_data   (image_data[i])
    );

    // The header cache keeps the defined fields only. It is written a cycle
    // after the image, from header_word or the host data, which both stay
    // put, to keep the save requests off its enable.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        header_update    <= 1'b0;
        header_from_save <= 1'b0;
      end else begin
        header_update    <= header_here | (port_issue[i] & mem_write & (mem_address == HEADER_ADDRESS));
        header_from_save <= header_here;
      end
    end

    assign header_enable = reload_flight[2] | header_update;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_enable),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        header_valid  <= 1'b0;
        header_lag    <= '0;
        header_starts <= '0;
      end else if (reload_flight[2]) begin
        header_valid  <= image_data[i][63];
        header_lag    <= image_data[i][57:48];
        header_starts <= image_data[i][39:0];
      end else begin
        header_valid  <= header_from_save ? header_word[63]    : mem_write_data[63];
        header_lag    <= header_from_save ? header_word[57:48] : mem_write_data[57:48];
        header_starts <= header_from_save ? header_word[39:0]  : mem_write_data[39:0];
      end
    end

    assign header_cache[i] = {header_valid, 5'd0, header_lag, 8'd0, header_starts};
  end

  assign header_a   = header_cache[0];
  assign header_b   = header_cache[1];
  assign image_word = load_image ? image_data[1] : image_data[0];

  // ==========================================================================
  // Register port
  // ==========================================================================

  // The register file holds select, address and data until mem_done.
  logic [2:0] port_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_pending <= 1'b0;
      port_flight  <= '0;
      mem_done     <= 1'b0;
    end else begin
      if (mem_request) begin
        port_pending <= 1'b1;
      end else if (|port_issue) begin
        port_pending <= 1'b0;
      end
      port_flight <= {port_flight[1:0], |port_issue};
      mem_done    <= port_flight[2];
    end
  end

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_flight[2]),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    mem_read_data <= mem_select ? image_data[1] : image_data[0];
  end

endmodule
