// ============================================================================
// sram_model_miter.v : assumption M1 of training_miter.v, on the kit's model
// ============================================================================

// Two copies of the kit's functional model of its single-port RAM macros,
// SRAM_1P_behavioral_bm_bist (RM_IHPSG13_1P_core_behavioral_bm_bist.v,
// which every RM_IHPSG13_1P_*_c2_bm_bist instantiates under FUNCTIONAL),
// wired as rtl/sram_512x*.sv wire theirs: A_DLY high, A_BM all ones, BIST
// port tied off. Both power up with the same contents and read register
// (share_init.py). They share the clock and A_MEN; while A_MEN is 1 they
// share A_WEN, A_REN, A_ADDR and A_DIN, and while it is 0 each copy takes
// its own free values of these.
// Checked: A_DOUT is equal in every step, so the read data depends only on
// the cycles with A_MEN = 1 (M1).
// The model's two parameters set only the widths of its ports, array and
// read register; its code is the same for every value. The proof runs at 8
// words of 4 bits (AW, DW below), since 512 words of 32 or 64 bits do not
// finish in minutes.
module miter (
  input           clk,
  input           men,
  input           wen_gold, input wen_gate,
  input           ren_gold, input ren_gate,
  input  [AW-1:0] addr_gold, input [AW-1:0] addr_gate,
  input  [DW-1:0] din_gold, input [DW-1:0] din_gate
);
  localparam AW = 3;
  localparam DW = 4;

  wire [DW-1:0] dout_gold, dout_gate;

  gold gold (.A_CLK(clk), .A_MEN(men), .A_WEN(wen_gold), .A_REN(ren_gold), .A_ADDR(addr_gold),
    .A_DIN(din_gold), .A_DLY(1'b1), .A_DOUT(dout_gold), .A_BM({DW{1'b1}}),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR({AW{1'b0}}), .A_BIST_DIN({DW{1'b0}}), .A_BIST_BM({DW{1'b0}}));

  gate gate (.A_CLK(clk), .A_MEN(men), .A_WEN(wen_gate), .A_REN(ren_gate), .A_ADDR(addr_gate),
    .A_DIN(din_gate), .A_DLY(1'b1), .A_DOUT(dout_gate), .A_BM({DW{1'b1}}),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR({AW{1'b0}}), .A_BIST_DIN({DW{1'b0}}), .A_BIST_BM({DW{1'b0}}));

  always @* begin
    if (men) assume (wen_gold == wen_gate && ren_gold == ren_gate && addr_gold == addr_gate &&
                     din_gold == din_gate);
    assert (dout_gold == dout_gate);
  end
endmodule
