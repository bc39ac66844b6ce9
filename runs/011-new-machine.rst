.. ===========================================================================
.. 011-new-machine.rst : release layout rebuilt on a new machine
.. ===========================================================================

=================================================
Run 011: release layout rebuilt on a new machine
=================================================

The build machine was replaced after release 1.0, and nothing of the old
build folder was kept. ``make signoff`` on commit 35b13f8, whose layout
inputs are those of run 010, rebuilt both levels from synthesis to GDS in
an empty build folder and ran every check in 42 minutes (top fill and
sign-off included). The figures held to ``runs/signoff.csv`` within the
record check's bounds at both levels, and the top's GDS is the same file
as the release's (MD5 fd2d898abf39758075b4dc1848e2dc3d)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo: 31 passed; not applicable: frozen, rebuilt, faults
    XPROP PASS 301 samples
    checks: all passed
    signoff: all steps passed

The run's main figures agree with run 010's to the digits that the
sign-off report prints, as this table shows.

======================================  ==================  ==================
Figure                                  Run 010 (7092093)   Run 011 (35b13f8)
======================================  ==================  ==================
Top setup / hold (ns)                   +1.446 / +0.098     +1.4461 / +0.0984
Partition setup / hold (ns)             +1.970 / +0.094     +1.9704 / +0.0943
Top power at the workload (mW)          45.6                45.634
Bus plan, worst slack (ns)              +1.495              +1.495
Static IR drop VSS, both levels         0.783%              0.783%
======================================  ==================  ==================

1 GDS steps by content
======================

Every layout stage is redone when the content of its inputs changes, but the
stream and fill steps followed the dates of their scripts. In a fresh
checkout those dates are new, so run 010's release run streamed and filled
the unchanged top again (about 16 minutes). Both steps now hang on a
content stamp of ``scripts/gds_stream.py`` and ``scripts/gds_fill.py``.
With the stamp in place, ``make gds`` after touching every script and
setting redoes nothing (0.6 s), and the GDS made the first time with the
stamp is again the release file.

2 Not run
=========

The kit's extra DRC rules and the stricter antenna deck were not run again,
since the GDS is the file that they passed in run 010.
