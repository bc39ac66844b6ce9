.. ===========================================================================
.. 014-eco2.rst : scan and spare ECO 2 on the routed top, release 1.3
.. ===========================================================================

=================================================
Run 014: scan and spare ECO 2, release 1.3
=================================================

Release 1.2 left three things that an integration team would send back:
the 55 registers that ECO 1 added were on no scan chain, the partition's
Liberty views were written in the functional mode, so the top's shift
timing never reached ``scan_en`` or ``scan_in`` at the partition, and the
top had no spare cells. Run 014 makes ECO 2 on the routed top of release
1.2 for all three, without a change of function. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 415f73c, in an empty
build folder, rebuilt releases 1.1 and 1.2 from their frozen scripts, made
the ECO and ran every check in 40 minutes::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    SIGNOFF PASS iloilo-eco2: 31 passed; not applicable: rebuilt, faults, record
    XPROP PASS 301 samples
    FAIL bus plan: no result, see build/checks/logs/bus_plan.log
    checks: failed: bus-plan

The bus plan script stopped on the open output of a spare cell, which the
parasitics listing names (``eco2_spare_0_flop/Q``): the timer gave an empty
net object and failed on its name with STA-2200. The script now skips such
pins and fails on any other error (commit c4d2cd9). ``make checks`` in the
same build folder then gave ``checks: all passed``, with the bus plan at
0.705 ns of worst slack. The rebuilt DEFs of releases 1.1 and 1.2 equal
those of run 013 (MD5 40504a13... and 8206d69c...), and the ECO 2 DEF
equals the one the same stage gave in a second build folder
(32e3d258e66f0c570ed9fd6d801db400).

