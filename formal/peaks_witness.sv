// ============================================================================
// peaks_witness.sv : two-path search with path A at an even lag
// ============================================================================

module peaks_witness;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        searching;
  logic        read_request;
  logic [8:0]  read_address;
  logic [37:0] read_values;
  logic        report_strobe;
  logic [51:0] report;

  always #5 clk = ~clk;

  training_peaks u_peaks (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .start          (start),
    .min_separation (10'd8),
    .searching      (searching),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_values    (read_values),
    .report_strobe  (report_strobe),
    .report         (report)
  );

  // estimate: path A at lag 2, path B at lag 101, noise elsewhere
  function automatic logic [18:0] lag_value(input int lag);
    if (lag == 2) return 19'sd6000;
    if (lag == 101) return -19'sd3000;
    return 19'((lag * 37) % 200);
  endfunction

  // read port of sram_512x64: data in the third cycle after the request,
  // held until the next read
  logic [8:0] address_pipe [2];
  logic [1:0] request_pipe;

  always_ff @(posedge clk) begin
    request_pipe    <= {request_pipe[0], read_request};
    address_pipe[0] <= read_address;
    address_pipe[1] <= address_pipe[0];
    if (request_pipe[1]) begin
      read_values <= {lag_value(2 * address_pipe[1] + 1), lag_value(2 * address_pipe[1])};
    end
  end

  integer pins;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    $fdisplay(pins, "%0d %b %b %b %h", cycle, searching, read_request, report_strobe, report);
  end

  initial begin
    pins = $fopen("pins.txt", "w");
    request_pipe = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait (report_strobe);
    repeat (4) @(negedge clk);
    $fclose(pins);
    $finish;
  end

endmodule
