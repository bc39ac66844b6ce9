// ============================================================================
// sram_64x64.sv : single-port 64x64 SRAM with registered ports
// ============================================================================

// Inputs are registered beside the macro in a cycle with a request, and
// read data in the cycle after the macro reads, so a read request made in
// cycle t is on read_data in cycle t + 3 and stays there until the next
// read. Both register sets sit behind clock gates.
module sram_64x64 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              request,
  input  logic              write,
  input  logic [5:0]        address,
  input  logic [63:0]       write_data,
  output logic [63:0]       read_data
);

  logic              request_q;
  logic              write_q;
  logic              read_q;
  logic              input_clk;
  logic              output_clk;
  logic [5:0]        address_q;
  logic [63:0]       write_data_q;
  logic [63:0]       macro_data;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q   <= 1'b0;
    end else begin
      request_q <= request;
      write_q   <= write;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  // macro, BIST port tied off and A_DLY tied high
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request_q),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({6{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // output register
  // read_q has no reset, so a reset asserted between the macro read and
  // the load of read_data cannot drop a word that the macro has read.
  always_ff @(posedge clk) begin
    read_q <= request_q & ~write_q;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_data;
  end

endmodule
