// ============================================================================
// training_access.sv : register port reads of the channel estimate
// ============================================================================

module training_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        mem_request,
  input  logic [8:0]  mem_address,
  input  logic        estimate_free,
  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,
  output logic        mem_done,
  output logic [63:0] mem_read_data
);

  localparam int READ_DELAY = 3;

  // ==========================================================================
  // Waiting request
  // ==========================================================================

  // One request waits at a time. A second request that arrives while the
  // first still waits replaces its address, and only one answer is given.
  logic pending;
  logic address_clk;

  assign read_request = pending && estimate_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (mem_request) begin
      pending <= 1'b1;
    end else if (read_request) begin
      pending <= 1'b0;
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
      read_address <= '0;
    end else begin
      read_address <= mem_address;
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  // The data are copied out of the read port, which the two-path search can
  // use again before the next request.
  logic [READ_DELAY:1] read_tag;
  logic                data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
      mem_done <= 1'b0;
    end else begin
      read_tag <= {read_tag[READ_DELAY-1:1], read_request};
      mem_done <= read_tag[READ_DELAY];
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_tag[READ_DELAY]),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read_data <= '0;
    end else begin
      mem_read_data <= read_data;
    end
  end

endmodule
