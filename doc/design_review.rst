.. ===========================================================================
.. design_review.rst : review findings on the plan and their coverage
.. ===========================================================================

==========================
Iloilo-EQ design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below comes with the case that
fails, and the specification was corrected where a fix is given. Findings
R1 to R14 come from the first review. S1 to S4 come from a second pass over
the corrected plan. Every serious finding has a test or run of its own. The
testbench runs are selected with ``+test=NAME`` in ``tb/iloilo_tb.sv``, and
the test cases they read are in ``tests/cases/``. Unit testbenches are in
``tests/unit/``, and run records in ``runs/``. "Open" marks a finding that no
test or run covers yet.

The findings are listed in this table.

====  ================================================  ========  ================================================  ====================================
#     Failing case                                      Severity  Fix, or reason for none                           Covered by
====  ================================================  ========  ================================================  ====================================
R1    A release synchronizer on ``spi_sclk`` needs two  serious   The shift logic is held in reset by ``spi_cs_n``  spi_frames, reset_alone,
      edges, and mode 0 gives none before bit 1, so               high and released by its fall, timed as recovery  ``tests/unit/register_port_tb.sv``
      bits 1 and 2 of every frame are lost.                       against the first ``spi_sclk`` rise. The
      Synchronizing on ``clk`` takes 2 to 3 cycles                word-complete toggle is outside that reset.
      against 28 ns.                                              After ``rst_n`` a frame is accepted only from a
                                                                  ``spi_cs_n`` fall.
R2    The demodulator relocks one sample later and the  serious   Align to the pair that ``smp_sync`` marks, and    relock,
      slot counter jumps from 1 to 6, so ``fec_div``              realign only by holding the counter, so a phase   ``tests/unit/sample_port_tb.sv``
      rises 18.6 ns after the fall that launched new              is lengthened, never shortened. ``fec_valid`` is
      outputs. A runt clock reaches the FEC decoder.              low until aligned.
R3    Window 1 moves from start 290 to 610. For about   serious   A shadow decision register per window, of its     swap,
      35 symbols its older positions still hold                   length plus the LMS delay, fills from the new     ``tests/unit/feedback_tb.sv``
      d(n-291) to d(n-321), multiplied by taps sized              start before the reload. Coefficients and
      for an echo at 610.                                         decisions switch at one symbol boundary.
R4    The PN511 of a field sync segment ends 514        serious   Segment and field counters in the sample port,    short_fields,
      symbols after its first symbol, long after that             the field counter loaded by a strobe from         ``tests/unit/sample_port_tb.sv``,
      symbol must leave within 24 cycles, and nothing             ``training``. Both flags travel with their        ``tests/unit/training_tb.sv``
      produces ``fec_field_sync``.                                symbol to ``fec_port``.
R5    ``smp_clk`` stops after capturing ``smp_valid``   serious   A watchdog in ``clk`` takes no sample in 7        lock_loss,
      = 1. The core runs on stale buffer entries with             cycles as loss of lock: ``fec_valid`` low, LMS    ``tests/unit/sample_port_tb.sv``
      ``fec_valid`` = 1, and the clock returns at a               and tracker frozen, the field's estimate
      new phase with no edge of ``smp_valid`` to                  discarded, realignment at the next marked pair.
      realign on.
R6    With ``training`` against both core edges, at     serious   The partition is set back 60 um from both edges,  ``scripts/check_floorplan.py``
      least 3 west and 5 north signal pads face it,               the channels carry those pads' nets, and supply   (setback, pads); run 010 routes the
      and it blocks Metal1 to Metal5, so their nets               pads face the partition.                          nets of the 4 west and 4 north
      have no route.                                                                                                signal pads that face it (172 to
                                                                                                                    1,336 um), with routing and LVS
                                                                                                                    passing in sign-off
R7    The size ceiling of the sign-off limits allows    serious   None in the limits, which bound only what         run 001
      1.5 times a cell figure that is already twice               synthesis settings can move. The size is held by  (``runs/001-first-synthesis.rst``)
      the estimate, so the design could grow to three             setting ``FEEDBACK_TAPS`` at the first synthesis
      times the plan.                                             and by the measured count in each run record.
                                                                  Estimates total 31,000 cells.
R8    At 4 segments a field (33,280 cycles) the next    moderate  Field length at least 6. A field whose            short_fields,
      capture overwrites the capture SRAMs while the              correlation has not ended by the next capture is  ``tests/unit/training_tb.sv``
      correlator, about 43,000 cycles after the sync,             flagged unfinished and skipped.
      still reads them.
R9    At 160 taps a window sum reaches 40 x 32,768 x 7  moderate  Window sum width 19 + ceil(log2(taps/4)), 25      assertion in ``model/feedback.py``
      = 9,175,040, beyond 2^23 - 1.                               bits at 160 taps.                                 on every window sum of every case;
                                                                                                                    160 taps is not built, so its
                                                                                                                    25-bit sums are not tested
