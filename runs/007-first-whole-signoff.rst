.. ===========================================================================
.. 007-first-whole-signoff.rst : make signoff from a clean checkout
.. ===========================================================================

==============================================
Run 007: first whole sign-off from a clean checkout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of commit
48bca7c, with an empty build folder. It rebuilt both levels from synthesis to
GDS, ran the sign-off command on ``training`` and then on ``iloilo``, then
the four-state check and every check of ``checks.mk``. The whole run took
88 minutes. Three faults of the make flow were found on the way and mended
before this run:

* The 46 signal ports were written on the pads' TopMetal2 bond pins, so
  ``routing:top_layer`` counted 46 signal nets above Metal5. The pad pin
  covers the same rectangle on Metal2 to TopMetal2, and the ports now take
  its Metal5 shape (0 nets above Metal5).
* The partition's typical timing view was only built on demand and had
  stayed from an older layout. Views of every corner are now made from one
  stamp, each corner in a session of its own.
* A later make call re-streamed the partition with a new time stamp in the
  GDS, and the top's lvs then refused the partition (``inside/training:
  nothing shows that this macro is clean``). GDS files are now written
  without time stamps, and a stage's extra outputs no longer make make 4.4
  rerun it.

The verdicts were these::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    SIGNOFF FAIL iloilo (not signed off): 28 passed; failed: drc; open: constrained;
      not applicable: frozen, rebuilt, faults, record
    checks: all passed

The top's DRC gave 22 markers in two groups::

    fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
         for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 800.00) ...
    fail rule/M3Fil.k: 1 of '... Max. Metal3 and Metal3:filler coverage ratio ... 75.00'
         at (2000.00, 2000.00)
    fail rule/NBL.c: 4 of '5.3.NBL.c : Min. PWell width between nBuLay regions
         (different net) is 3.2 um' at (1215.68, 452.44) ...

The density windows below 25% (18 to 24% on Metal2 to Metal5) lie in the
routed logic round the preload images and, on Metal5, over the partition,
which carried no fill of its own. The fill's 4 um and 2 um squares do not
fit between the wires of the routed logic. The window above 75% on Metal3
covers the notch, where the 4 um squares on a 4.6 um pitch reach 75.6%.
The well markers lie in the 0.32 um gap between the two preload images,
which stood end to end. The fixes, which run 008 checks, are 1 um and
0.6 um fill squares between the wires with the large squares at 72%, the
same metal fill inside the partition, and 15 um between the images.

The table gives the main figures of the top from the sign-off report. The
slack rows are sign-off's, at the slow corner for setup and the fast corner
for hold, both modes.

======================================  ===========================
Figure                                  Run 007 (48bca7c)
======================================  ===========================
Setup slack, func / shift (ns)          +1.272 / +12.795
Hold slack (ns)                         +0.064
Cells, synthesized / logic              33,317 / 31,958
Cell area (um2)                         762,516
Power at the workload (mW)              47.4, of which pads 5.2
Static IR drop, VDD / VSS               0.80% / 0.80% both levels added
Clock latency, skew (ns)                6.74, 0.51
Router markers, antenna violations      0, 0
LVS, levels, goals                      pass
DRC markers                             22
Line / branch coverage                  98.7% / 97.5%
Mutants caught, all / control           90% / 90%
======================================  ===========================

Before this run, the top's whole sign-off was also run in the working tree
(``build/signoff-iloilo-main``), with the kit's extra DRC rules. It found the
same markers, and nothing from the extra rules, whose six decks took 90 of
its 92 minutes of DRC. It also showed 2048 ``metal1_pin_Offgrid`` markers in
the kit's 512x64 SRAM inside the partition, because that run had no passing
report of the partition and so checked the partition flat. With the
partition's own report, as in run 007, the top takes the partition as a
black box and those markers do not arise. The top's sign-off configuration
now leaves the extra rules out, as a release does for a design of over
10,000 cells.

A stricter copy of the kit's antenna deck, which counts no diode that only
a higher metal joins, was run on the top's GDS of this layout (39 minutes).
It found no violation.

The open ``constrained`` item is the spi_cs_n crossing in
``signoff/pending``.
