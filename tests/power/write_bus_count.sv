// ============================================================================
// write_bus_count.sv : write bus toggles with and without a word load
// ============================================================================

module write_bus_count
  import iloilo_pkg::*;
#(
  parameter int WIDTH = 4 * (COEF_WIDTH + 6)
) (
  input logic                    clk,
  input logic [WIDTH-1:0]        write_word,
  input logic [WINDOW_SLOTS-1:0] word_enable
);

  // A toggle is counted in the cycle that it starts, against the enables of
  // that cycle, because the word takes the bus value at the cycle's end.
  // The count is new in release 3.0 and is bound in by make power-figures.
  logic [WIDTH-1:0] previous = '0;
  longint           cycles      = 0;
  longint           load_cycles = 0;
  longint           in_load     = 0;
  longint           no_load     = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (|word_enable) begin
      load_cycles <= load_cycles + 1;
      in_load     <= in_load + $countones(write_word ^ previous);
    end else begin
      no_load     <= no_load + $countones(write_word ^ previous);
    end
    previous <= write_word;
  end

  final begin
    $display("WRITE BUS %m cycles %0d load_cycles %0d toggles_in_load %0d toggles_no_load %0d",
             cycles, load_cycles, in_load, no_load);
  end

endmodule

bind feedback_window write_bus_count u_write_bus_count (
  .clk         (clk),
  .write_word  (write_bus),
  .word_enable (word_enable)
);
