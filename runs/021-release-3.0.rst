.. ===========================================================================
.. 021-release-3.0.rst : release 3.0, the next full mask
.. ===========================================================================

=================================================
Run 021: release 3.0, the next full mask
=================================================

Release 3.0 takes every mask anew. Its RTL makes the function of release
2.1 (release 2.0 with the metal-only ECO 4): F(0) after a sync hold that
follows a feedforward load with LMS on, the hold of P(n) as an enable on
its own registers, a window load kept pending to the next strobe when the
strobe after it does not come, and the scan outputs at 0 while
``scan_en`` is 0. It reads ID 0x1E0D, and the coefficient write bus of
each feedback window keeps the word loaded last between lane passes. The
top is synthesized and laid out anew by the main flow on release 2.0's
die, outline, pad ring, pad order, package, SRAMs and floorplan, and the
partition is release 2.0's, byte for byte.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
bae9e09, in an empty build folder, built both levels, signed them
off and ran the project's checks in 48 minutes::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 874 s
    SIGNOFF PASS iloilo: 31 passed; not applicable: frozen, rebuilt, record
    XPROP PASS 301 samples
    checks: all passed

The partition's DEF and GDS have run 019's MD5 sums (acccd3d9...,
6400aa88...). The top's DEF is 45c618f55dd8addf1b43bf62f7598c25 and its GDS
580738eb8586cbe0b1cc8a78d0005045.

``make release`` on a second clean checkout (commit 5a8caca, which
adds the recorded figures and the documents) with this build folder redid
no layout stage::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo: 32 passed; not applicable: frozen, rebuilt
    XPROP PASS 301 samples
    checks: all passed

It took 37 minutes. ``make handoff`` then wrote release 3.0's views under
``build/handoff/`` (the top's GDS with the MD5 above) and rendered the
integration notes there with the pad list::

    INFO integration notes: build/handoff/integration.html with 64 pad rows

1 Earlier clean runs
====================

The first clean run (commit 530a27e) passed the partition, the four-state
check and every check of ``checks.mk``, and failed two items of the top::

    FAIL  crossings    12 of 13 items passed, 96 s
            fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
    FAIL  parasitics   0 of 3 items passed, 187 s
            fail slow_1p08V_125C: 1 of 40489 loaded nets have no or partial parasitics (unrouted or open?): u_feedback.g_window\[3\].u_window._1294_

In functional mode ``test_mode`` selects ``armed`` and ``spi_cs_n`` as
the SPI logic's reset, so the ``rst_n`` port reaches that logic only
through the ``armed`` register and the core reset synchronizer. Release
2.0's netlist still showed a path from the port, and release 3.0's does
not, so the crossing entry's ``rst_n`` matched nothing. The entry now
names the two registers alone (commit ed08bcf). Sign-off's extraction
left the driver of ``_1294_`` without parasitics to its five loads,
although LVS and the router join them. Routed again as it was, the net
came out the same and failed again. The flow now routes the nets that its
settings list at twice the width after detailed routing, and the net then
passes (commit 882c22c).

The same run showed ``fec_div`` 1.1 ns later than in release 2.0 (3.919
ns against the target of 4 ns). The buffer that takes the divider
register's scan data load off the divided clock stood among its loads
550 um away, so the divided clock's source net carried 0.21 pF (1.03 ns at
1.09 ns slew). It now stands beside the register (commit bae9e09). A
second clean run with the first two fixes was stopped for this one.

2 Releases 2.0 and 2.1 rebuilt
==============================

Releases 2.0 and 2.1 leave main. On a clean checkout of commit 6cedd20, in
an empty build folder, ``make gds eco4-gds`` rebuilt both levels of
release 2.0 and ECO 4 in 26 minutes. Every file has the MD5 sum of the
run that made it:

=====================  ==================================  ======
File                   MD5                                 Run
=====================  ==================================  ======
release 2.0 top DEF    cf601406e47f46d25c4d36e467d36a2c    019
release 2.0 top GDS    4e4b3116e6c8f449e050eb03b6ca9c5a    019
partition DEF          acccd3d9edfa66ff07c767e871194790    019
partition GDS          6400aa888a73118595771d5676d65feb    019
release 2.1 DEF        c5e3a7a565c8d34a252b7b3136e3d2a2    020
release 2.1 GDS        f8d25357656e52ee21aa417fe7d089b5    020
=====================  ==================================  ======

3 The top's sign-off
====================

