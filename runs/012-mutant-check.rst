.. ===========================================================================
.. 012-mutant-check.rst : late-pair check, recorded and release runs
.. ===========================================================================

=================================================
Run 012: late-pair check, release 1.1
=================================================

Run 012 adds a bench check that catches top mutant 7, the last survivor of
the sign-off mutant check that was neither caught nor proved equivalent.
The layout is that of run 010, since no input of a layout stage changed.
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
b23252a, in an empty build folder, rebuilt both levels and ran every check
in 40 minutes::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    SIGNOFF PASS iloilo: 30 passed; not applicable: frozen, rebuilt, faults, record
    XPROP PASS 301 samples
    checks: all passed

The record rewrote ``runs/signoff.csv`` with the same content, so release
1.1 is the same commit. ``make release`` on a second clean checkout of
b23252a, with the recorded run's build folder, redid no stage and no GDS
step (31 minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo: 31 passed; not applicable: frozen, rebuilt, faults
    XPROP PASS 301 samples
    checks: all passed

The top's GDS is again the release 1.0 file (MD5
fd2d898abf39758075b4dc1848e2dc3d), and ``make picture`` on it gives the
committed ``doc/layout.png`` byte for byte.

1 Mutant 7
==========

Top mutant 7 inverts ``slot[0]`` in the condition that keeps the update
samples of word 0 (``feedforward.sv:112``), so they are taken in slot 3,
after the strobe, instead of slot 2. The two differ only when slot 3 is
held right after a strobe. That happens when a sample reset takes effect
at the end of slot 0 while the second sample of a pair arrives late, in
slot 1: the pair is strobed, and the crossing toggle that the reset clears
then arrives in slot 3 while the port searches (``doc/interface.rst``,
case 29, added with this run).

The last check of ``reset_alone`` makes that sequence. With ``mu_ff`` = 0
and only the feedforward LMS on, the port aligns on a stream whose samples
are all 0 except x0 of pairs 28 and 30 (-512). The second sample of pair 30
rises one core period late, and a CONTROL write of ``sample_reset`` is timed
to take effect at the end of slot 0. The specification's sum gives 0400
for every symbol, and the RTL gives it, because its repeated products in
the held slot are 0. The mutant's operand is x0 of pair 28, and it fails::

    BENCH FAIL reset_alone: symbol of pair 1851 at cycle 18908: expected 0400, seen 0518

The check also fails with the write one cycle early or late (``fec_clk``
low for 7 or 5 cycles where 8 are expected) and, three cycles early, on the
symbol count. Derivation and timing are in ``tb/README.rst``, section 6.2.

2 Figures
=========

Only the bench figures moved, as this table shows.

======================================  ==================  ==================
Figure                                  Run 010 (7092093)   Run 012 (b23252a)
======================================  ==================  ==================
Top mutants, all / control              90% / 100%          93.3% / 100%
Top survivors                           7, 16, 28           16, 28 (proved)
Top line / branch coverage              99.6% / 99.1%       99.6% / 99.2%
Partition line / branch coverage        100% / 100%         100% / 100%
Partition mutants, all / control        96.7% / 90%         100% / 90%
Bench, all 12 runs                      13.3 s              11.5 s
Gate-level seeds 1 to 32, both levels   256 of 256          256 of 256
Top setup / hold (ns)                   +1.446 / +0.098     +1.446 / +0.098
Clock latency, ``clk`` / ``fec_div``    2.64 / 3.47 ns      2.64 / 3.47 ns
======================================  ==================  ==================

The partition's figures are from the release run's report, since that run
emptied the recorded run's folder. Sign-off itself proved partition mutant
4 equivalent in that run, where run 010 had left it undecided; its proof in
``formal/`` stands either way.

``make gate-seeds`` ran on the netlists of run 011, which are the same
files, from the working tree at b23252a (about 20 minutes).

3 Not run or open
=================

* Two timings near this sequence give symbols that differ from the
  specification's sum on the RTL: a slot 3 held right after a strobe adds
  word 0 four times when the main tap sample is not 0, and with the sample
  reset one cycle earlier the late pair's symbol shows 0408 where 0400 is
  expected (``tb/README.rst``, section 6.3). The new check uses the first
  timing only with samples that make the repeated products 0. The RTL is
  frozen and was not changed.
* The kit's extra DRC rules and the stricter antenna deck were not run
  again, since the GDS is the file that they passed in run 010.
