.. ===========================================================================
.. 003-io-latency.rst : input-to-output latency from 26 to 22 cycles
.. ===========================================================================

=========================================
Run 003: input-to-output latency, 26 to 22
=========================================

The first full bench run on the assembled RTL printed
``FIGURE io_latency_cycles 26`` for the workload, against the
specification's limit of 24 cycles and its budget of 21 to 22. The bench
counts from the ``smp_clk`` edge that captures the second sample of the
segment sync pair to the core clock edge at which the FEC output with
``fec_seg_sync`` = 1 changes.

The excess lay between the pads and ``pair_strobe``, which took about 8
cycles against 3 to 4 in the budget. The sample port registered each sample
one cycle after the toggle synchronizer, and then held the pair from slot 7
to slot 2, because its alignment allowed a sample to arrive up to 3 cycles
late. The clocks are locked 1:5, so an arrival varies by one cycle at most.
Samples now pass straight from the toggle edge into the pair buffer, the
first sample of a pair is taken in slot 5 and the second in slot 0, and a
bypass still accepts the second sample in slot 1.

The table below gives the workload figures before and after, from the
bench in the simulator and from the sign-off bench check.

==========================  ======  =====  =====
Figure                      Limit   26     22
==========================  ======  =====  =====
io_latency_cycles           24      26     22
cycles_per_symbol           10      10.00  10.00
feedback_latency_cycles     10      n/a    10
==========================  ======  =====  =====

The feedback latency was not printed before, because the bench measures it
only while the output stream matches the model, and the feedback filter did
not yet match. The sign-off bench check now reports
``bench_io_latency_cycles=22``, ``bench_cycles_per_symbol=10`` and
``bench_feedback_latency_cycles=10``, with 16 of 16 items passed. The
sample port's unit test still holds every alignment rule at six phases with
1.5 ns of jitter (no phase of ``fec_div`` shorter than 5 cycles).
