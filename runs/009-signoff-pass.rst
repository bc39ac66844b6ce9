.. ===========================================================================
.. 009-signoff-pass.rst : both levels signed off from a clean checkout
.. ===========================================================================

=================================================
Run 009: SIGNOFF PASS at both levels
=================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of commit
7f662c9. It took 62 minutes. The verdicts were these::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    SIGNOFF PASS iloilo: 30 passed; not applicable: frozen, rebuilt, faults, record
    XPROP PASS 301 samples
    checks: all passed

1 The spi_cs_n crossing
=======================

Run 008 left the top open on one item. Its report line was::

    OPEN  constrained  18 of 19 items passed, 330 s
      fail crossings/func: spi_sclk to clk: no bound on the paths to
      u_clock_reset.u_spi_cs_n_sync.first_stage$_DFF_PN0_/D

The specification's bound on a crossing was 9 ns, while its port budget
places ``spi_cs_n`` up to 22 ns after the falling ``spi_sclk`` edge. A bound
counted from the port therefore could not be met, and the constraints had
bounded the path from the pad's core pin instead, which the crossing check
does not count. The limit itself was in error. It is now 31 ns (22 ns off
chip and one core period on chip), and the constraints bound the crossing
with ``set_max_delay 31.0 -from [get_ports spi_cs_n] -to [get_clocks clk]``
and no hold check. The release of the SPI shift logic by ``spi_cs_n`` is now
left to the timer's recovery and removal checks from the port, launched
22 ns after a falling edge and checked at the next rising one, so they hold
the on-chip path to the 28 ns that the host leaves. Both ``tool:`` rows were
removed from ``signoff/pending``, which is empty. The report line is now::

    PASS  constrained  19 of 19 items passed, 294 s

2 SRAM port registers
=====================

The read-data and input registers of every SRAM are now found from the
macro's pins during the floorplan (``flow/scripts/sram_regions.tcl``) and
fenced in a strip along its pin edge, 4 to 7 rows deep. The floorplan check
measures each SRAM's farthest register against a 60 um bound. On run 008's
placement it fails, with image B's registers 556 um and the delay line's
154 um off their macros. In this run every SRAM's registers lie within
28 um at both levels.

3 Clock tree of the top
=======================

``scripts/clock_tree.tcl`` measures the tree on the routed database and its
SPEF, one corner at a time. For every register of ``clk`` it follows the
clock path back to the pad and charges each stage's delay to a class. It
was run on run 008's database (with this run's partition views) and on this
run's. The table gives the mean latency by class at the slow corner.

========================================  ==============  ==============
Stage class (mean over 6,583 registers)   Run 008 (ns)    Run 009 (ns)
========================================  ==============  ==============
input pad                                 0.467           0.477
trunk to the root buffer (6 inverters)    0.347           none
root buffer at the core's centre          0.113           none
tree cells (cells a path)                 2.273 (19.5)    1.596 (9.0)
leaf cells (cells a path)                 0.286 (2.2)     0.434 (3.2)
clock gates (57% of paths)                0.118           0.109
core clock latency, min / mean / max      2.95 / 3.61 /   1.99 / 2.62 /
                                          3.85            2.70
FEC divider register                      3.85            1.99
divided clock ``fec_div`` registers       5.86            3.58
========================================  ==============  ==============

Three things made the old tree deep. The buffer distance of 160 um made the
tree builder repeat every branch, and it still reported cells up to 207 um
apart (CTS-0945). The root buffer at the centre of the core's bounding box
added a 6-inverter trunk from the south pad. The FEC divider register was
delayed by four 0.6 ns cells to 0.24 ns past the mean, and hold repair then
turned the first cell of the divided clock's tree into a delay cell
(0.9 ns), because the divider's scan data load hung on the same nets. The
tree now grows from the pad with no distance bound (placement estimate
3.95 to 2.83 ns mean in a trial of each), the divider stops 0.9 ns short of
the mean with 0.25 ns cells, its data load has a buffer of its own, and the
tree's cells and the divided clock's nets are kept from hold repair. The
balancing mean now counts ``clk`` registers alone, since the SPI registers'
arrivals count from ``spi_sclk`` edges.

Both clocks are now under the 4 ns target at the slow corner, and the check
``make clock-tree`` holds them to it. Sign-off's own figures moved the same
way: ``clock_latency_ns`` from 5.67 to 3.456 (``fec_div``), clock power from
8.0 to 7.46 mW of 46.9 mW. At the fast corner the core clock sees 0.82 to
1.13 ns.

4 Hold margin
=============

Hold is repaired at the top to 0.15 ns in the flow's timer, against 0.1 ns
before. The figures are given in this table.

=================================  =================  =================
Hold slack (ns)                    Run 008            Run 009
=================================  =================  =================
top, sign-off, worst of modes      +0.031             +0.098 (shift,
                                                      slow)
top, sign-off, func fast           +0.031             +0.106
top, sign-off, shift fast          n/a                +0.119
top, flow after routing, fast      +0.083             +0.109
partition, sign-off                +0.082             +0.094
flat across both levels            +0.086             +0.088
top setup, sign-off, func slow     +1.493             +1.327
=================================  =================  =================

Setup fell by 0.17 ns and stays above 1.3 ns. The worst flat hold path is
inside the partition, from ``u_capture_b.write_data_q[24]`` to its
macro's ``A_DIN[24]``, now 20 um apart.

5 Other figures
===============

The figures below come from the sign-off reports and the project's checks of
this run.

======================================  ==================  ==================
Figure                                  Run 008 (ff39b4b)   Run 009 (7f662c9)
======================================  ==================  ==================
Top cell area (um2)                     760,150             757,971
Utilization on the L, routed            54.0%               54.0%
Flat setup (ns)                         +1.473              +1.372
Static IR drop VDD / VSS, both levels   0.80% / 0.81%       0.805% / 0.815%
Worst pad strap current                 15.02 mA of 160     15.07 mA of 160
Top power at the workload (mW)          47.7                46.9
Top mutants caught, all / control       90% / 90%           90% / 100%
Top line / branch coverage              98.7% / 97.5%       99.3% / 98.6%
Bus plan, worst slack of 62 buses       +1.583 ns           +1.372 ns
Top verdict                             OPEN (constrained)  PASS
======================================  ==================  ==================

6 Not run or open
=================

The kit's extra DRC rules and the stricter antenna deck were not part of
this run. The top's remaining surviving mutants (7, 16, 28) and the
partition's (4, 96, 107) are not yet answered by a test or a proof. The
floorplan check of this run followed buffers and inverters only between a
register and its macro, so on the final layout it missed registers behind
hold delay cells (16 of the delay line's 43 were counted). It now also
follows the delay cells, and finds all of them within 28 um on this run's
layout.
