.. ===========================================================================
.. 019-release-2.0-signoff.rst : sign-off of release 2.0 with the grown bench
.. ===========================================================================

==================================================
Run 019: release 2.0 signed off
==================================================

Release 2.0 missed only the top's mutant bar in run 018 (25 of 30, bar
85%), because the bench of release 1.4 never reached three mutants that
the clock-gated RTL draws. The bench now takes checks for them. The RTL,
constraints, flow and layout are those of run 018, and no other draw or
kept module was used. ``make signoff SIGNOFF_FLAGS=--record`` ran on a
clean checkout of commit d5a3394 in an empty build folder and took 34
minutes::

    PASS  mutants      2 of 2 items passed, 387 s
    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    PASS  gatesim      24 of 24 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 772 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS iloilo: 30 passed; not applicable: frozen, rebuilt, faults, record
    XPROP PASS 301 samples
    checks: all passed
    signoff: all steps passed

Both levels are signed off. ``signoff/pending`` is gone, since sign-off
fails a row under which nothing fails. The recorded figures of
``runs/signoff.csv`` came out unchanged.

1 The bench
===========

The bench of release 2.0 is the bench of release 1.4 with checks added.
Against the copy of commit 24c4ce1, ``git diff --stat 24c4ce1 d5a3394 --
tb/iloilo_tb.sv`` gives ``1 file changed, 271 insertions(+)``, and no line
is removed or changed. The other bench files and the twelve locked case
folders are unchanged (sign-off's ``lock`` check, 3 of 3), and
``model/make_cases.py`` still writes those folders byte for byte. The
bench keeps its twelve runs. The additions are listed in this table.

=================  ================  ==============================================================
Run                New case          Check
=================  ================  ==============================================================
``two_path``       ``capture_lead``  CAPTURE_LEAD 4 and 837 in the setup, then 836, 4, 6 and 5
                                     written during four correlations. Each of the five reports
                                     comes in the model's window, and IRQ, the report registers and
                                     WEIGHT read as the model gives them.
``limits``         ``adjacent_lag``  path B on the sample beside path A, at the even lag 34, with
                                     MIN_SEPARATION 1
``reset_alone``    none              a datapath reset released in slot 6 after the delay-line reads
                                     of slots 4 and 5, ``rst_n`` during the slot-4 read, ``rst_n`` in
                                     two searches one cycle apart and in each of the 8 cycles after
                                     an estimate read command, each followed by checks of the
                                     decisions, the next report and estimate words against the
                                     bench's own correlation (interface cases 35 and 36)
=================  ================  ==============================================================

The wall time of each run at the top's bench check is given in the next
table. The machine ran other jobs during both runs, so the times vary by
some tenths of a second. Sign-off's total, ``rtl_simulation_s``, is 27.8 s
at the top and 25.8 s at the partition in this run, and 20.9 s and 22.8 s
in a trial on commit 31a452b. All are under the 40 s that sign-off sets
for the runs together.

====================  ===========  ===========
Run                   Run 018      Run 019
====================  ===========  ===========
``workload``          1.26 s       1.55 s
``reset_alone``       0.20 s       4.38 s
``reset_together``    1.24 s       2.05 s
``spi_frames``        0.40 s       0.34 s
``relock``            1.75 s       2.77 s
``swap``              3.50 s       4.01 s
``span_ends``         0.57 s       0.63 s
``collisions``        1.95 s       2.23 s
``lock_loss``         0.90 s       0.75 s
``short_fields``      1.15 s       1.19 s
``two_path``          1.29 s       4.87 s
``limits``            1.87 s       3.00 s
``rtl_simulation_s``  16.1 s       27.8 s
====================  ===========  ===========

Every run passes on the synthesized and final netlists of both levels
from three random starts and from all ones (``gatesim``, 24 of 24 at each
level).

2 Mutants
=========

The draw is that of run 018 at both levels, since the RTL is unchanged.
The verdicts are given in this table.

=====================  ==================  ==================  ==================  ==================
Figure                 Top, run 018        Top, run 019        Partition, run 018  Partition, run 019
=====================  ==================  ==================  ==================  ==================
All modules, caught    25 of 30 (83.3%)    26 of 30 (86.7%)    28 of 30 (93.3%)    29 of 30 (96.7%)
Control logic, caught  20 of 20            20 of 20            18 of 20 (90%)      19 of 20 (95%)
Proved equivalent      0                   0                   0                   0
Set aside, redrawn     26                  26                  14                  14
Survivors              4, 14, 17, 23, 29   14, 17, 23, 29      3, 29, 93, 105      3, 105
=====================  ==================  ==================  ==================  ==================

The state of each mutant that the bench of release 1.4 left alive is
given in the next table. ``make mutant-proofs`` gives the project's own
verdicts (``formal/README.rst``), which sign-off does not count.

=========  =======================================  ===============  ==============================================
Mutant     Change                                   Run 019          State
=========  =======================================  ===============  ==============================================
top 4      ``training_capture.sv:45``, a lead of 5  caught,          the reports of leads 6 and 5 never come
           or 6 taken as a short one                ``two_path``
top 14     ``clock_reset.sv:158``, bit 1 of         survives         proved equivalent by ``make mutant-proofs``
           ``cs_high_cycles + 1`` inverted                           only
top 17     ``sram_512x64.sv:30``, ``request_q`` of  survives         no output pin differed in side-by-side runs of
           the estimate wrapper never reset                          resets during estimate reads; passes the new
                                                                     reset checks; proof undecided (abc pdr, 1,200 s)
top 23     ``sram_512x16.sv:30``, ``request_q`` of  survives         as top 17, for delay-line reads and datapath
           the delay-line wrapper never reset                        resets released in every slot; proof at the
                                                                     feedback level undecided (k-induction fails on
                                                                     unreachable states, abc pdr 1,200 s)
top 29     ``synchronizer.sv:16``, ``data_out`` of  survives         proved equivalent by ``make mutant-proofs``
           the sample toggle synchronizer                            only
part. 3    ``training_search.sv:34``,               survives         proved equivalent by ``make mutant-proofs``
           ``realigned`` never reset                                 only
part. 29   ``training_capture.sv:61``, the lead     caught,          a lead change between 4 and 837 or 836 keeps
           gate's segment term inverted             ``two_path``     the old segment
part. 93   ``training_peaks.sv:111``,               caught,          LATE_LAG reads 38 for 34
           ``data_lag[2]`` inverted                 ``limits``
part. 105  ``training_correlator.sv:57``,           survives         no output differed in the twelve runs or in
           ``issuing`` set whenever there is no                      side-by-side runs of two partitions (12 seeds
           abort                                                     of 20 million cycles); not proved
=========  =======================================  ===============  ==============================================

The top's mutants were run again from their ``.cmd`` lines on the bench
binary of this run's mutant check, the survivors also on ``reset_alone``,
the run of the new reset checks::

    == mutant 4 test=two_path
    BENCH FAIL two_path: capture_lead report 4 (lead 6): no report interrupt up to sample 49989
    BENCH FAIL two_path: capture_lead report 5 (lead 5): no report interrupt up to sample 59975
    BENCH FAIL two_path: 2 check(s) failed
    == mutant 17 test=two_path
    BENCH PASS
    == mutant 17 test=reset_alone
    BENCH PASS
    == mutant 23 test=two_path
    BENCH PASS
    == mutant 23 test=reset_alone
    BENCH PASS

The partition's mutants were run in the same way from the mutant check of
the release run below, which draws the same mutants on the same bench::

    == partition mutant 29 test=two_path
    BENCH FAIL two_path: capture_lead report 1 (lead 837): no report interrupt up to sample 18377
    BENCH FAIL two_path: capture_lead report 2 (lead 836): report interrupt at sample 19886, window starts after sample 28058
    BENCH FAIL two_path: capture_lead report 2 (lead 836), EARLY_LAG: register 0e reads 0009, expected 0369
    == partition mutant 93 test=limits
    BENCH FAIL limits: LATE_LAG after the stream: register 10 reads 0026, expected 0022
    BENCH FAIL limits: 1 check(s) failed
    == partition mutant 105 test=limits
    BENCH PASS

Sign-off's own analysis proved neither top 14 nor top 29 equivalent.
Its set-aside analysis, with latches and instances cut out, finds a
difference in frame 15 for top 14 and in frame 16 for top 29, and stops
on its CPU limit for top 17 and top 23 (18 s each). ``patience = 10`` was
tried once, on ``--only mutants`` of the top with the sources of commit
2528697 (4 minutes 18 seconds on four threads). It gave the same verdicts,
and the proof commands ran with the same CPU limits of 20 s and 18 s as
without it, so the setting was not kept.

3 Layout
========

The layout is run 018's. The MD5 sums of the final DEF and GDS of both
levels are given in this table, and equal those of run 018's build
folder.

================================  ==================================
File                              MD5, runs 018 and 019
================================  ==================================
``build/iloilo/8_final.def``      ``cf601406e47f46d25c4d36e467d36a2c``
``build/iloilo/8_final.gds``      ``4e4b3116e6c8f449e050eb03b6ca9c5a``
``build/training/8_final.def``    ``acccd3d9edfa66ff07c767e871194790``
``build/training/8_final.gds``    ``6400aa888a73118595771d5676d65feb``
================================  ==================================

Every figure of sign-off other than the bench's time, mutants and
coverage equals run 018's: 93 figures of the top's report of this run,
and 82 of the partition's report of the release run below. ``make
picture`` draws the same picture as run 018's, byte for byte, so
``doc/layout.png`` is kept. The figures that moved are given in this
table.

=================================  ===========  ===========
Figure                             Run 018      Run 019
=================================  ===========  ===========
Mutants, top all                   83.3%        86.7%
Mutants, partition control         90%          95%
Mutants, partition all             93.3%        96.7%
Line coverage, top                 99.59%       99.65%
Branch coverage, top               99.04%       99.20%
Line / branch coverage, partition  100% / 100%  100% / 100%
=================================  ===========  ===========

4 Release bars
==============

``make release`` on a second clean checkout of commit d5a3394 with this
build folder redid no layout stage and passed both levels under the
release bars, with every recorded figure held to ``runs/signoff.csv`` (20
minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    PASS  mutants      2 of 2 items passed, 709 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo: 31 passed; not applicable: frozen, rebuilt, faults
    XPROP PASS 301 samples
    checks: all passed
    signoff: all steps passed

``make gate-seeds`` then ran the reset runs of the bench, the new reset
checks included, on the synthesized and final netlists of both levels
from 32 random start states: 256 of 256 passed in 21 minutes on four
threads.

5 Not checked
=============

Top mutants 17 and 23 and partition mutant 105 are neither caught nor
proved. The side-by-side runs that found no difference at the pins were
made outside the repository and are not repeated by any target. The
kit's extra DRC rules and the stricter antenna deck were not run again,
since the GDS is run 018's byte for byte and both passed on it.
