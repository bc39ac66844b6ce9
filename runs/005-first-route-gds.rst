.. ===========================================================================
.. 005-first-route-gds.rst : both levels routed and streamed to GDS
.. ===========================================================================

=============================================
Run 005: first route, GDS and partition sign-off
=============================================

Both levels were taken from placement through the clock tree, routing,
fillers and GDS (``make gds``). The partition was routed first and its LEF
and per-corner Liberty were taken from the routed, extracted database. The
top's GDS holds the pads, the partition's GDS, the kit's seal ring and a
tiled density fill. The table gives the stage reports
(``build/DESIGN/reports/*.rpt``) at the slow corner for setup and the fast
corner for hold.

==============================  ==============  ==============
Figure                          training        iloilo
==============================  ==============  ==============
Setup WNS after the tree (ns)   +1.853          -2.014
Setup WNS after routing (ns)    +1.857          -0.808
Setup TNS after routing (ns)    0               -3.08
Hold WNS after routing (ns)     +0.090          +0.088
Global route overflow           0               0
Router markers                  0               70
Antenna violations              0               0
GDS                             8.4 MB          143 MB
==============================  ==============  ==============

The top's only setup misses were the four scan outputs in functional mode,
timed against clk at the pin with no outside delay: about 4.5 ns of clock
tree latency and 4.6 ns through the output pad into 10 pF. Nothing reads
them in functional operation, so they are now bounded from the registers
like the status outputs. Shift-mode hold failed at 5,639 endpoints (worst
-3.0 ns in sign-off) until a shift-mode hold repair was added after the
tree. All 70 router markers lie on TopVia2 of VDD at the supply pad straps.

The partition's whole sign-off run (``build/signoff-training``) ended in
SIGNOFF FAIL with 27 checks passed. The lines that matter are these::

    setup_slack_ns 1.859836    hold_slack_ns 0.081787
    power_mw 7.82              ir_drop_pct 0.033
    drc pass   lvs pass   equiv pass   rtl pass   crossings pass
    gatesim fail   record error

``gatesim`` failed 20 of its 24 runs on both netlists (the ID register read
0000 instead of 1e0a), which points at the RTL or the bench and not at the
layout. ``record`` needs ``runs/signoff.csv``, written by a run with
``--record``. The top's timing and layout run (``build/signoff-iloilo-2``)
failed ``slack`` on the scan outputs, ``clocks:port_skew/shift`` (the
divider register ``u_clock_reset.fec_div`` is clocked at 1.6 ns against a
mean of 4.47 ns) and ``routing:top_layer`` (the 46 signal ports are the pad
cells' bond pins on TopMetal2). The top's DRC and LVS were not run.
