.. ===========================================================================
.. 006-top-closure.rst : top timing, routing and partition sign-off
.. ===========================================================================

=================================================
Run 006: top closure and the partition's SIGNOFF PASS
=================================================

Three faults of run 005 were mended and the top was rebuilt from synthesis
to GDS. The scan outputs, which nothing reads in functional operation, are
bounded from their registers like the status outputs instead of being timed
against clk at the pin. Where a supply pad strap overlaps a core strap of
its own net, the two now share one via array cut with the ring via's rules,
which removed all 70 TopVia2 markers. The register that drives ``fec_div``
gets delay cells on its clock pin after the tree, to within 0.45 ns of the
mean register arrival, because the tree builder does not balance a divider.

The table gives the top before and after, from the stage reports and the
sign-off run ``build/signoff-iloilo-3`` (timing and layout).

=======================================  ==========  ==========
Figure                                   Run 005     Run 006
=======================================  ==========  ==========
Setup WNS after the tree (ns)            -2.014      +1.518
Setup WNS after routing (ns)             -0.808      +1.266
Hold WNS after routing, fast (ns)        +0.088      +0.079
Sign-off setup / hold slack (ns)         n/a         +1.272 / +0.064
Shift port skew, slow corner (ns)        2.866       0.283
Router markers                           70          0
Utilization on the L                     54.2%       51.9%
Static IR drop, VDD                      n/a         0.72%
=======================================  ==========  ==========

The bench also needed one fix for gate-level simulation. The SPI shift
logic is held in reset by ``spi_cs_n`` high, which the bench applied from
time 0, so that reset never fell and a simulator never applied it; from a
random start the first frame after reset was lost. The host now gives that
reset an edge at power-up, and gatesim passes 24 of 24 items.

The partition's whole sign-off run then gave this verdict::

    SIGNOFF PASS training: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

The top's whole run (``build/signoff-iloilo``) passed lock, design, size,
structure, bench, crossings, antenna, parasitics, electrical, slack,
corners, coverage, placement, exceptions, clocks, sdc, grid, power,
gatesim, macros, ir and mutants. ``constrained`` and ``routing`` are open
on the two tool rows of ``signoff/pending``. ``rtl`` and ``equiv`` could
not run, because the scan-enable hold named the pad's output pin; the hold
now names the input port, and a rerun of those two checks
(``build/signoff-iloilo-equiv``) passed both, 207 of 20,779 compare points
resting on 20,000 random cycles. DRC and LVS of the top were still running
when this record was written.
