.. ===========================================================================
.. 017-power-trials.rst : power changes judged at placement and routed
.. ===========================================================================

================================================
Run 017: power changes of release 2.0, judged
================================================

Run 016 showed that most of release 1.4's 46.46 mW is clock-pin energy of
registers that rarely load. Run 017 judges the changes of release 2.0
against the RTL of release 1.4, both built by the flow of release 2.0 from
clean build folders: the clock gates and SRAM wrapper enables of the top
(commit cb2bc3d, top units and the delay-line and image wrappers) and of
the partition (same commit, its units and its three wrappers).

1 At placement
==============

``make place-power`` gives the flow's power report of each placed level on
the workload's activity of its placed netlist, with ideal clocks and no
tree, as given in this table. Both columns were made from commit 973c1f0,
with the RTL of release 1.4 (commit 24c4ce1) checked out over it for the
first. The Makefile took the fix of commit 17cf36d, since the top's
placed activity needs the partition's views of both modes.

===========================  ===========  ==========  ========
Level                        Release 1.4  Gated RTL   Change
===========================  ===========  ==========  ========
``iloilo``, sequential       11.88 mW     8.24 mW     -3.64 mW
``iloilo``, combinational    6.96 mW      6.75 mW     -0.22 mW
``iloilo``, pads             6.05 mW      5.83 mW     -0.22 mW
``iloilo``, total            25.69 mW     21.72 mW    -3.97 mW
``training``, total          3.97 mW      1.85 mW     -2.12 mW
===========================  ===========  ==========  ========

Both changes were kept. The placement figures leave out the trees, which
the gates shorten as well, and the router prices register power lower than
sign-off (run 016), so the routed trials below give the savings that the
specification quotes.

2 Routed trials
===============

Both levels were routed from each RTL by the flow of commit d41d71e, and
sign-off's power check (``--only power``) measured them. The figures are
given in this table.

=========================  ===========  ==========  ========
Figure                     Release 1.4  Gated RTL   Change
=========================  ===========  ==========  ========
top, registers             19.18 mW     12.64 mW    -6.54 mW
top, clock tree            6.82 mW      4.81 mW     -2.01 mW
top, combinational         6.84 mW      6.67 mW     -0.17 mW
top, SRAMs                 0.59 mW      0.59 mW     0.00 mW
top, pads                  4.67 mW      5.17 mW     +0.50 mW
top without the partition  38.09 mW     29.88 mW    -8.21 mW
partition, registers       5.05 mW      1.02 mW     -4.02 mW
partition, clock tree      2.30 mW      0.58 mW     -1.72 mW
partition                  8.56 mW      2.73 mW     -5.83 mW
die                        46.65 mW     32.61 mW    -14.04 mW
=========================  ===========  ==========  ========

The pads rose because the chains of the new layout end on other registers:
``scan_out[0]`` follows the last register of chain 0 in functional mode and
switches its 10 pF (0.73 mW). The routed top of the gated RTL had +1.293 ns
of setup and +0.127 ns of hold in the flow's timer.

3 Clock tree trials
===================

A tree built only of sg13g2_buf_4, buf_8 and buf_16 (``-buf_list``), to
take the sg13g2_buf_1 cells off the latest path, came out 0.19 ns later
(``make clock-tree``: clk 3.350 against 3.160 ns, ``fec_div`` 4.602 against
4.072 ns) and was not kept. A skew bound of 0.45 ns took 0.1 ns off the
mean and was not kept either, since the port registers' skew limits hold at
0.3 ns.

With the via resistance of the technology LEF in every stage, the tree came
out about 0.5 ns later than release 1.4's and ``fec_div`` missed its 4 ns
target (4.07 ns). A balance gap of 1.1 ns for the divider register passed
(3.86 ns), but the top's stages then took the partition's views of both
modes (run 018) and the tree moved again (``fec_div`` 4.29 ns). The cause
was the divider register itself: the placer put it amid its counter logic
in the middle of the die (929, 1244 um), and its clock crossed 870 um to
its buffer and on to the FEC registers at the east edge. Placed with its
buffer amid the FEC registers (1963, 788 um), it needs no balancing delay
cells, and the whole tree became shallower: ``clk`` 2.079 ns and
``fec_div`` 2.816 ns at slow, against 2.639 and 3.474 ns in release 1.4.

4 Not checked
=============

The placement figures and the routed trials use the flow's trees and
repairs of their own commits, so each column was judged on its own layout.
The routed trials' partition was measured by its own power check, which
the top then reads as one macro figure.