The top's configuration ``signoff/iloilo.toml`` now holds release 3.0's
power goal, 31.45 mW: release 2.1's 31.63 mW less 80% of the 0.218 mW that
its coefficient write bus drew in cycles without a load (specification,
section 18.6.3, measured on the sign-off of run 020 before this layout).
Its six faults each leave one change of release 3.0 out::

    without_ff_load_sync_hold      BENCH FAIL relock: ff_load_sync_hold: 1 of 602 valid symbols differ from the model, 602 seen
    without_held_slot_sum          BENCH FAIL reset_alone: held_slot_feedback, slot 3 held: symbol of the late pair 37384 is 02ea, expected 02ec
    without_window_load_lock_loss  BENCH FAIL lock_loss: window_load_lock_loss: 327 of 481 valid symbols differ from the model, 481 seen
    without_id                     BENCH FAIL spi_frames: ID of release 3.0: register 00 reads 1e0c, expected 1e0d
    without_scan_out_hold          BENCH FAIL workload: scan_out: 99992 of 115504 cycles not 0000 with scan_en 0, first 1000 at cycle 15292
    without_write_bus_hold         FAIL window 0: write bus changed in 4187 of 18191 cycles between loads

The first four fail the bench on RTL, the scan outputs' fault fails the
gate-level workload run on the final netlist, whose gates at the scan
outputs its build bypasses in the routed DEF, and the write bus fault fails
the feedback unit bench (``make unit UNIT_BENCHES=feedback``). The goals
hold the workload power to 31.45 mW (30.77 mW measured) and the bench's
throughput and latencies. The top's mutants are caught at 86.7% (26 of 30)
and 100% of 20 in control logic, with the survivors of run 020 under the
same numbers (14, 17, 23 and 29), and coverage is 99.7% of lines and 99.2%
of branches. The twelve runs took 29.5 s of simulation.

4 Before and after
==================

The figures of release 2.0 (run 019, rebuilt in run 020), release 2.1 (run
020) and release 3.0 (this run) are given in this table, at the slow
corner with maximum RC for setup and the fast corner with minimum RC for
hold unless another corner is named. The cell groups and the power by
group come from ``scripts/power_breakdown.py`` on each sign-off folder.

=========================================  ==================  ==================  ==================
Figure                                     Release 2.0         Release 2.1         Release 3.0
=========================================  ==================  ==================  ==================
cells synthesized, top                     31,248              31,434              31,596
cells placed, top                          40,359              40,359              40,883
registers of the top, spares aside         6,740               6,740               6,752
clock gates, top                           80                  80                  80
``clk`` tree buffers and inverters         1,371               1,371               1,468
``clk`` latency, max / mean / ``fec_div``  2.08 / 2.01 /       2.08 / 2.00 /       2.22 / 2.12 /
(own measurement, slow)                    2.82 ns             2.81 ns             2.91 ns
clock slew at the registers                54.6 ps             54.8 ps             71.4 ps
setup, func, slow / typical / fast         +1.325 / +4.206 /   +0.936 / +3.969 /   +1.316 / +4.220 /
                                           +5.345 ns           +5.345 ns           +5.339 ns
setup, shift, slow / typical / fast        +15.261 / +18.527   +0.915 / +3.608 /   +1.685 / +4.181 /
                                           / +20.210 ns        +4.947 ns           +5.242 ns
hold, func, fast / typical / slow          +0.136 / +0.220 /   +0.136 / +0.223 /   +0.118 / +0.171 /
                                           +0.363 ns           +0.363 ns           +0.271 ns
hold, shift, fast / typical / slow         +0.136 / +0.220 /   +0.136 / +0.223 /   +0.088 / +0.171 /
                                           +0.194 ns           +0.198 ns           +0.134 ns
flat setup, max RC / hold, min RC          +1.208 / +0.105 ns  +0.840 / +0.105 ns  +1.207 / +0.105 ns
cell area / utilization (sign-off)         757,202 um2 /       757,202 um2 /       759,711 um2 /
                                           51.76%              51.76%              51.85%
wire length / vias                         2,662,442 um /      2,703,317 um /      2,731,270 um /
                                           335,304             336,369             341,394
static IR drop, VDD / VSS                  0.563% / 0.564%     0.563% / 0.564%     0.544% / 0.547%
workload power                             32.35 mW            31.63 mW            30.77 mW
spares used                                0                   56 in 37 groups     0
DRC, LVS                                   pass, pass          pass, pass          pass, pass
=========================================  ==================  ==================  ==================

Against release 2.1, functional setup gains 0.380 ns, since the hold of
P(n) is an enable on its own registers and no longer passes spare muxes up
to 591 um away, and shift setup gains 0.770 ns on the same path from
``scan_en`` to ``scan_out[3]``, since the NAND and inverter stand beside
their pad and take ``scan_en`` from a buffer of their own. Against release
2.0 the figures move as follows.

