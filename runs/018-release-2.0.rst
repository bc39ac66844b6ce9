.. ===========================================================================
.. 018-release-2.0.rst : sign-off of the full-mask power revision
.. ===========================================================================

==============================================
Run 018: release 2.0, the power revision
==============================================

Release 2.0 is the full-mask revision of release 1.4 with ECO 1 and ECO 3
folded into ``rtl/``, the clock gates of run 017, the spare groups and the
scan of every register made by the main flow, and the technology LEF's via
resistance in every stage. ``make signoff SIGNOFF_FLAGS=--record`` ran on
a clean checkout in an empty build folder twice to the end. A third start,
on commit 4aac770, was stopped during the top's sign-off once the fix below
was found. The last run, on commit 1696368, took 31 minutes::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    PASS  power        5 of 5 items passed, 348 s
    PASS  goals        7 of 7 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 694 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN iloilo (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    XPROP PASS 301 samples
    checks: all passed

The top draws 32.35 mW at the workload, against the goal of 39.5 mW, and
passes every check but the mutant bar, which is on ``signoff/pending``. The
die is therefore not signed off.

1 Failures on the way
=====================

The first run (commit 973c1f0) failed the top's shift hold at the slow
corner::

    fail hold/shift/slow_1p08V_125C: -0.81092 ns (at least 0), scan_in[3] to u_training/scan_in

The top's layout stages read the partition's views of nominal RC, which
carry no arc at ``scan_in``, so shift hold repair never saw the path. They
now read its views of both modes at each corner's RC (commit 17cf36d), as
sign-off does. With those views the tree came out later and ``fec_div``
missed the project's 4 ns target (4.29 ns). The divider register had been
placed in the middle of the die. Placed amid the FEC registers with its
clock buffer, it needs no balancing cells and the tree is shallower
(run 017, section 3). The new layout then missed shift hold from
``scan_in[1]`` into the first register of its chain at the east edge by
0.123 ns after routing, where the estimate after the tree had +0.211 ns. A
wider shift hold margin for every path put 7,954 hold buffers in and was
not kept. The first register behind each scan input now gets delay cells
until its estimate leaves 0.5 ns (commit dfd74ee). Both runs also missed
the mutant bar, as below.

2 Before and after
==================

The figures of release 1.4 (run 015) and release 2.0 are given in this
table. Slack is from sign-off at each mode and corner, with extracted
parasitics at the corner's RC.

==========================================  ===================  ===================
Figure                                      Release 1.4          Release 2.0
==========================================  ===================  ===================
Power at the workload, die                  46.46 mW             32.35 mW
Partition                                   8.56 mW              2.73 mW
Top registers / clock tree                  19.19 / 6.45 mW      12.62 / 4.57 mW
Top logic / SRAMs / pads                    6.98 / 0.59 /        6.67 / 0.59 /
                                            4.70 mW              5.17 mW
Cells synthesized, top / partition          33,336 / 4,919       31,248 / 4,393
Cells placed, top / partition               42,291 / 6,501       40,359 / 6,034
Cell area, top / partition                  767,219 / 122,234    757,202 / 117,375
                                            um2                  um2
Clock gates, top / partition                41 / 0               80 / 23
Utilization of the L, placed / routed       51.8% / 54.4%        51.6% / 53.8%
Setup, func, slow / typical / fast          +0.620 / +3.794 /    +1.325 / +4.206 /
                                            +5.444 ns            +5.345 ns
Hold, func, slow / typical / fast           +0.305 / +0.204 /    +0.363 / +0.220 /
                                            +0.103 ns            +0.136 ns
Setup, shift, slow                          +14.444 ns           +15.261 ns
Hold, shift, slow / typical / fast          +0.0997 / +0.204 /   +0.194 / +0.220 /
                                            +0.130 ns            +0.136 ns
Partition setup / hold                      +1.970 / +0.094 ns   +2.005 / +0.105 ns
Flat timing, setup slow / hold fast         +0.482 / +0.097 ns   +1.208 / +0.105 ns
``clk`` latency at slow, max                2.639 ns             2.079 ns
Tree depth, pad included                    9 to 14 cells        5 to 14 cells
Top ``clk`` tree buffers and inverters      1,206                1,371
``fec_div`` latency at slow                 3.474 ns             2.816 ns
IR drop, VDD / VSS                          0.798% / 0.800%      0.563% / 0.564%
Worst pad strap current                     14.94 mA             9.52 mA
Wire length, top                            2,762,523 um         2,662,442 um
Mutants caught, top all / control           90% / 100%           83.3% / 100%
Mutants caught, partition all / control     100% / 90%           93.3% / 90%
Line / branch coverage, top                 99.6% / 99.2%        99.6% / 99.0%
==========================================  ===================  ===================

3 The flow against sign-off
===========================

On the same routed top, the flow's final report and sign-off agree within
a picosecond, now that every stage takes the via resistance of the
technology LEF. The flow's extraction gives 2.3% more capacitance than
sign-off's nominal extraction (``scripts/spef_cap.py``). The figures are
given in this table.

=============================  ==========  ==========
Figure                         Flow        Sign-off
=============================  ==========  ==========
setup, func, slow              +1.326 ns   +1.325 ns
hold, func, fast               +0.136 ns   +0.136 ns
net capacitance, nominal RC    410.9 pF    401.5 pF
=============================  ==========  ==========

4 Mutants
=========

The clock gates changed the RTL's text, and with it sign-off's draw of 30
mutants. Five survive the locked bench: top 4 (``capture_lead`` compared
with 6 instead of 4, seen only for a lead of 5 or 6, which the bench never
writes), 14 and 29 (proved equivalent, ``make mutant-proofs``), 17 and 23
(``request_q`` not reset in the wrappers of the estimate and delay-line
SRAMs, which differ only by one read made during reset; neither is
proved). The training unit bench catches top 4 (``make unit-faults``),
but only the bench counts at sign-off, and the locked bench cannot take a
new test. The bar stays open on ``signoff/pending``.

5 Checks apart from the run
===========================

The kit's extra DRC rules (a copy of ``signoff/iloilo.toml`` outside the
repository with ``[decks] extra_rules = true``, ``--only drc``, four
threads) passed on this run's top GDS in 37 minutes, with the partition as
a black box, since its own report passed::

    PASS  drc          3 of 3 items passed, 2202 s

The stricter antenna deck of ``signoff help closing`` found no violation
in any of its 31 rule categories (17 minutes, one thread). ``make
gate-seeds`` ran the reset runs of the bench on the synthesized and final
netlists of both levels from 32 random start states: 256 of 256 passed in
15 minutes.

6 Release bars
==============

``make release`` on a second clean checkout (commit 6eee716, which adds the
recorded figures and documents) with this build folder redid no layout
stage (42 minutes). The partition passed, and the top failed on the mutant
bar alone, which the release bars do not allow open::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    FAIL  mutants      1 of 2 items passed, 716 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL iloilo (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    XPROP PASS 301 samples
    checks: all passed
