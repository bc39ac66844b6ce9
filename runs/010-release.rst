.. ===========================================================================
.. 010-release.rst : notch kept clear, release run of both levels
.. ===========================================================================

=================================================
Run 010: notch kept clear, release 1.0
=================================================

Run 010 is the layout of release 1.0. It was made twice from clean
checkouts. ``make signoff SIGNOFF_FLAGS=--record`` on commit 7092093 built
both levels from synthesis to GDS, passed, and wrote ``runs/signoff.csv``
(60 minutes). ``make release`` on a clean checkout of commit 5c8a8d1, which adds
that record, judged the same layout under the sign-off command's release
bars, which compare every main figure with the record. To save an hour it
used the build folder of the recorded run: no stage's inputs had changed,
so no stage was redone, and only the GDS of both levels was streamed and
filled again, by file dates. The top's GDS of the recorded run, of the
release run and of the working tree's build are the same file (MD5
fd2d898abf39758075b4dc1848e2dc3d). The release run gave these verdicts::

    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    SIGNOFF PASS iloilo: 31 passed; not applicable: frozen, rebuilt, faults
    XPROP PASS 301 samples
    checks: all passed

Its ``record`` check passed 17 items at the partition and 18 at the top,
and the top's ``goals`` check held the die area to the outline declared at
RTL freeze. The verdicts of the recorded run were these::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    SIGNOFF PASS iloilo: 30 passed; not applicable: frozen, rebuilt, faults, record
    XPROP PASS 301 samples
    checks: all passed

1 Signal wires in the notch
===========================

Run 009 passed every check, but a reading of its final DEF and GDS showed
two signal nets routed through the notch that is kept empty for the next
block: the chain 3 scan link from ``training`` to
``u_fec_port.fec_seg_sync`` (530 um across it on Metal3 at y = 1705.6 um,
and 213 um on Metal4) and a net of window 0 along its south-west corner.
The floorplan only had a placement blockage there, and the floorplan check
looked at rows, cells and grid shapes only. Routing obstructions on Metal1
to Metal5 now cover the notch, and the check's notch item counts routed
signal segments in it. On run 009's final DEF it fails::

    FAIL notch  556.8 um square: 0 rows, 0 cells, 0 grid shapes, 2 signal nets routed in it (net7307)

and on run 010's it passes with 0 nets. The notch still carries the die's
density fill, which the next revision removes with the block.

2 Clock tree under a 0.3 ns skew bound
======================================

With the obstructions the placement moved and the tree under a skew bound
of 0.15 ns grew to 12.5 tree cells a path, with a routed mean latency of
2.88 ns and 3.90 ns for ``fec_div``, 0.1 ns inside the 4 ns target. Three
tree trials on the same placement gave the mean latencies below, at the
placement estimate.

==================================================  ============  =========
Tree options (no root buffer, clusters of 8)        Mean (ns)     Depth
==================================================  ============  =========
skew bound 0.15 ns                                  2.99          18
skew bound 0.3 ns                                   2.80          14
skew bound 0.15 ns, clusters at most 50 um across   3.25          16
==================================================  ============  =========

The tree is now built under 0.3 ns. The routed figures of the project's
measurement (``make clock-tree``) are given in this table against run 009.

===============================  ====================  ====================
Slow corner (ns)                 Run 009               Run 010
===============================  ====================  ====================
``clk`` min / mean / max         1.99 / 2.62 / 2.70    2.01 / 2.56 / 2.64
tree depth (cells a path)        9 to 15               9 to 14
``fec_div`` registers            3.58                  3.47
spread of 98% of ``clk`` pins    0.123                 0.130
sign-off ``clock_latency_ns``    3.456                 3.359
clock power (mW)                 7.46                  6.27
===============================  ====================  ====================

At the fast corner ``clk`` reaches its registers in at most 1.103 ns and
``fec_div`` in 1.478 ns, with a skew of 0.277 ns.

3 Figures
=========

The main figures of the two runs are given in this table, from the sign-off
reports and the project's checks.

======================================  ==================  ==================
Figure                                  Run 009 (7f662c9)   Run 010 (7092093)
======================================  ==================  ==================
Top setup, func slow (ns)               +1.327              +1.446
Top hold, worst of modes (ns)           +0.098              +0.098 (func fast)
Partition setup / hold (ns)             +1.970 / +0.094     +1.970 / +0.094
Flat setup / hold (ns)                  +1.372 / +0.088     +1.488 / +0.088
Top cell area (um2)                     757,971             748,701
Utilization on the L, routed            54.0%               53.6%
Static IR drop VDD / VSS, both levels   0.805% / 0.815%     0.781% / 0.783%
Worst pad strap current                 15.07 mA of 160     14.65 mA of 160
Top power at the workload (mW)          46.9                45.6
Top line / branch coverage              99.3% / 98.6%       99.6% / 99.1%
Partition line / branch coverage        99.2% / 99.0%       100% / 100%
Top mutants, all / control              90% / 100%          90% / 100%
Bus plan, worst slack                   +1.372 ns           +1.495 ns
Signal nets in the notch                2                   0
======================================  ==================  ==================

4 Tests and proofs added since run 009
======================================

The bench gained a case that saves windows with feedback LMS on and reads
both images back (``feedback_save`` in ``swap``), checks for 28 cases where
two requests meet on one resource (``doc/interface.rst``, section 5), and a
minimum-length power-up ``rst_n`` pulse at the start of every run. Without
that pulse, the partition's gate-level ``reset_alone`` and
``reset_together`` failed from random seed 8: the random start set
``CONTROL.datapath_reset`` with the datapath reset already low, so no reset
edge reached the gated coefficient flops. ``make gate-seeds`` runs seeds 1
to 32 on both netlists of both levels (256 of 256 pass, 250 of 256 with the
old start-up). It takes about 26 minutes and is not part of CI or of this
run.

Five surviving mutants (top 16 and 28, partition 4, 96 and 107) are proved
equal at the ports of an enclosing module by ``make mutant-proofs``, which CI
runs. Top mutant 7 is not equivalent (``formal/top7_witness.sv``) and stays
a survivor: a bench check at the end of ``reset_alone`` made the slot 3
hold that exposes it but not the difference, and was not kept. The sign-off
bars are met without it (27 of 30 and 20 of 20 at the top).

5 Extra DRC rules and the stricter antenna deck
===============================================

Both ran on the release GDS of the top, apart from the run, on four threads
and one. The sign-off command's DRC with ``[decks] extra_rules = true`` (a
copy of ``signoff/iloilo.toml`` outside the repository, ``--only drc``) ran
863 KLayout rules and the density deck, against 591 in the run, in 72
minutes, and gave no marker::

    PASS  drc          3 of 3 items passed, 4350 s

The stricter antenna deck of ``signoff help closing`` took 47 minutes and
found no violation in any of its 31 rule categories. The partition was a
black box in the first, as in the run, since its own report passed.

6 Not run or open
=================

* Top mutant 7 (section 4).
* Two timings near that mutant's sequence give symbols that differ from
  the specification's sum on the RTL itself: a slot 3 held right after a
  strobe adds word 0 four times, and with the sample reset one cycle
  earlier slot 2 is held and the pads show 0408 where 0400 is expected.
  Both need a sample reset to take effect as a late pair is strobed. They
  are listed in ``tb/README.rst``, section 6.3, and were not changed, since
  the RTL is frozen and no test of the specification fails on them yet.
* ``make gate-seeds`` is not in CI (26 minutes).
