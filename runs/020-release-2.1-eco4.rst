.. ===========================================================================
.. 020-release-2.1-eco4.rst : metal-only ECO 4 on release 2.0, release 2.1
.. ===========================================================================

=================================================
Run 020: metal-only ECO 4, release 2.1
=================================================

Release 2.0 shipped three misses of its function: F(0) after a sync hold
that follows a feedforward load with LMS on, y(n) after slot 2 or 3 is
held right after a strobe with feedback taps other than 0, and a window
load followed at once by a loss of lock, which wrote the image's taps but
kept the old start. Its scan outputs also followed the chain ends in
functional mode and switched 10 pF. Run 020 makes ECO 4 on the routed top
of release 2.0: the three misses are mended, the scan outputs read 0 while
``scan_en`` is 0, and the ID reads 0x1E0C. The change is metal only. It
connects 56 spare cells of release 2.0 and reroutes 200 nets, and every
cell, filler and base-layer fill shape stays where it was. The gates, the
spares and the trials that shaped them are in the specification, section
17.2, and the new rules in its sections 10.1, 10.5 and 14.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
68452a8, in an empty build folder, built both levels of release 2.0,
signed them off, made the ECO and signed off its configuration in 57
minutes. The partition, release 2.0's top, ECO 4 and both four-state
checks passed. ``checks.mk`` on the ECO's layout then failed one check::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    SIGNOFF PASS iloilo: 30 passed; not applicable: frozen, rebuilt, faults, record
    XPROP PASS 301 samples
    SIGNOFF PASS iloilo-eco4: 32 passed; not applicable: rebuilt, record
    XPROP PASS 301 samples
    FAIL scan chains      lengths 0: 1957 (open), 1: 1957 (open), 2: 1957 (open), 3: 1956 (open); spread 0.1% (limit 2%); 1 through training
    checks: failed: final-floorplan

The floorplan check followed a chain only through cells with one input, so
it stopped at each chain's new NAND with ``scan_en``. It now passes a gate
whose other inputs hold their shift values, and fails on a bad input where
chain 0's NAND reads a net of chain 1 instead (commit e988d3a). In the same
checkout and build folder, updated to that commit, ``make
checks-iloilo-eco4`` then passed every check::

    PASS scan chains      lengths 0: 1957, 1: 1957, 2: 1957, 3: 1956; spread 0.1% (limit 2%); 1 through training
    PASS spare use:       56 combinational spares used in 37 groups with 89 loads and no open input, 74 of 111 groups whole
    checks: all passed

The release 2.0 DEF and GDS of both levels have run 019's MD5 sums
(cf601406..., 4e4b3116..., acccd3d9..., 6400aa88...). The ECO's DEF
(c5e3a7a565c8d34a252b7b3136e3d2a2), GDS
(f8d25357656e52ee21aa417fe7d089b5) and netlist equal those that the same
stages gave in a second build folder.

``make release`` on a second clean checkout (commit 1c3e055, which adds the
recorded figures and documents) with this build folder redid no layout
stage. Only the ECO top's abstract LEF was written again, because its rule
follows file dates, and the ECO's equivalence run was repeated (44
minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo-eco4: 33 passed; not applicable: rebuilt
    XPROP PASS 301 samples
    checks: all passed

1 The ECO's sign-off
====================

The ECO's configuration ``signoff/iloilo-eco4.toml`` reads ECO 4's patched
RTL and bench and its synthesis, and holds the layout to release 2.0's
database. The checks special to the ECO passed as follows::

    PASS  frozen       7 of 7 items passed, 110 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  bench        17 of 17 items passed, 96 s
    PASS  gatesim      24 of 24 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 618 s

The frozen check keeps ports, pins, pin order, outline, clock tree,
placement and base layers, with no exception. The goals hold cells added,
removed and moved to 0, nets rerouted to the estimate of 234 (200 measured)
and the workload power to release 2.0's 32.35 mW (31.63 mW measured). The
top's mutants on ECO 4's RTL are caught at 86.7% (26 of 30) and 100% of 20
in control logic, with the survivors of release 2.0 (14, 17, 23 and 29),
and coverage is 99.7% of lines and 99.2% of branches. The twelve runs took
23.4 s of simulation.

2 Before and after
==================

The figures of release 2.0 and release 2.1 from the sign-off runs of this
build are given in this table.

=========================================  ==================  ==================
Figure                                     Release 2.0         Release 2.1
=========================================  ==================  ==================
spares used                                0                   56 in 37 groups
spares left: mux2, xor2, nand2, nor2, inv  111 each            76, 103, 106, 107,
                                                               107
spare flops left                           111                 111
nets rerouted, against the target          n/a                 200 of 234
layers changed                             n/a                 Metal1 to Metal5,
                                                               Via1 to Via4
cells added, removed, moved                n/a                 0, 0, 0
setup, func, slow / typical / fast         +1.325 / +4.206 /   +0.936 / +3.969 /
                                           +5.345 ns           +5.345 ns
setup, shift, slow / typical / fast        +15.261 / +18.527   +0.915 / +3.608 /
                                           / +20.210 ns        +4.947 ns
hold, func, fast / typical / slow          +0.136 / +0.220 /   +0.136 / +0.223 /
                                           +0.363 ns           +0.363 ns
hold, shift, fast / typical / slow         +0.136 / +0.220 /   +0.136 / +0.223 /
                                           +0.194 ns           +0.198 ns