R10   With an error delay of D symbols, tap 31's        moderate  The feedforward filter keeps 32 + 2D = 36         workload,
      update needs x(2n-31-2D), already shifted out.              samples.                                          ``tests/unit/feedforward_tb.sv``
R11   Window starts 10, 40, 100 and 300 all need a      moderate  A holding register per window lets each read      span_ends, swap, collisions,
      delay-line word in the same symbols: 4 reads and            fall in either of two symbols, for at most 3      ``tests/unit/feedback_tb.sv``
      a write in one symbol.                                      accesses a symbol, 4 while a shadow fills.
R12   Stacked preload images face each other's backs,   moderate  Images end to end along the south edge, pins      ``scripts/check_floorplan.py``
      and the lower one's 200 nets run 392 um along               north, or image B upright on the west edge        (sram 64x64, sram fronts)
      the channel or cross it on Metal5.                          with pins east when the outline is too narrow.
R13   At a 100 um pitch 5.33 sites face the notch, so   moderate  Five supply pads within the notch's span, no      ``scripts/check_floorplan.py``
      the sixth pad from the corner partly faces it.              signal pad overlapping it, the other eleven       (pads)
                                                                  spread over the rest of the side.
R14   A bench that reports 9 cycles, or counts only to  moderate  The loop figure must be exactly 10, counted from  workload
      the delay-1 product, passes a goal of at most               the register of decision n-1 to that of the
      10.                                                         first decision that depends on it.
S1    The tracker swaps to the later path, 40 symbols   serious   The decision cursor stays on the earlier path. A  swap, two_path
      behind, and the decision cursor follows it: 40              swap changes only taps and window starts.
      symbols are output twice, and the FEC decoder
      loses segment sync.
S2    The second transmitter's delay changes from 40    serious   Each image has a header word with a valid bit,    relock (invalid image),
      to 120 symbols between two swaps. The tracker               the path lag and the window starts. A swap or     short_fields (lag beyond the
      reloads an image built for 40 symbols, and a 0              load to an image that is not valid, or whose lag  tolerance), swap (lag at the
      dB echo at 120 runs uncancelled until LMS                   differs from the report by more than              tolerance),
      recovers. An image that the host never wrote is             LAG_TOLERANCE, is refused and raises              ``tests/unit/path_tracker_tb.sv``
      loaded as all zeros.                                        ``image_stale``.
S3    The main tap on the newest pair leaves no sample  serious   The main tap lies one symbol behind the newest    workload, short_fields
      after the symbol for the feedforward filter's               pair (reset main tap k = 2). The sync flags are
      post-cursor taps, and the flags and the latency             delayed by the same symbol, and the
      count disagree by one symbol.                               input-to-output budget counts it: 21 to 22
                                                                  cycles against 24.
S4    A datapath reset written in slot 2 resets the     moderate  The slot counter and the ``fec_div`` divider are  reset_alone, reset_together,
      slot counter, so ``fec_div`` rises 3 cycles                 reset by ``rst_n`` alone. ``fec_valid`` falls     ``tests/unit/sample_port_tb.sv``
      after it fell and a runt ``fec_clk`` reaches the            through its normal register at the next
      FEC decoder.                                                ``fec_div`` fall.
====  ================================================  ========  ================================================  ====================================

The clock gates and SRAM wrapper enables of release 2.0 (specification,
section 18) were reviewed the same way, by a reviewer who had no part in
them and had only the requirements and the power section. Findings P1 to
P10 are listed in the next table. None of them called for a change of the
design, and the power section was corrected where a fix is given.

===  ==============================================  ========  ==============================================  ===================================
#    Failing case                                    Severity  Fix, or reason for none                         Covered by
===  ==============================================  ========  ==============================================  ===================================
P1   The sample entries' gate opens 1.130 times a    serious   None in the design. The figures were of two     all 12 bench runs; port traces of
     symbol, below the 1.728 samples of 0.864                  registers in one row and of a count after the   release 1.4 and 2.0 RTL identical
     pairs, and the image wrappers' gates open                 datapath reset: the first entry loads on the    (run 017)
     fewer times than the image accesses in the                first sample of a pair or an alignment
     run.                                                      (1.130), the second on the second sample
                                                               (0.864). Section 18.4 gives them apart.
P2   The correlator's window stops with ``running``  moderate  None. ``running`` stays high through the last   lock_loss, short_fields,
     before the last words of a pass arrive, and               drain until ``done``, and an abort clears the   ``tests/unit/training_tb.sv``; port
     its tags freeze on an abort and are still set             step, first and last tags in its own cycle,     traces (run 017)
     at the next start.                                        while the gate is still open. The bank and
                                                               chip tags are read only in a step after a
                                                               start.
