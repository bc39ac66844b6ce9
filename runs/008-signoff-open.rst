.. ===========================================================================
.. 008-signoff-open.rst : top DRC clean, sign-off open on one tool row
.. ===========================================================================

==============================================
Run 008: top DRC clean, make signoff from a clean checkout
==============================================

The two DRC faults of run 007 were mended and ``make signoff
SIGNOFF_FLAGS=--record`` was run again on a clean clone, of commit ff39b4b.
The preload images now stand 15 um apart. The metal fill has 1 um squares on
three offset grids between the wires of the routed logic, its 4 um squares
on a 4.7 um pitch, and the partition's GDS carries the same metal fill. A
first try with 0.6 um squares failed the partition's DRC on the minimum
filler width of 1.00 um (M2Fil.a1 to M5Fil.a1, 23,669 markers) and was
replaced before the top was judged. The top's DRC now leaves out the kit's
extra rules, as a release does. The whole run took 58 minutes, 16 of them in
the top's fill.

The verdicts were these::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    SIGNOFF OPEN iloilo (not signed off): 29 passed; open: constrained;
      not applicable: frozen, rebuilt, faults, record
    XPROP PASS 301 samples
    checks: all passed

The open item is ``constrained:crossings/func``, the spi_cs_n row of
``signoff/pending``. The density rules of the top's DRC give no marker, in
any 800 um window or globally (Metal5 55.3%, TopMetal1 48.9%).

The table gives the figures before and after, from the sign-off reports and
the own checks.

======================================  ==================  ==================
Figure                                  Run 007 (48bca7c)   Run 008 (ff39b4b)
======================================  ==================  ==================
Top setup slack, func / shift (ns)      +1.272 / +12.795    +1.493 / +13.906
Top hold slack (ns)                     +0.064              +0.031
Flat setup / hold (ns)                  +1.266 / +0.079     +1.473 / +0.086
Top cell area (um2)                     762,516             760,150
Utilization on the L, routed            54.1%               54.0%
Static IR drop VDD / VSS, both levels   0.80% / 0.80%       0.80% / 0.81%
Worst pad strap current                 15.05 mA of 160     15.02 mA of 160
Top power at the workload (mW)          47.4                47.7
Top DRC markers                         22                  0
Top verdict                             FAIL (drc)          OPEN (constrained)
======================================  ==================  ==================

The top's hold slack fell from +0.064 to +0.031 ns at the fast corner,
because the image move changed the placement of the logic round the images.
It is positive but leaves little margin, and a hold margin of the flow's
repair would be the next change if the layout moves again. The clock tree of
the top is deep (5.67 ns of latency at the slow corner) and costs clock power
(8.0 of 47.7 mW).

Not run here: the kit's extra DRC rules at the top (run 007 ran them on the
previous layout and found nothing) and the stricter antenna deck (run once on
run 007's layout, no violation). The surviving mutants are listed in the
sign-off reports (top 7, 16, 28 and control 103, 109; partition 4 and
control 96, 107) and are still open to better tests.