* Functional setup loses 0.009 ns. In the new placement the worst path
  runs from ``u_feedback.g_window[1].u_window.g_lane[2].u_lane.entry[3]``
  through the lane's product to ``window_sum[23]``, where release 2.0's
  worst was the sum from ``sum_station[24]`` into P(n) at the slicer. Flat
  setup loses 0.001 ns on the same path.
* Shift setup loses 13.58 ns, to the path from ``scan_en`` through the gate
  of chain 3 to ``scan_out[3]``, timed against the 16 ns budgets of both
  pads with 4.5 ns in the output pad into 10 pF. Release 2.0's scan outputs
  had no gate, so it had no such path.
* Functional hold loses 0.018 ns at the fast corner, on ``write_data_q[61]``
  into the input pins of image 1's SRAM, which hold repair took to its 0.15
  ns margin on the estimate after the tree; the extracted wires take the
  rest.
* Shift hold loses 0.048 ns at the fast corner, on the chain step from
  ``u_clock_reset.u_fec_reset.second_stage`` to the delay line's
  ``write_data_q[10]``, and 0.060 ns at the slow corner, from ``scan_in[3]``
  into the partition's scan input. Both are steps of the new stitching,
  repaired to the same margin as in release 2.0.
* The clock tree has 97 more cells and its leaves aim at a slew of 110 ps
  in place of 84 ps, so the latest register sits 0.14 ns later and
  ``fec_div`` 0.09 ns later. Every figure stays within its limit.
* The IR drop falls by 0.02 points with the lower power.

5 Power by group
================

The workload power by group is given in this table. The write bus line is
the power that ``make power-figures`` gives the nets from the lanes to the
coefficient words' D pins and those pins' own internal power (section
18.6.3 of the specification); it is part of the lines above it.

========================================  ==================  ==================  ==================
Group                                     Release 2.0 (mW)    Release 2.1 (mW)    Release 3.0 (mW)
========================================  ==================  ==================  ==================
Pads, data outputs into 10 pF             3.823               3.085               3.085
Pad, forwarded ``fec_clk``                1.331               1.331               1.331
Pads, inputs                              0.020               0.020               0.017
Top registers on free-running ``clk``     7.368 (1,262)       7.340 (1,262)       7.291 (1,274)
Top registers behind clock gates          5.207 (5,376)       5.204 (5,376)       4.928 (5,376)
Top ``clk`` tree buffers and inverters    4.370 (1,371)       4.377 (1,371)       4.030 (1,468)
Top clock gates                           0.178 (80)          0.178 (80)          0.177 (80)
Other clocks, trees and registers         0.063               0.063               0.062
Combinational, ``u_feedback``             4.383               4.418               4.190
Combinational, ``u_feedforward``          2.208               2.210               2.244
Combinational, other units                0.079               0.079               0.082
SRAMs of the top                          0.585               0.585               0.585
Partition ``training``                    2.731               2.731               2.731
Leakage, top                              0.010               0.010               0.010
of it: coefficient write bus              not measured        1.534               1.345
of it: write bus between loads            not measured        0.218               0.000
Total                                     32.356              31.631              30.763
========================================  ==================  ==================  ==================

Cell counts stand in brackets for the register and tree lines. The rows
are rounded, and each column adds up to sign-off's figure of its run within
0.003 mW. The write bus of release 2.0 was not measured: its count runs on
the RTL of release 2.1 or later, whose nets it names. Against release 2.1,
the registers behind clock gates draw 0.28 mW less, mostly at the
coefficient words' D pins, the ``clk`` tree 0.35 mW less with its slew aim
of 110 ps, and ``u_feedback``'s logic 0.23 mW less, 0.05 mW of it on the
write bus's nets.

6 Checks of release 2.1 and 3.0 on release 2.0's RTL
====================================================

The bench of release 3.0 on release 2.0's RTL (``rtl/`` of 6cedd20) fails
every check that release 2.1 added, with a line that names its case, and
passes them on release 3.0's RTL::

    BENCH FAIL spi_frames: ID of release 2.1: register 00 reads 1e0b, expected 1e0d
    BENCH FAIL reset_alone: held_slot_feedback, slot 3 held: symbol of the late pair 37384 is 02ea, expected 02ec
    BENCH FAIL reset_alone: held_slot_feedback, slot 2 held: symbol of the late pair 37548 is 02e9, expected 02ec
    BENCH FAIL relock: ff_load_sync_hold: 1 of 602 valid symbols differ from the model, 602 seen
    BENCH FAIL lock_loss: window_load_lock_loss: 327 of 481 valid symbols differ from the model, 481 seen

