.. ===========================================================================
.. 013-eco1.rst : functional ECO 1 on the routed top, release 1.2
.. ===========================================================================

=================================================
Run 013: functional ECO 1, release 1.2
=================================================

Release 1.1 listed a defect of its own RTL: when a sample reset takes
effect as a late pair is strobed, the slot counter is held right after the
strobe, and the feedforward lanes accumulated word 0 again in every held
cycle. Run 013 fixes that, and the three further faults that a reading of
every slot-keyed unit found, as a functional ECO on the routed top of
release 1.1. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 7bab378, in an empty build folder, rebuilt the release 1.1 database
from the frozen scripts, made the ECO and ran every check in 44 minutes::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    SIGNOFF PASS iloilo-eco1: 32 passed; not applicable: rebuilt, record
    XPROP PASS 301 samples
    checks: all passed

The record added the figures of ``iloilo-eco1`` to ``runs/signoff.csv``.
``make release`` on a second clean checkout (commit 2a6083a, whose later
commits change documents, the seed sweep and the picture target), with the
recorded run's build folder, redid no stage and no GDS step. Only the ECO
top's abstract LEF was written again, because its rule follows file dates
(28 minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 38 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo-eco1: 33 passed; not applicable: rebuilt
    XPROP PASS 301 samples
    checks: all passed

The rebuilt release top's DEF equals that of run 012
(MD5 40504a134835c5a498abb6798975cdd9), and the ECO top's DEF equals the
one that the same stage gave in a second build folder
(8206d69c1ab84ece6de808e70cb090f6).

1 Faults and fix
================

The held slots that can occur, and every state update keyed on the slot,
are listed in ``tb/README.rst``, section 8. Four updates were wrong in
release 1.1, and one more fault showed in the same sequence.

=====================================  ==========================================  ===========================================
Fault                                  Release 1.1                                 ECO 1 (``eco/held_slot_rtl.patch``)
=====================================  ==========================================  ===========================================
feedforward lane sums                  accumulated by slot, so a held slot         each product carries the first cycle of
                                       repeated a word                             its slot, and only those are added
feedforward pair count                 cleared in every slot-2 cycle without a     cleared in the first cycle of slot 2 alone
                                       strobe, held ones included
feedforward image load                 words written in their select slot, 3       each word written on its return, by index
                                       cycles after a request counted by cycle
feedback window load                   reads issued by slot, lanes counted from    each read carries its window and word to
                                       the step                                    the station, where the window writes it
LMS enables                            gated with ``locked`` as the strobe was     taken as written, since a strobe comes
                                       taken, so a pair whose strobe lost lock     only while the stream is locked
                                       made no update
=====================================  ==========================================  ===========================================

The checks of the ECO's test patches fail on the frozen RTL and pass with
the fix (``tb/README.rst``, section 7). The frozen RTL with the test
patches printed, among others::

    BENCH FAIL reset_alone: symbol of pair 2015 at cycle 20548: expected 02e9, seen 00a6
    BENCH FAIL reset_alone: symbol of pair 2179 at cycle 22187: expected 02e9, seen 0401
    BENCH FAIL relock: relock_ff_load: image B word 1 reads 0010200000000000, expected ffe0000000000000
    BENCH FAIL lock_loss: late pair update: decision 1 of the next alignment is 0f38, expected 0f37

Sign-off's fault check builds the copy without the RTL patch and sees the
bench fail on the first of these lines.

2 The ECO stage
===============

``make eco1`` reads the routed release top and the patched netlist. The
comparison of the two synthesized netlists found 162 changed registers and
clock gates (116 lane sum bits, 32 clock gates of coefficient words, 4
``pass_image``, 4 ``pass_update``, ``load_active``, ``strobe_enable``,
``update_enable`` and the 3 bits of ``pairs_seen``) and 55 new registers.
Before the edit the stage wrote its estimate and its targets, which sign-off
holds as goals. The figures are given in this table.

==========================  ========  ======  =============  ==========================================
Figure                      Estimate  Target  Sign-off       Note
==========================  ========  ======  =============  ==========================================
cells added                 1,215     1,461   1,202          1,009 cone cells, 55 registers, 14
                                                             sibling clock leaf buffers, 124 repair
cells removed               963       963     963            dead gates of the old cones
nets rerouted               2,566     3,094   2,773          1,603 to route and 963 removed, which
                                                             sign-off counts as rerouted
start cells moved           0         0       0              ``frozen`` placement passes
==========================  ========  ======  =============  ==========================================

The targets add to the netlist's cells a leaf buffer for every four new
registers and a fifth of the cone cells for repair, and a tenth to the nets
for the router's neighbours. The stage takes 20 seconds to the routed
database, with no router or antenna violation, and 10 minutes to the
filled GDS.

3 Lane sum timing
=================

The first patch selected the first product of a symbol into the adder
(``first ? product : sum + product``). Synthesis made that a mask on the
adder's input, so the new flag and its fanout to 116 bits stood at the head
of each lane's 29-bit carry chain. With the copied cones at their synthesis
sizes and repair limited to new cells, sign-off gave::

    figures: period_ns=9.292 setup_slack_ns=0.00874 hold_slack_ns=0.098147

The lane sums now restart as word 7's operand is registered, one cycle
after the sum was taken, and only valid products are added, so each adder
reads registers alone. The same stage then gave +0.626 ns, on the path
``lane_sum[2][1]`` to ``lane_sum[2][28]``. Release 1.1 had +1.495 ns on
these paths, after its own repairs.

4 Views at each corner's RC
===========================

The partition's Liberty views are now written from the SPEF of their
corner's RC, extracted as sign-off extracts (the kit's rules, via
resistance per cut as in the technology LEF, capacitance at 1.12 and 0.88
of nominal). The platform's ``setRC.tcl``, which the stage scripts source,
sets every via to a tenth of that resistance, so the flow's nominal SPEF of
release 1.1 carried about a fifth of sign-off's wire resistance. The slack
at the partition's pins (ns), on the layout of release 1.1, before and after
the change, is given in this table, with the flat figures of the ECO top.