``make release`` on a second clean checkout (commit 856187a, which adds the
recorded figures, the bus plan fix and documents) with this run's build
folder redid no stage. Only the ECO 2 top's abstract LEF was written again,
because its rule follows file dates, and the equivalence run of the ECO was
repeated (28 minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo-eco2: 32 passed; not applicable: rebuilt, faults
    XPROP PASS 301 samples
    checks: all passed

1 Checks that fail on release 1.2
=================================

The scan shift check now traces the chains through the final netlists and
counts every register. On release 1.2 (``TOP_LEVEL=iloilo-eco1``) it named
exactly the 55 registers of ECO 1, while the shift simulation still passed
on the four chains::

    FAIL registers iloilo: 6681 on chains + 0 exceptions = 6681 of 6736 registers, 55 on no chain
    FAIL unchained: 55 registers on no chain and in no exception:
      u_feedback.g_window[0].u_window.image_index[0]$_DFF_PN0_
      ...
      u_feedforward.word_delay[2][2]$_DFF_P_
    FAIL scan shift: the chain count failed, see build/checks/logs/scan_chains.log

The list equals the ``new`` lines of ECO 1's register report. The spare
check failed every item on the same layout::

    FAIL spare groups:    0 groups
    FAIL spare reach:     no group to measure from
    spare cells: 0 passed, 7 failed

Sign-off's timing of release 1.2 read through the new views failed too, on
a hold miss that the functional views had hidden (section 4)::

    hold/shift/slow_1p08V_125C  -0.457 ns  scan_in[3] to u_training/scan_in

2 The ECO stage
===============

``make eco2`` starts from the routed top of release 1.2. Its estimate runs
with the functional clocks and writes the plan: the stitch point of each
new scan register and the spare sites. The edit then runs in one session in
shift mode, with the partition's views of both modes, so that hold repair
sees every new scan connection and the partition's scan input at both
corners. It swaps the 55 registers for ``sg13g2_sdfrbpq_1`` in place,
stitches them, places 100 spare groups of 8 cells with every other cell
locked, repairs only the touched nets, and reroutes them incrementally. It
takes 6 seconds to the routed database, with no router or antenna
violation, and 10 minutes to the filled GDS. ``make eco2-equiv`` then
proves the final netlist equivalent to ECO 1's patched RTL with
``scan_en`` at 0 (the spare cells are dropped as driving nothing).

The estimate, the targets that sign-off holds as goals, and sign-off's
figures are given in this table.

==========================  ========  ======  =========  ==========================================
Figure                      Estimate  Target  Sign-off   Note
==========================  ========  ======  =========  ==========================================
cells added                 1,096     1,096   812        800 spares and 12 hold and repair cells
cells removed               0         0       0
cells resized               55        none    55         the swapped registers
nets rerouted               1,033     1,033   658        440 in the stage's own count, the rest
                                                         neighbours that the router moved
start cells moved           0         0       36         only swapped registers of ECO 1, listed
                                                         in ``signoff/iloilo-eco2.frozen.toml``
==========================  ========  ======  =========  ==========================================

The target allows a delay cell on each new scan connection and a buffer on
each touched net. Of the 55 swapped registers, 36 no longer fitted between
their locked neighbours and were moved by the legaliser, by 19 um in the
median and 75 um at most. The frozen check also lists the 100 spare flops,
which it counts as added to the clock tree although their clock pins are
tied low.

3 Chains and spares
===================

Each register goes in ahead of the nearest ``clk`` register whose
predecessor is a ``clk`` register and not a first stage, as long as the
chains stay within 1% of the shortest. The chains before and after are
given in this table, with the number of new registers in each.

=====  ========  ========  =============  ===============
Chain  Release   Release   New            Farthest
       1.2       1.3       registers      stitch (um)
=====  ========  ========  =============  ===============
0      1,941     1,947     6              229.7
1      1,941     1,964     23             60.7
2      1,941     1,964     23             101.7
3      1,942     1,945     3              265.1
=====  ========  ========  =============  ===============

The spread is (1964 - 1945) / 1945 = 0.98%. Chains 1 and 2 filled to the
limit, so the last registers went to chains 0 and 3, up to 265 um from
their stitch point (the median is 9 um). The count check passes: 6,736 top
registers on chains and the 100 spare flops under their exception, and all
1,084 of the partition's. The shift simulation got its pattern back after
exactly each chain's length.

The spare check gives 100 groups, the farthest cell 98.9 um from a group
centre (``u_feedback.g_window[1].u_window._3870_``), 13,064 um2 of spares,
1.70% of the top's standard-cell area, 1,500 inputs on their own group's
tie cells, no output connected, and every spare fixed.

4 Shift timing at the partition's pins
======================================

The partition's views are now written with ``scan_en`` and ``scan_in``
free, one corner to a session at that corner's RC. Their functional arcs
are within 0.4 ps of release 1.2's. Through them, sign-off timed
``scan_in[3]`` into the partition for the first time, and found the hold
miss of section 1 at the slow corner, where the partition's clock arrives
late against a pad input that the top had not delayed. Its neighbour
``scan_in[2]`` already had two delay cells. The ECO's hold repair added
them on this net as well. The slack at the partition's scan pins in shift
mode (ns), through the views (``make boundary-slack``) and flat (``make
flat-timing FLAT_MODE=shift``), on release 1.2 and on the ECO 2 layout, is
given in this table. Both ran in a second build folder whose DEFs of both
tops equal this run's.

======================  =================  =================  =================  =================
Pin and check           1.2, views         1.2, flat          1.3, views         1.3, flat
======================  =================  =================  =================  =================
scan_en setup, slow     15.880             15.871             15.877             15.868
scan_in setup, slow     23.900             23.890             23.067             23.057
scan_out setup, slow    37.109             37.120             37.109             37.120
scan_en hold, slow      3.172              3.182              3.175              3.186
scan_in hold, slow      -0.480             -0.469             +0.219             +0.229
scan_out hold, slow     1.943              1.934              1.943              1.934
scan_en hold, fast      1.659              1.666              1.661              1.667
scan_in hold, fast      0.372              0.379              0.671              0.677
scan_out hold, fast     0.694              0.688              0.694              0.688
======================  =================  =================  =================  =================

Setup is at maximum RC and hold at minimum RC for the fast corner and
maximum RC for the slow one. The views and the flat timing agree within
11 ps. The flat check now judges hold at the slow corner too; on release
1.2 in shift mode it fails there with -0.469 ns. In functional mode the
boundary slack through the new views equals that through the views of
release 1.2.

5 Figures
=========

The figures of release 1.2 and release 1.3 are given in this table.

======================================  ==================  ==================
Figure                                  Run 013 (7bab378)   Run 014 (415f73c)
======================================  ==================  ==================
Top setup / hold, func (ns)             +0.626 / +0.102     +0.591 / +0.103
Top setup / hold, shift (ns)            +14.439 / +0.101    +14.445 / +0.100
Partition setup / hold (ns)             +1.970 / +0.094     +1.970 / +0.094
Flat setup / hold, func (ns)            +0.486 / +0.097     +0.468 / +0.097
Flat hold at slow, func (ns)            not checked         +0.195
Top cell area (um2)                     753,208             767,219
Wire length, top (um)                   2,746,487           2,757,810
Utilization of the L, routed            53.8%               54.4%
Power at the workload (mW)              46.49               46.46
IR drop VDD / VSS, both levels          0.799% / 0.800%     0.798% / 0.800%
Worst pad or strap DC current (mA)      14.95               14.93
Clock latency ``clk`` / ``fec_div``     2.64 / 3.47 ns      2.64 / 3.47 ns
Top registers on chains                 6,681 of 6,736      6,736 of 6,836
                                                            (100 spares off)
======================================  ==================  ==================

The top's functional setup lost 35 ps on the path ``product[1][0]`` to
``lane_sum[1][28]``, most of it (27 ps) at ``eco1_repair_94``, whose output
net now runs beside rerouted wires. The ECO made no change on that path.

6 Checks apart from the run
===========================

The stricter antenna deck of ``signoff help closing`` ran on the ECO 2
top's GDS of this run, on one thread, and found no violation in any of its
31 rule categories (20 minutes). The partition is a black box there, as in
sign-off.

``make eco2-gate-seeds`` ran the reset runs of the bench of release 1.2 on
the ECO 2 top's final netlist from 32 random start states: 64 of 64 passed
in 4 minutes. ``make checks-cases`` ran every bad input of the project's
checks on this build folder, the five new scan count cases, the nine
spare-cell cases and the two shift-mode boundary cases among them: all 29
failed their check as they must (2 minutes).

Sign-off's DRC in the run leaves out the kit's extra rules at the top, as
before. They ran apart from the run on the same GDS (a copy of
``signoff/iloilo-eco2.toml`` outside the repository with ``[decks]
extra_rules = true``, ``--only drc``, four threads) and gave no marker in
38 minutes::

    PASS  drc          3 of 3 items passed, 2277 s

The scan capture mode has no pattern, and sign-off compares the netlists with
``scan_en`` at 0 alone, so the shift paths rest on the project's scan shift
simulation.