P3   The delay-1 product loads at the first pair     moderate  None. The product selects zero at the first     reset_alone, reset_together, ``make
     after reset, before any capture of b_1, from              pair and while b_1 is not active, so the        xprop``
     stale or unknown multiples.                               multiples are not read before their first
                                                               load. Section 18.4 says so.
P4   A synchronous reset behind a closed gate never  moderate  Every gated register with a reset keeps its     reset_alone, reset_together, ``make
     acts, so a gated state machine such as the                asynchronous reset, which acts with the gate    gate-seeds``
     path tracker's sequence survives a reset.                 closed. Section 18.4 says so.
P5   The workload opens several gates rarely or      moderate  The other 11 bench runs open them. Every        all 12 bench runs, coverage and
     never (estimate reads, peak search, swap,                 output port of the RTL of release 1.4 and 2.0   mutants in sign-off; port traces
     divider), and nothing checks that the gated               was compared in every cycle of all 12 runs and  (run 017)
     registers hold release 1.4's values.                      found identical. The comparison is not part of
                                                               the repository.
P6   No budget is given for the enable paths, which  moderate  None in the plan. Sign-off times every gate's   sign-off slack and clocks (run 018)
     end at a gate clocked earlier than its                    enable as a clock-gating check at both corners
     registers, or for skew between gated and free             in both modes, and hold in shift mode across
     branches in shift hold.                                   gated and free leaves.
P7   The register counts and powers of section 18.1  minor     Section 18.1 gives the 102 registers of the     ``scripts/power_breakdown.py`` on
     do not add up, the figure per free register               other clocks and the 100 spare registers, and   runs 015 and 018
     contradicts the clock-pin total, and the                  3.8 uW for the clock pin of a free register.
     baseline of the savings is not stated.                    Section 18.3 states the baseline trial.
P8   The gate list leaves out the 41 gates of        minor     Section 18.4 names the kept gates and states    run 018 netlist (gate count in the
     release 1.4, and the rule of rare loads does              the rule.                                       run record)
     not describe gates that open once a symbol.
P9   The text names five groups that differ from     minor     Section 18.4 rewritten: the read data           port traces (run 017)
     release 1.4 but announces four, and its reason            registers differ in no cycle, because the
     for the read data registers contradicts                   macro's output changes only in a read.
     itself.
P10  The column per full field scales once-per-      minor     Section 18.2 gives the partition's accesses in  none needed
     field training work by 52, and 39.5 mW is                 the run. The target is stated only as at most
     14.99% below release 1.4, not 15%.                        39.5 mW.
===  ==============================================  ========  ==============================================  ===================================

2 Tests and runs
================

The testbench runs named above are listed in this table with what each must
show.

================  ==========================================================================
Run               Shows
================  ==========================================================================
workload          the stream matches the model, one symbol per 10 cycles, both latencies
reset_alone       each reset alone in mid-traffic at its minimum length, and an access in
                  the first cycle after it ends
reset_together    the resets together at their minimum lengths from a random state
spi_frames        frames of 23, 24 and 25 bits, reads and writes, a frame right after
                  ``rst_n``
relock            realignment on a sync one sample later, no ``fec_clk`` phase below 5
                  cycles, the refusal of an image that is not valid
swap              swap by COMMAND and back with moved windows, no dropped or repeated symbol
span_ends         taps at delay 1 and delay 1024
collisions        memory commands against the sequence, the delay line and the estimator
lock_loss         ``smp_valid`` low and ``smp_clk`` stopped, then realignment
short_fields      field length 6 and the field sync flags, a refusal on the lag
two_path          two equal paths, the report registers and a tracker swap
================  ==========================================================================

The other tests and records named above are listed in this table.

====================================  ======================================================================
Test or record                        Shows
====================================  ======================================================================
``tests/unit/register_port_tb.sv``    SPI frames into the register file, the frame reset and its arming,
                                      frames of other lengths, ``spi_cs_n`` high for 3 core cycles
``tests/unit/sample_port_tb.sv``      alignment, relock, field strobe, watchdog, stopped ``smp_clk``,
                                      ``fec_div`` phases
``tests/unit/feedback_tb.sv``         window placements, shadow fill, load and save, delay-line reads
``tests/unit/feedforward_tb.sv``      feedforward sums, LMS, load and save
``tests/unit/path_tracker_tb.sv``     weight, image checks, sequence timing
``tests/unit/training_tb.sv``         search, capture, correlation and report over six-segment fields
``scripts/check_floorplan.py``        utilization, notch, setback, pad sides and order, SRAM orientation
                                      and fronts, scan chain balance of the placed levels
run 001                               the first synthesis cell count and the setting of ``FEEDBACK_TAPS``
====================================  ======================================================================
