// ============================================================================
// memory_check.v : one RAM macro of both copies of a miter
// ============================================================================

// One macro of both copies. same is 1 while both read registers hold the
// result of one access, and starts at 1 because both copies power up alike.
// With SAME set, same is also asserted in every step: a helper for mutants
// that leave the macro's reads alone.
module memory_check #(
  parameter DW = 32,
  parameter SAME = 0
) (
  input clk,
  input clk_gold, input men_gold, input wen_gold, input ren_gold, input [8:0] addr_gold,
  input [DW-1:0] din_gold, input [DW-1:0] bm_gold, input dly_gold, input [13+2*DW:0] bist_gold,
  input [DW-1:0] dout_gold,
  input clk_gate, input men_gate, input wen_gate, input ren_gate, input [8:0] addr_gate,
  input [DW-1:0] din_gate, input [DW-1:0] bm_gate, input dly_gate, input [13+2*DW:0] bist_gate,
  input [DW-1:0] dout_gate,
  output reg same
);
  wire write_gold = men_gold && wen_gold;
  wire write_gate = men_gate && wen_gate;
  wire load_gold  = men_gold && ren_gold;
  wire load_gate  = men_gate && ren_gate;
  wire load_same  = load_gold && load_gate && wen_gold == wen_gate && addr_gold == addr_gate
                    && (!wen_gold || (din_gold == din_gate && bm_gold == bm_gate));

  initial same = 1'b1;
  always @(posedge clk) begin
    if (load_gold || load_gate) same <= load_same;
  end

  always @* begin
    if (same) assume (dout_gold == dout_gate);
    if (SAME) assert (same);
    assert (clk_gold == clk && clk_gate == clk);
    assert (!bist_gold[1] && !bist_gate[1]);
    assert (dly_gold == dly_gate && bist_gold == bist_gate);
    assert (write_gold == write_gate);
    if (write_gold) assert (addr_gold == addr_gate && din_gold == din_gate && bm_gold == bm_gate);
  end

endmodule
