.. ===========================================================================
.. 001-first-synthesis.rst : first full-size cell count and tap setting
.. ===========================================================================

==============================================
Run 001: first full-size synthesis, tap count
==============================================

Both levels were synthesized at the slow corner with every unit at full size
and ``FEEDBACK_TAPS`` = 128. The first count, taken as the feedback filter
landed, was 42,580 cells against the 31,000 planned, and a later build of the
same RTL with the feedback filter's first clean-up gave 37,658. The cells per
unit are given in the table below (``make synth``, report
``build/DESIGN/reports/1_synth_cells.rpt``). Logic cells leave out buffers and
tie cells, as the sign-off size figure does.

=========================  ========  =========  =========  ======================
Unit                       Plan      128 taps   96 taps    96 taps, logic cells
=========================  ========  =========  =========  ======================
feedback with slicer       14,200    19,144     17,957
feedforward                5,300     8,511      8,574
preload store              400       1,707      1,708
path tracker               2,700     717        718
register port              2,200     1,531      1,510
sample port                700       522        521
clocks, FEC port, status   500       56         54
top glue                   (none)    534        564
iloilo                     26,000    32,722     31,606     26,847
training                   5,000     4,936      4,919      4,018
both levels                31,000    37,658     36,525     30,865
=========================  ========  =========  =========  ======================

The feedback filter's excess over the plan is fixed cost: its 16 lanes take
about 5,600 cells and its eight history banks about 2,800, while each tap adds
about 55 cells, close to the planned 50. The feedforward filter's four exact
16 x 10 multipliers and its 36-sample history explain its excess.

The rule of the specification sets ``FEEDBACK_TAPS`` to the multiple of 16
from 96 to 160 that comes nearest 31,000 synthesized cells. Even the smallest
size lies above the plan in all cells, and 96 taps gives 30,865 logic cells,
so ``FEEDBACK_TAPS`` is 96. The fraction bits that the feedback LMS needs
(run 002) add about 6 flops per tap and are not in these figures.
