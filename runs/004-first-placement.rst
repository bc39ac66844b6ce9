.. ===========================================================================
.. 004-first-placement.rst : both levels placed on the designed floorplan
.. ===========================================================================

=========================================
Run 004: first placement of both levels
=========================================

Both levels were taken through synthesis, floorplan, scan flop swap, grid,
global placement with chains stitched by location, repair and detailed
placement (``make place``), with every unit at full size and the 128-tap
feedback filter of that day. The partition was placed first and its
abstract fed the top. The figures below are from
``build/DESIGN/reports/5_place.rpt`` and the global route estimate of the
placement stage, at the slow corner with 5% derate and 0.3 ns uncertainty.
Hold is before the clock tree and not repaired yet, so its figures are
given only for completeness.

==========================  =========  =========
Figure                      training   iloilo
==========================  =========  =========
Setup WNS (ns)              +1.612     +0.846
Setup TNS (ns)              0          0
Hold WNS, fast (ns)         -0.290     -0.257
Global route overflow       0          0
Tightest global route cell  74%        109%
Rows filled                 59.7%      41.8%
Utilization on the L        n/a        52.0%
Scan chains                 1 x 1,083  1,980 / 1,980 / 1,980 / 1,979
==========================  =========  =========

Setup at placement lies well within the 5% of the period that the trial
netlist allowed (-0.46 ns), at both levels. In shift mode the top missed by
1.57 ns, because the FEC and SPI MISO registers captured on the falling
edge and scan_en (16 ns tester delay) had half a period to reach them. The
RTL was changed so that those registers capture on the rising edge of
inverted clocks whose test input is clk (commit "Falling-edge registers
take inverted clocks"). The top's grid left the partition's supply pins
apparently cut off; the cause was the grid tool's own check, which runs
before the pad straps exist, and a real fault was found on the way (run
record in the commit "Grid: pad straps end on their own bus").

With the 96-tap feedback filter and its fraction bits the top placed at
+0.461 ns setup WNS with no overflow, and the partition at +1.773 ns.
