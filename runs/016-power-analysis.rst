.. ===========================================================================
.. 016-power-analysis.rst : release 1.4 rebuilt and its power broken down
.. ===========================================================================

=====================================================
Run 016: release 1.4 rebuilt, and its power analysed
=====================================================

Release 2.0 is a full-mask power revision, and run 016 sets its baseline.
The ECO stages of releases 1.2 to 1.4 were removed from main when ECO 1 and
ECO 3 were folded into ``rtl/``, so release 1.4 is built from commit
7827ea9. On a clean checkout of that commit in an empty build folder,
``make build/iloilo-eco3/8_final.def build/iloilo-eco3/8_final.gds`` rebuilt
the partition, the top of release 1.1 and the three ECOs. The first
invocation stopped after the routed top of release 1.1::

    make: *** No rule to make target 'build/training/reports/scan_chains.rpt',
    needed by 'build/iloilo-eco2/estimate.sha'.  Stop.

The report is written by the partition's scan stage without a rule of its
own, and make looked for it before that stage had run, as no earlier run
did because each started from the sign-off target. A second invocation of
the same command went on from there (22 minutes, most of it the fill of
three GDS files). The ECO 3 top's DEF and GDS equal those of run 015::

    529b7c855a0f28bd65ed638c709ce6f8  build/iloilo-eco3/8_final.def
    c55e7fd93216933e2e3469b1ff69fcbe  build/iloilo-eco3/8_final.gds

1 Where the power goes
======================

``scripts/power_breakdown.py`` breaks sign-off's 46.465 mW of run 015 down
by group, clock, unit, SRAM and partition, from sign-off's power of each
instance, its activity and the final netlist. The rows add up to sign-off's
figure at both levels (46.465 and 8.560 mW), and the script fails when they
do not, or when a line of its inputs does not parse
(``tests/cases/power/``). The clock pins' share of register power was
computed in a session of sign-off's timer with the activity of every other
register pin set to zero. The totals over both levels are given in this
table.

=======================================================================  =====  =====
Item                                                                     mW     Share
=======================================================================  =====  =====
Clock pins of registers on free-running clocks (3,982)                   16.31  35%
Clock trees and the 41 clock gates                                       8.75   19%
Combinational logic (``u_feedback`` 4.38 mW, ``u_feedforward`` 2.46 mW)  7.20   15%
Register data and output                                                 6.93   15%
Pads (data outputs 3.35 mW, ``fec_clk`` 1.33 mW)                         4.70   10%
SRAMs                                                                    1.58   3%
Clock pins of gated registers (3,736)                                    0.99   2%
Leakage                                                                  0.01   0%
=======================================================================  =====  =====

Most of the register power is clock-pin energy that a register pays in
every cycle whether its value changes or not. The partition has no clock
gate, and its registers and tree draw 7.0 of its 8.56 mW while its logic
draws 0.22 mW. ``scripts/workload_activity.py`` gives the loads of each
register group and the accesses of each SRAM per symbol (specification,
section 18.2). Most free-running groups hold their value for many symbols:
the feedforward sample history (360 flops, 1.43 mW) changes in 0.44 cycles
of a symbol's ten, and the preload wrappers' registers, header cache, image
station, LMS steps and the register file change a few times in the run.

The power pads switch the 10 pF board load and cannot be reduced without a
change of load. The ``scan_out`` pads are driven by the last register of
each chain in functional mode and switch their load too (``scan_out[2]``
0.246 mW in release 1.4). This was not changed.

2 The flow's power report
=========================

The flow's own report on the same layout, in a session of the router with
the typical Liberty and sign-off's typical SPEF (``flow/scripts/power.tcl``),
is given in the next table against sign-off's figure.

=======================================================  ========
Activity                                                 Power
=======================================================  ========
the router's default (0.1 toggles a cycle on inputs)     172.4 mW
sign-off's workload activity, set pin by pin             36.81 mW
sign-off's power check                                   46.46 mW
=======================================================  ========

With the default activity every output pad switches its 10 pF and the SRAMs
stay enabled, so that figure says nothing of the workload. With sign-off's
activity, pads, SRAMs, trees and logic agree within 0.04 mW, and the whole
difference of 9.65 mW lies in the registers' internal power (7.35 mW in the
top, 2.25 mW in the partition): the router prices the registers' Liberty
tables lower. The same script in a session of sign-off's timer gives
37.891 mW for the top against sign-off's 37.905 mW. The flow's figures are
therefore used to compare changes with each other, and sign-off's for the
target.

At placement, ``make place-power`` takes the activity of the placed netlist
from the sign-off command's gate-level run (its power check then stops on
the unrouted nets, which is expected) and runs the same report with
placement parasitics and ideal clocks. On release 1.4's RTL it gave 25.79 mW
for the top and 3.97 mW for the partition, with no clock tree. It took
about three minutes.

3 Not checked
=============

The SRAM access counts come from the duty of the macros' enable pins, not
from a count in simulation. The register loads of groups without a gate
are counted as cycles in which any bit changes, a lower bound. The
partition's per-field figures are lower bounds too, because the workload
holds one capture and the first 352 words of one correlation.
