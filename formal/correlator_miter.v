// ============================================================================
// correlator_miter.v : original training_correlator against a mutant of it
// ============================================================================

// Both copies take the same inputs, all free: start and abort in any cycle
// (a superset of what training.sv gives them) and any read data.
//
// Assumption R0: rst_n is low in the first step (the partition's reset,
// which the chip's datapath reset drives and rst_n asserts at power-on).
// Checked: every output of training_correlator is equal in both copies in
// every step. Helper invariants, proved with it (the registers not named
// here are asserted equal by share_init.py --equal):
//   H1  the chip generators differ only while no pass is issued, or in the
//       first cycle of one (offset 0, whose restart loads the seed);
//   H2  a chip tag that travels with a step tag is equal in both copies.
module miter (
  input clk, input rst_n, input start, input abort,
  input [19:0] read_pair_a, input [19:0] read_pair_b
);
  wire [255:0] out_gold, out_gate;
  wire         issuing;
  wire [9:0]   offset;
  wire [8:0]   pn_gold, pn_gate;
  wire [4:1]   step_tag, chip_gold, chip_gate;

  gold gold (.clk(clk), .rst_n(rst_n), .start(start), .abort(abort),
    .running(out_gold[0]), .done(out_gold[1]), .read_request(out_gold[2]),
    .read_word(out_gold[12:3]), .read_pair_a(read_pair_a), .read_pair_b(read_pair_b),
    .write_request(out_gold[13]), .write_address(out_gold[22:14]), .write_data(out_gold[86:23]),
    .issuing(issuing), .offset(offset), .\u_pn.state (pn_gold), .step_tag(step_tag),
    .chip_tag(chip_gold));

  gate gate (.clk(clk), .rst_n(rst_n), .start(start), .abort(abort),
    .running(out_gate[0]), .done(out_gate[1]), .read_request(out_gate[2]),
    .read_word(out_gate[12:3]), .read_pair_a(read_pair_a), .read_pair_b(read_pair_b),
    .write_request(out_gate[13]), .write_address(out_gate[22:14]), .write_data(out_gate[86:23]),
    .issuing(), .offset(), .\u_pn.state (pn_gate), .step_tag(), .chip_tag(chip_gate));

  assign out_gold[255:87] = '0;
  assign out_gate[255:87] = '0;

  always @* begin
    if ($initstate) assume (!rst_n);
    assert (out_gold == out_gate);
    if (pn_gold != pn_gate) assert (!issuing || offset == 10'd0);
    assert ((step_tag & (chip_gold ^ chip_gate)) == 4'd0);
  end
endmodule