The scan output check cannot fail on the RTL, whose chains are stitched
in the layout; it fails in the gate-level run of the fault above. The
unit benches of release 3.0 on release 2.0's RTL fail the feedback and
feedforward benches at the two misses that release 2.0 listed, and the
register port bench at the ID. The write bus count of the feedback bench
fails on release 2.0's bus (4,185 to 4,187 changes a window, the fault
above). Interface case 37's new check of the branch in which a relock
drops the half pair (``relock_window_start``) passes on release 2.0's RTL
as well, since a relock there always lands the next slot 2 on pair 0's
strobe; it fails on a copy that never makes a pending load at pair 0::

    BENCH FAIL relock: case 37, window load pending when a relock drops the half pair: 2 failed checks above

7 Trials that shaped the release
================================

The changes below were judged on trial layouts of the final RTL before
this run, each by the flow's own reports and sign-off's power check.

=============================================  ==============================================
Trial                                          Outcome
=============================================  ==============================================
write bus held by a mux of the six words       3,783 cells more, 32.71 mW (0.47 mW more in
before the D pins                              the windows' logic, 178 more clock buffers):
                                               dropped
write bus held by the lanes' word select       172 cells more; 31.63 mW with the stock
                                               clock tree
stock clock tree (slew aim 84 ps)              buffers where release 2.0 had inverters,
                                               3.72 mW at the tree estimate
slew aim 97 / 110 / 139 ps (load ratio         2.95 to 3.06 mW at the tree estimate, setup
0.7 / 0.8 / 1.0)                               after the tree +1.20 to +1.36 ns; 0.8 taken
inverter-only tree                             3.40 mW at the tree estimate
scan output AND of drive 1 on the scan         shift setup -2.90 ns after the tree
enable tree
NAND and inverter of drive 8, scan_en from     shift setup +1.19 ns after the tree: taken
a buffer of its own
=============================================  ==============================================

8 Checks apart from the run
===========================

The kit's extra DRC rules (a copy of ``signoff/iloilo.toml`` outside the
repository with ``[decks] extra_rules = true``, ``--only drc``, four
threads) passed on the final GDS (MD5 580738eb...) in 36 minutes::

    PASS  drc          3 of 3 items passed, 2184 s

The stricter antenna deck of ``signoff help closing`` found nothing in its
31 rule categories on the same GDS (19 minutes, one thread). ``make
gate-seeds`` ran the reset runs of the bench on the synthesized and final
netlists of both levels from 32 random start states each: 256 of 256
passed in 25 minutes.

``make power-figures`` on this run's sign-off gives the write bus of
release 3.0 (the same nets, counted on release 3.0's RTL)::

    write bus wasted 0.000 mW of total 1.345 mW, signoff-iloilo

``make compare`` ran the bench's twelve runs on the design and on each
top survivor that no proof settles, from this run's mutant table, and on
caught mutant 4 as the bad input::

    top 17    compare: 12 passed, 0 failed   (clk 2,608,898 cycles, fec_clk 260,722, spi_sclk 70,302, 0 differ)
    top 23    compare: 12 passed, 0 failed   (the same cycles, 0 differ)
    top 4     FAIL compare test=two_path: clk 456183 cycles, 7437 differ; ... first sts_irq in clk cycle 399642: design 1, mutant 0
    part 105  compare: 12 passed, 0 failed   (clk 2,608,898 cycles, 0 differ; mutant table of the release run)

``make mutant-proofs`` on release 3.0's RTL gave ``10 mutants, 10 as
expected, 0 not`` (top 14 and 29 and partition 3 proved), ``make unit``
passed 7 of 7 benches with no listed miss, and ``make unit-faults`` 20 of
20. ``make checks-cases`` passed 39 of 39 cases, the two of the scan output
gates now on release 3.0's NAND at the end of chain 0::

    PASS scan_count_gate_free: FAIL trace of chain 0: stops after u_feedback.g_window[1].u_window.g_word[2].word[78]$_DFF_PN0_: no scan input follows
    PASS floorplan_scan_gate_free: FAIL scan chains      lengths 0: 1960 (open), 1: 1960, 2: 1960, 3: 1959; spread 0.1% (limit 2%); 1 through training

CI (``.ci/run`` on a fresh clone of commit bae9e09 with an empty home
folder) passed in 9 minutes 47 seconds.

9 Not run
=========

No capture pattern exists for the chains, and sign-off compares the
netlists with ``scan_en`` at 0 only. In a lane pass without an LMS update
the write bus still follows the stored words, and the unit bench's count
leaves those passes out (specification, section 18.6.3). The written
argument for top mutant 23 (``formal/README.rst``, section 5.2) was not
redone for release 3.0's changes to the feedback unit.