======================  ====================  ====================  ====================
Paths, func             1.1, nominal views    1.1, corner RC        1.2, flat, corner
                        and SPEF, flat        views and SPEF, flat  RC (run 013)
======================  ====================  ====================  ====================
setup into partition    3.328                 3.146                 3.145
setup out of it         2.247                 1.945                 1.984
hold into partition     0.415                 0.360                 0.361
hold out of it          0.202                 0.167                 0.168
whole die setup / hold  1.488 / 0.088         1.333 / 0.096         0.486 / 0.097
======================  ====================  ====================  ====================

Through the views, the top saw 3.334 and 2.239 ns of setup before and
3.155 and 1.933 after. The views are written in the functional mode, so the
top's shift timing through them never times ``scan_en`` into the partition.
Only the flat check does, with 15.9 ns of setup at maximum RC.

5 Figures
=========

The figures of release 1.1 and release 1.2 are given in this table.

======================================  ==================  ==================
Figure                                  Run 012 (b23252a)   Run 013 (7bab378)
======================================  ==================  ==================
Top setup / hold, func (ns)             +1.446 / +0.098     +0.626 / +0.102
Top setup / hold, shift (ns)            +14.451 / +0.102    +14.439 / +0.101
Partition setup / hold (ns)             +1.970 / +0.094     +1.970 / +0.094
Flat setup / hold (ns)                  +1.488 / +0.088     +0.486 / +0.097
                                        (nominal RC)        (max / min RC)
Top cells synthesized                   33,362              33,550
Top cell area (um2)                     748,701             753,208
Wire length, top (um)                   2,700,180           2,746,487
Utilization of the L, routed            53.6%               53.8%
Power at the workload (mW)              45.63               46.49
IR drop VDD / VSS, both levels          0.781% / 0.783%     0.799% / 0.800%
Worst pad or strap DC current (mA)      14.65               14.95
Clock latency ``clk`` / ``fec_div``     2.64 / 3.47 ns      2.64 / 3.47 ns
Top mutants, all / control              93.3% / 100%        90% / 100%
Top survivors                           16, 28 (proved)     7, 16, 28 (proved)
Top line / branch coverage              99.6% / 99.2%       99.6% / 99.2%
======================================  ==================  ==================

``make eco1-gate-seeds`` ran the reset runs of the bench of release 1.2 on
the synthesized and final netlists of the ECO top from 32 random start
states each: 128 of 128 passed in 10 minutes.

Top mutant 7 survives on the patched RTL, because the held slot-3 cycles
through which the release bench caught it no longer accumulate. It is
proved equivalent on the patched copy (``formal/README.rst``, section 7),
and ``make eco1-mutant-proofs`` is part of CI.

6 Extra DRC rules and the stricter antenna deck
===============================================

Both ran on the ECO top's GDS of run 013, apart from the run. The sign-off
command's DRC with ``[decks] extra_rules = true`` (a copy of
``signoff/iloilo-eco1.toml`` outside the repository, ``--only drc``, four
threads) gave no marker in 41 minutes::

    PASS  drc          3 of 3 items passed, 2466 s

The stricter antenna deck of ``signoff help closing`` took 20 minutes on
one thread and found no violation in any of its 31 rule categories. In
both the partition is a black box, as in the run, since its own report
passed.

7 Not checked
=============

* The checks drive slot 3 and slot 2 held after a strobe and slot 0 held
  during a relock. Search holds of slots 7 and 8 during a load, and holds
  of slot 1, or of slots 2 and 3 after a load's strobe, rest on the reading
  of ``tb/README.rst``, section 8.
* The 55 new registers are not on a scan chain.
* The flow's extraction gives 4.6% (partition) and 2.1% (top) more total
  capacitance than sign-off's on the same layout.