flat setup, max RC / hold, min RC          +1.208 / +0.105 ns  +0.840 / +0.105 ns
static IR drop, VDD / VSS                  0.563% / 0.564%     0.563% / 0.564%
workload power                             32.35 mW            31.63 mW
of it: pads                                5.17 mW             4.44 mW
of it: clock tree                          4.57 mW             4.58 mW
of it: sequential / combinational          12.62 / 6.67 mW     12.59 / 6.71 mW
of it: SRAMs                               3.32 mW             3.32 mW
``scan_out[0]`` to ``[3]``                 0.7310, 0.0063, 0,  0, 0, 0, 0 mW
                                           0 mW
DRC, LVS                                   pass, pass          pass, pass
=========================================  ==================  ==================

Functional setup lost 0.389 ns on ``u_feedback.sum_station[24]`` to
``u_feedback.u_slicer.partial_sum[25]``, where the sum now passes the new
mux in group 48, 100 um from the register, before the data pin. Bits 22
to 24 follow within 0.055 ns. Shift setup fell from +15.261 to
+0.915 ns because the gates put a path from ``scan_en`` to each scan output,
which the shift mode times against the 16 ns budgets of both pads in its
40 ns period. Its worst case is ``scan_out[3]``, through
``spare_15_nand2`` and ``spare_6_inv``, with 5 ns in the output pad. Flat
setup lost 0.368 ns on the same path as functional setup. Hold moved by
0.004 ns at most. The power fell by 0.72 mW. The pads fell by 0.74 mW,
which is the switching of ``scan_out[0]`` and ``[1]`` (``make
power-figures`` on both runs), and the rest of the die rose by 0.01 mW in
the new cells and wires.

The wire length and vias by layer, release 2.0 against ECO 4
(``make eco4-layers``), are given in this table. Metal1 changes only in
pin access, with no length of its own.

======  ==============  ==============  =========
Layer   Release 2.0 um  Release 2.1 um  Change
======  ==============  ==============  =========
Metal2  511,900.9       515,134.0       +3,233.1
Metal3  802,040.1       809,159.8       +7,119.7
Metal4  730,427.3       744,519.5       +14,092.1
Metal5  618,073.9       634,503.5       +16,429.6
======  ==============  ==============  =========

=====  ===========  ===========  ======
Cut    Release 2.0  Release 2.1  Change
=====  ===========  ===========  ======
Via1   144,979      145,035      +56
Via2   140,399      140,626      +227
Via3   32,458       32,802       +344
Via4   17,468       17,906       +438
=====  ===========  ===========  ======

The GDS keeps release 2.0's fill on every layer whose drawn shapes did not
change, and fills Metal2 to Metal5 anew.

3 New checks on release 2.0
===========================

The ECO's bench on release 2.0's RTL (``signoff run`` with ``--only
design,bench``, ``tb/README.rst`` section 10.5) fails every new check but
that of the scan outputs, which the RTL cannot fail because its chains are
stitched in the layout::

    BENCH FAIL spi_frames: ID of release 2.1: register 00 reads 1e0b, expected 1e0c
    BENCH FAIL reset_alone: held_slot_feedback, slot 3 held: symbol of the late pair 37384 is 02ea, expected 02ec
    BENCH FAIL relock: ff_load_sync_hold: 1 of 602 valid symbols differ from the model, 602 seen
    BENCH FAIL lock_loss: window_load_lock_loss: 327 of 481 valid symbols differ from the model, 481 seen

On release 2.0's routed netlist, the scan output check fails in
``tests/gate_seeds.sh``::

    BENCH FAIL workload: scan_out: 77775 of 115504 cycles not 0000 with scan_en 0, first 0001 at cycle 71

The ``[[fault]]`` rows of the ECO's configuration leave one RTL patch out
each (feedforward, ``P(n)``, window load, ID), and the bench failed on each
in the faults check. The scan outputs have no fault row, since no RTL patch
holds them. Apart from this build, the unit benches on ECO 4's copy
(``make eco4-unit``) passed 7 of 7 with no listed miss, and ``make unit``
on release 2.0's RTL still showed the two listed misses. The window load
check also failed on a first RTL patch that switched the window at the
strobe slot alone, which changed nothing, since a window switches only
with the lane step that follows a strobe.

4 Checks apart from the run
===========================

The kit's extra DRC rules (a copy of ``signoff/iloilo-eco4.toml`` outside
the repository with ``[decks] extra_rules = true``, ``--only drc``, four
threads) passed on the ECO's GDS (MD5 f8d25357...) in 31 minutes::

    PASS  drc          3 of 3 items passed, 1882 s

The stricter antenna deck of ``signoff help closing`` found nothing in its
31 rule categories on the same GDS (15 minutes, one thread). ``make
eco4-gate-seeds`` ran the reset runs of ECO 4's bench on its final
netlist (the same MD5 as this build's) from 32 random start states: 64 of
64 passed in 6 minutes. ``make checks-cases`` passed 39 of 39 cases, with
the two new ones of the scan trace and the floorplan check::

    PASS scan_count_gate_free: FAIL trace of chain 0: stops after u_feedback.sum_station[35]$_DFF_P_: no scan input follows
    PASS floorplan_scan_gate_free: FAIL scan chains      lengths 0: 1957 (open), 1: 1957, 2: 1957, 3: 1956; spread 0.1% (limit 2%); 1 through training

CI (``.ci/run`` on a fresh clone of commit 284ac70 with an empty home
folder) passed in 10 minutes 27 seconds, with the ECO's unit benches and
its lock, design and bench checks.

5 Not run
=========

No capture pattern exists for the chains, and sign-off compares the
netlists with ``scan_en`` at 0 only. The ECO's layout stages read release
2.0's functional SDC, whose two constraints on the scan outputs match no
path in release 2.1. The sign-off and the hand-off of release 2.1 read
``constraints/iloilo-eco4_func.sdc``, which drops them.
