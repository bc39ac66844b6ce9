.. ===========================================================================
.. plan.rst : Iloilo-EQ specification, floorplan and clocking
.. ===========================================================================

=========================
Iloilo-EQ specification
=========================

1 Design
========

Iloilo-EQ is a decision-feedback equalizer for 8-VSB reception in
single-frequency networks. It sits between a tuner-demodulator, which locks
timing and carrier, and an FEC decoder. It takes 10-bit real baseband at two
samples per symbol, removes the echoes of a second transmitter up to 0 dB,
and delivers a 3-bit decision, an 8-bit soft value and the segment and field
sync flags for every symbol. The core clock ``clk`` runs at 107.62 MHz, so a
symbol takes exactly 10 core cycles, called slots 0 to 9.

The equalizer has a 32-tap feedforward filter at half-symbol spacing and a
feedback filter of ``FEEDBACK_TAPS`` = 96 taps in four windows of 24, which
can be placed anywhere in a span of 1024 symbols (95 us). The tap count was
set from the first synthesis (section 16). A training estimator correlates
each field sync with PN511 and reports the two strongest paths. A path
tracker weighs the two paths and, when the later one takes over, swaps the
taps to a second preload image window by window, without stalling the
decision loop. The registers sit behind an SPI target.

The die is built in IHP SG13G2 with a 64-pad ring around an L-shaped core. It
has two levels: the chip top ``iloilo``, which holds the pad ring and every
unit but one, and the hardened partition ``training``, which holds the
training estimator and its three SRAMs. The partition runs once a field and
has no path in the decision loop, so its boundary carries no tight budget.

The outline of section 11.1 was derived from the RTL at commit 85c712a,
which set the feedback filter to 96 taps with 6 fraction bits. Any later
change to ``rtl/`` carries its reason, from a report, a review or a failing
test, in its commit message.

Release 3.1 is the next full mask of the die. Its RTL is that of release
3.0 with five mends: the PN511 of ATSC A/53 in the field sync search and a
reset value of ``search_threshold`` that finds a field sync under a 0 dB
echo (section 8.1), no strobe of a second sample that arrives with
``smp_valid`` = 0 (section 7.5), no hold between a strobe and the launch of
its decision (section 10.5), and each image word taken by the feedback
lanes only in its own word's slot (section 10.5). The ID still reads
0x1E0D. Release 3.0 had made the function of release 2.1, which was release
2.0 with the metal-only ECO 4 (section 17.2), and held the coefficient
write bus of each feedback window at the word loaded last between lane
passes (section 18.6.3). The rules that came with release 2.1 are named as
such where they are given. Both levels are synthesized and laid out anew on
the die, outline, pad ring, pad order, package, SRAMs and floorplan of
release 2.0, and neither layout has an ECO. Figures that name run 018 were
measured on the layout of release 2.0, those of release 3.0 come from run
021 and those of release 3.1 from run 022.

2 Clocks and modes
==================

The clocks are listed in the table below with their SDC names, which the
constraints and the sign-off limits also use.

=============  =========================================  ==========================  =====
SDC clock      Source                                     Period                      Mode
=============  =========================================  ==========================  =====
``clk``        pad ``clk``                                9.292 ns (107.62 MHz)       func
``clk``        pad ``clk``                                40 ns (25 MHz)              shift
``smp_clk``    pad ``smp_clk``, forwarded by the          46.46 ns (21.52 MHz)        func
               demodulator
``fec_div``    clock buffer after the divide-by-10        92.92 ns (10.762 MHz)       func
               register
``fec_clk``    port ``fec_clk``, forwarded from           92.92 ns                    func
               ``fec_div``
``spi_sclk``   pad ``spi_sclk``                           100 ns (10 MHz) at least    func
=============  =========================================  ==========================  =====

``smp_clk`` is frequency-locked to ``clk`` at exactly 1:5 but has an unknown
phase, so it is treated as asynchronous. ``spi_sclk`` is asynchronous and runs
only during a frame.

Every crossing and every asynchronous input or output is bounded by
``set_max_delay`` to one core period on chip (9.0 ns), without a hold check.
``spi_cs_n`` is the exception. It is timed against ``spi_sclk`` with its
22 ns port budget and also reaches a two-flop synchronizer in ``clk``, so its
bound into ``clk`` counts from the port and is 22 + 9 = 31 ns. That is the
specification's longest bound on a crossing.

The divider register that makes ``fec_div`` is loaded in each cycle with
whether the slot counter stood at 4 to 8 in the cycle before. ``fec_div`` is
therefore high in slots 5 to 9 and low in slots 0 to 4, and the output phase
is fixed to the symbol schedule. A held slot lengthens the phase in which
it falls, except slot 9, whose repeated cycles lengthen the low phase that
follows. No phase of ``fec_div`` is therefore shorter than 5 core cycles.

The FEC output registers and the SPI MISO registers act on falling edges.
They capture on the rising edges of inverted clocks (``fec_capture_clk``,
the inverse of ``fec_div``, and ``spi_miso_clk``, the inverse of
``spi_sclk``), each made by a test clock mux whose test input is ``clk``.

There are two modes. In ``func`` the clocks above run. In ``shift``,
``test_mode`` is 1 and the test clock muxes put every register on ``clk`` at
25 MHz, so the shift constraints create only ``clk`` and every register,
including those of the inverted clocks, captures on its rising edge. Clock
gates take ``scan_en`` on their test enable.

3 Resets
========

3.1 Reset sources
-----------------

Every reset is asserted asynchronously and released through a two-flop reset
synchronizer in the domain that it clears, with the one exception of the SPI
frame reset. Each source and what it clears alone is given in this table.

============================  =========================================  ==================================
Source                        Clears                                     Keeps
============================  =========================================  ==================================
pad ``rst_n``                 every domain: register file, slot counter  SRAM contents
                              and ``fec_div`` divider, datapath, sample
                              port, FEC and SPI logic
CONTROL ``datapath_reset``    the ``clk`` datapath: sample port          register file, IRQ bits, slot
                              alignment and counters, both filters and   counter, ``fec_div``, FEC output
                              their taps, slicer, training estimator,    registers, SRAM contents
                              path tracker, preload store
CONTROL ``sample_reset``      the ``smp_clk`` side of the sample port    everything in ``clk``
                              (capture registers, crossing toggle)
``spi_cs_n`` high             the SPI shift register, bit counter and    held word, its toggle and its
                              MISO register                              long-frame flag, register file
============================  =========================================  ==================================

A reset bit of CONTROL stays set until the host clears it with a second
write. The register file, the IRQ bits and ``irq_enable`` are reset by
``rst_n`` only, so a write made while ``datapath_reset`` or ``sample_reset``
is set is kept. In ``test_mode`` the CONTROL reset bits are masked, because
they sit in the scan chains, and ``rst_n`` alone drives every reset pin.

The slot counter and the ``fec_div`` divider are reset by ``rst_n`` alone, so
a datapath reset never shortens a phase of ``fec_clk``. The FEC output
registers stay on ``rst_n`` as well. Their reset synchronizer runs on
``fec_capture_clk``, so it is released on a fall of ``fec_div``, a whole
period ahead of the next capture. During a datapath reset ``fec_valid`` is
captured as 0 at every ``fec_div`` fall.

3.2 Minimum lengths
-------------------

Each reset must last long enough for the clocks, pipelines and handshakes
that it clears. The minimum lengths are derived below and listed in the table
that follows.

* ``rst_n`` clears flops that all have an asynchronous reset and need no
  clock edge. The clock gates' latches do need a low phase of their clock to
  take the reset enable, and ``smp_clk`` is the slowest clock that runs during
  reset, so the minimum is two of its periods, 2 x 46.46 = 92.9 ns (10 core
  cycles), which gives every clock at least one full low phase.
* ``datapath_reset`` must hold the datapath for a whole ``fec_div`` period,
  so that ``fec_valid`` is captured low at least once, and for the two cycles
  of its release synchronizer: 10 + 2 = 12 core cycles. A set and a clear
  take two SPI frames, at least 2 x 24 x 100 ns = 4.8 us, so every host
  sequence meets it.
* ``sample_reset`` must outlast the watchdog (7 core cycles) and the crossing
  (4 cycles), so that the core side sees the loss of lock, and must give its
  release synchronizer two ``smp_clk`` edges. Three ``smp_clk`` periods,
  139.4 ns (15 core cycles), cover both. Two SPI frames again meet it.
* ``spi_cs_n`` high clears the shift logic asynchronously. The frame's end
  is seen in ``clk`` through a two-flop synchronizer and taken in the cycle
  after, so ``spi_cs_n`` must stay high for 3 core cycles (27.9 ns, taken as
  28 ns) between frames.

==========================  ===============================  ==============================
Reset                       Minimum length                   Clocks that must run
==========================  ===============================  ==============================
``rst_n`` low               92.9 ns (10 core cycles)         ``clk``, ``smp_clk``
``datapath_reset`` set      12 core cycles                   ``clk``
``sample_reset`` set        139.4 ns (15 core cycles)        ``clk``, ``smp_clk``
``spi_cs_n`` high           28 ns (3 core cycles)            ``clk``
==========================  ===============================  ==============================

3.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The table
below gives what each port does during each reset.

==============  ===============================  ================================  ================================
Port            ``rst_n`` low                    ``datapath_reset``                ``sample_reset``
==============  ===============================  ================================  ================================
Sample input    ignored                          ignored, lock lost, realigns at   ignored, lock lost, realigns at
                                                 the first marked pair after it    the first marked pair after it
FEC output      ``fec_clk`` low, every output 0  ``fec_clk`` runs, ``fec_valid``   as for ``datapath_reset``, from
                                                 0 from the first ``fec_div``      the loss of lock
                                                 fall
SPI             ignored, ``spi_miso`` 0          frames accepted, memory commands  frames accepted
                                                 refused
Status          ``sts_lock`` 0, ``sts_irq`` 0    ``sts_lock`` 0, ``sts_irq`` kept  ``sts_lock`` 0
==============  ===============================  ================================  ================================

While ``fec_valid`` is 0 the other FEC outputs carry no meaning.

The SPI shift logic is the exception to the synchronizers, because
``spi_sclk`` has no edge before the first bit of a frame. Its reset pin takes
``armed`` and the inverse of ``spi_cs_n``, so once the port is armed the
shift logic is released directly by the fall of ``spi_cs_n``. That release
is timed by the recovery and removal checks of the timer from the port, with
its 22 ns input delay, so the on-chip path must fit in the 28 ns before the
first ``spi_sclk`` rise. ``armed`` is cleared by ``rst_n`` and set once
``spi_cs_n``, through a two-flop synchronizer in ``clk``, has been seen high
in 3 consecutive cycles after the core reset synchronizer has released.
Counting the 2 cycles of that release, a frame that begins 10 core cycles
(93 ns) or more after ``rst_n`` rises is accepted, and one that begins in
the first core cycle after it is ignored.

4 Ports and pads
================

4.1 Interfaces
--------------

The top has 46 signal pads. Port prefixes follow the interface, as listed in
this table. The timing of every port is given in the interface
specification.

================  =========================================================  ==============================
Interface         Ports                                                      Pads
================  =========================================================  ==============================
Core clock        ``clk``                                                    south, middle
Reset             ``rst_n``                                                  north
Sample input      ``smp_clk``, ``smp_data[9:0]``, ``smp_sync``,              west
                  ``smp_valid``
FEC output        ``fec_clk``, ``fec_decision[2:0]``, ``fec_soft[7:0]``,     11 east below the notch,
                  ``fec_seg_sync``, ``fec_field_sync``, ``fec_valid``        4 at the east end of the south
SPI               ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``     north
Status            ``sts_lock``, ``sts_irq``                                  north
Scan              ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``,          south
                  ``test_mode``
================  =========================================================  ==============================

4.2 Pad ring
------------

The ring has 16 pad sites a side, 64 in all, with pads 80 um wide and
180 um deep. On the north and east sides five supply pads lie within the
notch's span and no signal pad overlaps it, so the other eleven pads of those
sides are spaced over the remaining two thirds. Supply pads are also placed
where a side faces ``training``, so that few signal pads face the partition.
Core supply pads stay off the sites next to the corners. The pads of each
side are listed below in order, from south to north on the west and east
sides and from west to east on the north and south sides. Their positions
are given in the integration notes.

The west side holds the sample input.

=============  ==============================================================
Stretch        Pads
=============  ==============================================================
whole side     ``smp_data[0]`` to ``smp_data[5]``, ``smp_clk``,
               ``smp_data[6]`` to ``smp_data[9]``, ``smp_sync``,
               ``smp_valid``, VSS, VDD, IOVDD
=============  ==============================================================

The north side holds the reset, the status outputs and the register port.

=================  ==========================================================
Stretch            Pads
=================  ==========================================================
west two thirds    ``rst_n``, VDD, VSS, IOVDD, IOVSS, ``sts_irq``,
                   ``sts_lock``, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``,
                   ``spi_sclk``
notch's span       VDD, VSS, VDD, IOVDD, IOVSS
=================  ==========================================================

The east side holds eleven FEC outputs below the notch.

=================  ==========================================================
Stretch            Pads
=================  ==========================================================
below the notch    ``fec_soft[4]`` to ``fec_soft[7]``, ``fec_clk``,
                   ``fec_decision[0]`` to ``fec_decision[2]``,
                   ``fec_seg_sync``, ``fec_field_sync``, ``fec_valid``
notch's span       VSS, VDD, VSS, IOVDD, IOVSS
=================  ==========================================================

The south side holds the scan pads, the clock and the other four FEC outputs.

=============  ==============================================================
Stretch        Pads
=============  ==============================================================
whole side     ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[3]``,
               IOVSS, ``clk``, ``scan_out[0]`` to ``scan_out[3]``,
               ``fec_soft[0]`` to ``fec_soft[3]``
=============  ==============================================================

This gives 46 signal pads and 18 supply pads: five VDD, five VSS, four IOVDD
and four IOVSS. ``clk`` sits between the scan inputs and outputs near the
middle of the south side. Every output pad drives 10 pF. The output pads' own
Liberty limit is 2.1 pF, so their outside pins are listed under the sign-off
macro pin limits with that reason.

5 Units and memories
====================

The units are listed in this table. Their cell counts are given in
section 16.

==================  ==========================  ========  =============================================
Unit                Module                      Level     Function
==================  ==========================  ========  =============================================
Sample port         ``sample_port``             iloilo    capture in ``smp_clk``, crossing into
                                                          ``clk``, slot alignment, watchdog, segment
                                                          and field counters
Training estimator  ``training``                training  field sync search, capture, 16-lane PN511
                                                          correlator, two-path search
Feedforward filter  ``feedforward``             iloilo    32 taps at T/2, 4 multiply-accumulate lanes,
                                                          sign-error LMS
Feedback filter     ``feedback``, ``slicer``    iloilo    4 windows with shadow decisions, 16 lanes,
                                                          sign-error LMS, delay line, slicer
Preload store       ``preload_store``           iloilo    two tap images, arbitration between tracker
                                                          and register port
Path tracker        ``path_tracker``            iloilo    main-path weight, swap, save and reload
Register port       ``spi_target``,             iloilo    SPI mode 0 target, registers, memory access
                    ``register_file``
Clocks, FEC port    ``clock_reset``,            iloilo    divider, forwarded clock, reset
                    ``fec_port``                          synchronizers, test clock muxes, output
                                                          registers
==================  ==========================  ========  =============================================

SRAMs, clock gates, synchronizers and clock muxes are instantiated only
through the wrapper modules in ``rtl/``.

The six SRAMs are the kit's single-port macros shown below.

===================  =================================  ================  ========  =================================
Memory               Kit macro                          Size (um)         Level     Use
===================  =================================  ================  ========  =================================
Capture A and B      RM_IHPSG13_1P_512x32_c2_bm_bist    416.64 x 191.34   training  1024 pairs, one pair a word
Channel estimate     RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34   training  1024 lags, two a word
Delay line           RM_IHPSG13_1P_512x16_c2_bm_bist    236.8 x 191.34    iloilo    1024 decisions, two a word
Preload image A, B   RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36    iloilo    one tap image per reference path
===================  =================================  ================  ========  =================================

At the slow corner a read takes 6.25 to 6.6 ns after the clock (5.2 ns for
the 64x64), which leaves about 2 ns of the period after derating and
uncertainty. Every SRAM's read data is therefore registered beside the macro
with no logic in between, and every macro input comes from a register beside
it. Unused BIST inputs are tied inactive and A_DLY is tied to 1, as the
macro datasheet asks. Estimates that rest on these macro models are marked as
such wherever they are reported.

6 Number formats
================

All arithmetic is two's complement and every product is exact. Shifts to the
right are arithmetic and round towards minus infinity. ``sat(v, w)`` limits v
to the range of a signed w-bit number.

The formats in the table below are fixed for the RTL and the reference model.

==================  =====  ==================================================
Quantity            Bits   Meaning
==================  =====  ==================================================
sample x            10     signed integer, -512 to 511
FF coefficient c_k  16     signed, 8192 is a gain of 1.0 (main tap reset value)
FB coefficient b_j  16     signed, y units per decision level
FB accumulator B_j  22     b_j followed by 6 fraction bits, b_j = B_j >> 6
decision code       3      code q gives the level a = 2q - 7 (-7 to +7, odd)
FF sum F(n)         24     (sum of c_k x) >> 7
window sum W_w(n)   24     sum of b_j a over the window's 24 taps
equalizer out y(n)  27     F(n) + P(n) + b_1 a(n-1)
soft value          8      sat(y >> 8, 8)
==================  =====  ==================================================

In y units the level a sits at a * 2048. A gain of 1.0 on a sample of
a * 32 therefore gives the level exactly. A window's sum is
19 + ceil(log2(``FEEDBACK_TAPS``/4)) bits wide, 24 at 96 and 128 taps and 25
at 160, so no sum wraps (40 x 32,768 x 7 = 9,175,040 needs 25 bits).

7 Symbol-level behaviour
========================

This section defines the output stream exactly. The reference model in
``model/`` follows it bit for bit, and the RTL must match the model's stream
of valid output symbols.

7.1 Pairs and symbols
---------------------

Samples arrive in pairs. Pair n holds x(2n) and x(2n+1). The pair whose first
sample carries ``smp_sync`` = 1 starts a segment of 832 pairs. The decision
made from pair n is the estimate of the symbol carried by pair n - 1, because
the feedforward main tap lies one symbol behind the newest pair
(``MAIN_TAP_DELAY`` = 1, reset main tap at k = 2). Decision n therefore leaves
with the sync flags of pair n - 1, which are delayed by the same symbol.

7.2 Feedforward filter
----------------------

``F(n) = (sum over k = 0..31 of c_k(n) * x(2n + 1 - k)) >> 7``, with tap 0 on
the newest sample. The reset image sets c_2 = 8192 and every other tap to 0.
Samples from before pair 0 of an alignment count as 0, so
``F(0) = (c_0 x(1) + c_1 x(0)) >> 7``.

7.3 Feedback filter and slicer
------------------------------

Window w (0 to 3) holds ``WINDOW_TAPS`` = 24 taps b_{w,j} at the delays
``s_w + j``, where s_w is its start delay. Windows are in increasing order
without overlap, ``s_{w+1} >= s_w + 24``, and the last tap lies within the
span, ``s_3 <= 1001``. The reset starts are 1, 25, 49 and 73, and every reset
coefficient is 0. The host must write starts that meet these rules into an
image. The tracker does not check them.

The RTL takes any start of window 0 from 0 to 1023, and a start of 0 acts as
1. Only window 0 has bypass registers for the three newest decisions, which
are not yet in the delay line, so windows 1 to 3 need a start of 5 or more.

``P(n)`` is the sum of ``b_{w,j}(n) * a(n - s_w - j)`` over every tap whose
delay ``s_w + j`` is 2 or more. The tap at delay 1 (window 0, j = 0, only when
s_0 = 1) is added at the slicer: ``y(n) = F(n) + P(n) + b_1 * a(n - 1)``.
A decision that was not produced since the last alignment counts as 0, so in
the first symbol of an alignment ``P`` and the delay-1 product are 0.

The slicer gives ``q(n) = clamp(floor(y / 4096) + 4, 0, 7)``, the level
``a(n) = 2 q(n) - 7``, the error ``e(n) = y(n) - 2048 a(n)`` and its sign
``g(n) = +1`` when ``e(n) >= 0``, else ``-1``. The soft value is
``sat(y(n) >> 8, 8)``.

7.4 Sign-error LMS
------------------

Both filters adapt with an error delay of ``LMS_DELAY`` = D = 2 symbols. The
coefficients used for symbol n are the ones after the update of symbol n - 1:

* ``c_k(n+1) = sat(c_k(n) - g(n-2) * (x(2(n-2) + 1 - k) >> mu_ff), 16)``
* ``B_{w,j}(n+1) = sat(B_{w,j}(n) - g(n-2) * (a(n - 2 - s_w - j) << mu_fb), 22)``

mu_ff (0 to 15) and mu_fb (0 to 8) are register fields. An update is skipped
(the coefficient kept) while the filter's LMS enable bit is 0, while the
stream is not locked, and for the first D + 1 symbols after an alignment
(n = 0, 1 and 2). The feedforward update of symbol n also needs pairs n - 3
to n of the alignment to have been strobed. Decisions counted as 0 give an
update of 0. The feedforward filter keeps the newest 32 + 2D = 36 samples,
and each window keeps the D + 1 decisions beyond its last tap that the update
reads. The enable bits and both step sizes are sampled with the pair strobe
of symbol n and govern the update of symbol n, and a symbol that has a strobe
is locked, so its update is made even if the lock is lost before the update
is written.

Because samples have 10 bits, mu_ff of 9 or more gives feedforward steps of
0 and -1 only, and mu_ff = 6 gives steps of -8 to 7. Each feedback
coefficient is held as a 22-bit accumulator B, whose upper 16 bits are the
coefficient b used in the products. Loading an image sets B to the image's b
with zero fraction bits, and saving writes b. The 6 fraction bits were set
by run 002. On the workload case, from output symbol 3000 to the end, the
model made 5,665 decision errors without fraction bits and 16 with 6, at
mu_fb = 0 and at mu_fb = 2 alike.

7.5 Alignment, lock and watchdog
--------------------------------

The slot counter is aligned so that the first sample of a pair is taken in
slot 5 and the second in slot 0. A second sample is accepted in slots 9 to 1,
which covers the one-cycle uncertainty of the crossing, and the pair is
strobed from slot 1 (``pair_strobe`` in slot 2). The first toggle that the
crossing sees after a datapath reset is dropped, because its data may be
changing.

Alignment only holds the slot counter, so a phase of ``fec_div`` is
lengthened and never shortened. While the port searches, a sample that falls
2 or 3 cycles off slot 0 or 5 holds the counter for that many cycles, and a
sample within one cycle of them holds it not at all. A sync sample holds the
counter for (slot - 5) mod 10 cycles, at most 6, and a sync at an offset of
9 is one cycle early and needs no hold. A sync at an offset of 7 or 8 cannot
reach slot 5 in time and is not used. It can only be the first sample after
``smp_clk`` starts. The pair of a used sync is pair 0 of a new alignment.
While the decision of a strobed pair waits for its launch, a hold is made in
slot 9 instead (section 10.5).

While the stream runs, a sync is expected when no half pair waits and the
last strobed pair was pair 831. Every other sync with ``smp_valid`` = 1
starts a new alignment at that sample (a relock, for example one sample
later), and a half pair that was waiting is dropped. The last complete pair
before it is processed normally. A relock has the effect of an alignment
below, and ``fec_valid`` is 0 for its pair 0, but it does not raise the lock
lost interrupt.

The stream is locked from the arrival of a sample with ``smp_valid`` = 1
until one of the following, which lose lock:

* a sample arrives with ``smp_valid`` = 0,
* no sample arrives for 7 core cycles (the watchdog, so a stopped
  ``smp_clk`` is seen within two missing samples),
* a pair is not complete at its strobe slot,
* the first sample of the next pair arrives before the strobe.

A second sample with ``smp_valid`` = 0 that arrives in the strobe slot is
not strobed, and lock is lost at that sample. One that arrives there in the
two cycles after a sample reset takes effect had its flag cleared by the
reset while it crossed. It is strobed as valid, and lock is lost in the
cycle of its strobe (interface specification, cases 29 to 32). The port
cannot tell such a sample from one that came with ``smp_valid`` = 0, so the
latter is also strobed in those two cycles.

``locked`` can be 1 while the port is not aligned. A loss of lock gives a
one-cycle ``lock_lost`` pulse when the stream was locked. On loss of lock,
``fec_valid`` falls, LMS and the tracker freeze, the running training field
is discarded, and the port waits for the next pair marked by ``smp_sync``
with ``smp_valid`` = 1, which is pair 0 of the new alignment. A half pair
that was waiting is dropped.

On alignment the sample history, the window decision histories and the delay
line's contents count as 0, the segment counter restarts unloaded, and the
running training field is discarded unless the last strobed pair was pair 831
(section 8.3). Coefficients, window starts, the tracker's weight, reference
path and pending requests are kept. A save and load sequence that was running
continues with the pairs of the new alignment.

The symbol flags (``symbol_valid``, ``symbol_seg_sync``,
``symbol_field_sync``) are registered at every slot 1 edge that is not held,
from the pair strobed at that edge, and are cleared when no pair was strobed.
``fec_valid`` is therefore 1 once for each pair from pair 1 of an alignment
on, and falls at the first output after a missing pair. The decision of the
last strobed pair still leaves with ``fec_valid`` = 1.

7.6 Segment and field counters
------------------------------

The sample port numbers pairs within the segment (0 to 831, from the pair
marked by ``smp_sync``) and segments within the field, modulo the register
``field_length`` (6 to 313 in service, values below 6 act as 6). A segment
number wraps to 0 when the number plus 1 is ``field_length`` or more. The
segment number starts at 0 with the first segment of an alignment, so
``swap_segment`` counts from there until the first strobe.

The field sync strobe from ``training`` is taken only while the port is
aligned. The running segment, the one holding the last strobed pair, is
renumbered as segment 0 from the next pair strobe. The strobe also sets
``field_loaded``, which is cleared at pair 0 of an alignment and by a
datapath reset. ``pair_field_start`` marks pair 0 of segment 0 and
``pair_last_segment`` every pair of the last segment, whose number plus 1 is
``field_length`` or more, both only once the counter has been loaded.
``fec_seg_sync`` is 1 with the decision of the first symbol of every
segment, ``fec_field_sync`` with the first symbol of segment 0 once the
field counter has been loaded.

The strobe comes in slot 4 of symbol 514, after the search sum of pair 514,
and takes effect from pair 515 of the same segment. The field sync segment in
which the counter is first loaded therefore carries no ``fec_field_sync``,
and the flag appears from the next field on.

8 Training estimator
====================

8.1 PN511 and field sync search
-------------------------------

The field sync segment carries the PN511 of ATSC A/53 Part 2, section
5.3.2.1, whose generator is X^9 + X^7 + X^6 + X^4 + X^3 + X + 1 with the
pre-load 010000000 in the standard's notation. Chips 0 to 510 lie in the
symbols 4 to 514 of the segment, chip 1 as the level +5 and chip 0 as -5.
The estimator makes the chips with a 9-bit register r, started at
0b000000010. Each step outputs chip r[8] and shifts in
``r[8]^r[7]^r[5]^r[4]^r[2]^r[1]`` at bit 0. The first 32 chips, as a check
of the generator, are 0000 0001 0111 1111 1100 1010 1010 1110.

For every segment the estimator forms ``S = sum over i of p(i) * sgn(x(2(4+i)))``,
with p(i) = +1 or -1 and ``sgn(x) = +1`` for x >= 0. The segment is the field
sync segment, and the strobe is sent, when S is at least the register
``search_threshold``, taken as unsigned. S is odd, so bit 0 of the threshold
never changes the outcome, and a threshold above 511 never finds a field
sync. The search runs in every segment, also once the counter is loaded, so
a later strobe reloads it.

The reset value of ``search_threshold`` is 150, derived from the model's
streams. In those the even sample lies halfway between two symbols, so a
clean field sync segment gives S of about 255, and a second path of equal
level (a 0 dB echo) decides the sign of many even samples.
``scripts/search_sums.py`` runs the model's search over 340 streams with a
0 dB echo 20 to 480 symbols behind and noise of 0 to 2 LSB. Their 1,020
field sync segments give S of 147 to 261 (mean 204, 1st percentile 167),
and their data segments a standard deviation of 22.4. A threshold of 150
finds 99.8% of those field syncs. A missed one delays only the first load
by a field, since a loaded counter keeps running. It lies 6.7 standard
deviations above random data, which gives one false strobe in about 76 days
at 12,935 segments per second if the sums of data segments are taken as
Gaussian. A false strobe renumbers the segments until the next field sync.

8.2 Capture and correlation
---------------------------

Once the field counter is loaded, the estimator captures 1024 pairs (2048
samples) in every field, starting ``capture_lead`` pairs before symbol 4 of
segment 0. A lead of 0 to 4 starts at pair 4 - ``capture_lead`` of segment 0.
A lead of 5 to 836 starts at pair 836 - ``capture_lead`` of the last
segment of the previous field (section 7.6), and a lead above 836 acts as
836.
Capture A holds pairs 0 to 511 and capture B pairs 512 to 1023, one pair a
word: the even sample in bits 9:0, the odd one in bits 25:16, neither
sign-extended, and the other bits 0.

The estimator then forms, on 16 lanes,
``r(L) = sum over i = 0..510 of p(i) * x(L + 2i)`` for L = 0 to 1023, and
writes r(L) as a 19-bit sum sign-extended to 32 bits into the channel
estimate, lags 2m and 2m+1 in word m (bits 31:0 and 63:32). The PN511 of the
first path starts at lag 2 ``capture_lead``, so a lead above 511 leaves it
outside the lags.

The capture takes 10,240 core cycles, the correlation 33,152 (64 passes of
518) and the two-path search about 2,060, so the report strobe comes 45,453
core cycles after the capture starts, 3,522 pairs after the last captured
pair. The model makes the report at 3,600 pairs and stops on a capture
that starts between 3,450 and 3,600 pairs, so a test case must not place a
swap point or the next capture in that span after the last captured pair.

8.3 Two-path search and report
------------------------------

Path A is the lag of the largest ``|r(L)|``, path B the lag of the largest ``|r(L)|``
with ``|L - A| >= min_separation``, the lowest lag winning a tie. Both passes
compare the full 18-bit magnitude. If no lag qualifies for path B, the
report gives path A twice. The report gives the earlier path first: lag (10
bits) and magnitude ``|r| >> 2`` (16 bits) of each, 52 bits in all, with a
strobe. The bit layout is given in this table.

=======  =====================
Bits     Field
=======  =====================
51:42    early lag
41:26    early magnitude
25:16    late lag
15:0     late magnitude
=======  =====================

The report is 0 after reset and is held until the next report strobe. A field
is dropped, with one ``report_unfinished`` pulse and no report, when the
stream is not locked in any cycle of its capture or correlation, when the
port realigns (a segment starts after any pair other than pair 831), or when
a new capture starts during its correlation. A loss of lock during the
two-path search does not drop the field.

With ``field_length`` 6 a field holds 49,920 core cycles. The report comes
before pair 4,550 - ``capture_lead`` of the field and the next capture starts
at pair 4,996 - ``capture_lead``, so every lead leaves 446 pairs of margin.
This is why a field has at least 6 segments.

9 Path tracker and preload images
=================================

9.1 Weight and swap requests
----------------------------

The tracker keeps the main-path weight w (8 bits, reset 0) and the reference
path (0 for the earlier path, reset 0). It takes every report that comes
while the stream is locked and that is not flagged unfinished, and a report
taken in sections 9.3 and 9.4 is one of these. A report that comes while the
stream is not locked still loads the report registers, ``report valid`` and
the ``report`` interrupt, but the tracker ignores it for the weight, the
lags of the check at S and the lag of the header save. On each report taken
it computes ``share = min(255, floor(256 * m_late / (m_early + m_late)))``
(0 when both are 0) and ``w = w + ((share - w) >> weight_rate)``. The new
weight is registered 11 core cycles after the report strobe. While
``tracker_enable`` is 1, the tracker requests a swap when the reference is 0
and ``w >= threshold_high``, or when the reference is 1 and
``w <= threshold_low``. The request is one pulse, in the cycle in which the
new weight is registered, so enabling the tracker or moving a threshold
requests nothing until the next report taken. ``tracker_enable`` gates only
these requests, not the weight.

A swap never changes the symbol numbering, which stays on the earlier path.
It changes taps and window starts only.

9.2 Images
----------

Image A belongs to path 0 and image B to path 1. Each image has a header word
(word 63): bit 63 valid, bits 57:48 the path lag the image was built for, and
bits 39:0 the four window starts (window w in bits 10w+9:10w). Words 0 to 7
hold the feedforward taps (word k holds c_{4k} to c_{4k+3}, c_{4k} in bits
15:0). Words 8 + 6w + k (k = 0 to 5) hold window w's taps 4k to 4k + 3, in
general words 8 + ``WINDOW_SLOTS`` w + k with ``WINDOW_SLOTS`` =
``FEEDBACK_TAPS``/16. Words 32 to 62 are not used by the die. The host writes
the images over the register port.

The preload store keeps a copy of each header's defined fields. Both copies
are read back from the images in the first cycle after every reset, so an
image keeps its header through a datapath reset.

9.3 Commands and checks
-----------------------

The tracker holds three pending request bits: load image A, load image B and
swap. A COMMAND write sets one pending bit for each data bit that is 1, and a
tracker request sets the swap bit. A request is served at the next swap point, the
strobe of the first pair S of segment ``swap_segment``, at which no sequence
is running. When several are pending, the lowest bit is served and the
others wait for a later swap point.

At S the tracker checks the image that will be loaded: the image of the other
path for a swap, the named image for a load command. The sequence is not made,
and the ``image_stale`` bit of IRQ is set, when the image's valid bit is 0, or
when a report has been taken since the last ``rst_n`` or datapath reset and
the header lag differs from the reported lag of that image's path by more
than ``lag_tolerance``. A refused request is dropped. A served request sets
the reference path to the loaded image's path at S.

9.4 Save and load sequence
--------------------------

A swap or a load command starts at symbol S. The sequence is given in the
table below, with T_w = S + 6 + 40 (w + 1) = S + 46 + 40w.

==================  =========================================================
Symbol of pulse     Action
==================  =========================================================
S                   the reference path changes and ``sequence busy`` rises,
                    and a swap saves the feedforward words used in symbol S
S + 1 + w           a swap saves window w's words, those used in symbol
                    S + 2 + w
S + 4               a swap writes the saved image's header: valid, its
                    path's lag in the last report taken (the old header lag
                    when the tracker has taken no report since ``rst_n`` or
                    the last datapath reset, as in the check of section
                    9.3), each window start as held (a start of 0 stays 0),
                    and bits 62:58 and 47:40 as 0
S + 5               the feedforward words are loaded, and symbol S + 6 uses them
T_w - 34            window w's shadow history starts to fill from its new
                    start
T_w - 2             window w is loaded, and from symbol T_w it uses its new
                    start, the shadow history and the image's coefficients
S + 165             last symbol of the sequence (T_3 - 1)
==================  =========================================================

The values saved are the coefficients used in the named symbol, before its
LMS update. A loaded coefficient replaces the result of the update of the
symbol before it takes effect, and the update of the following symbol works
on the loaded value. ``sequence busy`` is 1 from the cycle after the strobe
of S to the strobe of S + 165. A request made during the sequence waits for
it to end. During the sequence the windows that have moved and those that
have not may overlap, and each tap is summed at its own delay.

10 Schedule and latencies
=========================

10.1 Unit boundaries and the slot schedule
------------------------------------------

Every unit in ``clk`` works to the global slot counter of the sample port.
The port and signal names below are those of ``rtl/iloilo.sv``. The cycle
numbers of the decision loop count clock edges from the edge that registers
decision n - 1, which is the edge at the end of slot 8.

=======================  =============================================================
Signal                   Timing
=======================  =============================================================
``slot``                 0 to 9, reset by ``rst_n`` alone, and held, never skipped,
                         when the port realigns
``pair_strobe``          one cycle in slot 2 for each pair n of an aligned, locked
                         stream, with ``pair_x0``, ``pair_x1`` and the pair flags
                         valid from it until the next strobe
``pair_first``           with the strobe of pair 0 of an alignment, and clears the
                         feedforward history and the partial sum of its symbol
``ff_sum``               F(n), registered at the end of slot 6 (``ff_sum_valid`` high
                         in slot 7); word k of the taps is read in slot
                         (13 - k) mod 10
y(n)                     registered at the end of slot 7 (cycle 9)
``decision_valid``       one cycle in slot 9, only for strobed symbols, while
                         ``decision_code``, ``soft_value`` and ``error_sign`` of
                         symbol n are registered at the end of slot 8 (cycle 10)
                         and held for the symbol
``error_sign``           1 when e(n) < 0 (g = -1)
``symbol_*``             flags and validity for the decision of pair n, registered
                         at the slot 1 edge that strobes pair n and held for the
                         symbol
``field_strobe``         slot 4 of symbol 514 of the field sync segment
``fec_div``              high in slots 5 to 9 and low in slots 0 to 4, with the FEC
                         output registers capturing at its fall, which begins slot 0
=======================  =============================================================

The path tracker drives the save and load sequence with pulses that come
together with ``pair_strobe`` of pair n. At most one bit of
``fb_window_load`` and one of ``fb_save_window`` is 1 at a strobe, and the
filter takes the lowest window if there are more. A window load whose next
strobe does not come, because lock was lost or a relock dropped the half
pair, stays pending and is made at the next strobe, which is pair 0 of the
next alignment. This rule came with release 2.1 and is made by the RTL from
release 3.0 on. Window w then takes the image's taps and the
new start, which the alignment keeps. The path tracker does not repeat a
load (interface specification, case 23), so a dropped load would leave the
window on a start and taps that the tracker no longer follows. The image's
words are read again in every symbol while the load is pending. Pair 0
makes no feedback sum and no update, so its outputs are those of a load
made at the missing strobe. Release 2.0 dropped the new start but wrote the
taps.

=========================  ===========================================================
Pulse at pair n            Meaning
=========================  ===========================================================
``ff_save``                write the feedforward words c(n) (words 0 to 7)
``fb_save_window[w]``      write window w's words used in symbol n + 1
                           (words 8 + 6w to 13 + 6w)
``ff_load``                image words 0 to 7 replace c(n + 1), and symbol n makes
                           no feedforward update
``fb_shadow_begin[w]``     window w's shadow history fills from ``fb_new_start``
                           from symbol n on (n = T_w - 34)
``fb_window_load[w]``      window w uses the new start, its shadow history and the
                           image's taps from symbol n + 2 (n = T_w - 2)
``header_save``            write ``header_word`` to word 63 of the saved image
=========================  ===========================================================

The shadow history is complete when the load pulse comes at least
``WINDOW_TAPS`` + 1 = 25 symbols after the begin pulse. The tracker leaves 32.

A unit reads an image word with ``image_read_request`` and
``image_read_address`` (0 to 63). The preload store returns it on
``image_word`` three cycles later, from the image that ``load_image`` selects.
A unit writes a saved word with ``save_request``, ``save_address`` and
``save_word``. The feedforward filter and the feedback filter never request
in the same symbol. Each image serves, in this order of priority: the header
read after a reset, a save, a header write (in the first cycle without a
save), a sequence read, and the register port, which is served only while
no sequence runs.

A memory port of the register port (``*_mem_request``, one cycle) is answered
by ``*_mem_done`` (one cycle) with the read data held until the next request.
The answer comes 4 cycles after the access is issued to the memory.

The register port takes one memory command at a time. STATUS ``memory busy``
is 1 from the cycle after a memory command that makes an access takes
effect to the cycle of that access's ``*_mem_done``, and the MEM registers
ignore host writes meanwhile. A MEM_COMMAND write in that span makes no
access and sets the ``memory refused`` bit of IRQ, which drives ``sts_irq``
when ``irq_enable`` is 1, so that a host which writes commands without
polling ``memory busy`` sees the lost command. The interface specification
gives the registers in section 3 and the cases of a busy port in section
5.4 (cases 11a to 11d).

10.2 Decision loop
------------------

Each decision enters the next symbol's sum exactly 10 cycles after it is
registered. Only the delay-1 tap closes within one symbol. The lanes form
``P(n)`` from decisions that are at least two symbols old. The loop is given
cycle by cycle below, counted from the edge at the end of slot 8 that
registers d(n-1).

=====  ======  ==============================================================
Cycle  Edge    Step
=====  ======  ==============================================================
0      slot 8  d(n-1) registered at the slicer
1      slot 9  delay-1 product b_1 a(n-1) selected from the multiples of b_1
2 - 6  0 - 4   lane sums of ``P(n)`` from d(n-2) and older (below)
7      slot 5  ``P(n)`` loaded at the slicer with the delay-1 coefficient, three
               cycles after the strobe of n (from release 2.1, as an enable on
               the registers of ``P(n)`` in release 3.0)
8      slot 6  ``F(n)`` registered at the slicer (and ``P(n)`` in release 2.0)
9      slot 7  y(n) = F(n) + P(n) + b_1 a(n-1) registered
10     slot 8  d(n), soft value and error sign registered
=====  ======  ==============================================================

The lane path for ``P(n)`` starts from d(n-2) and has 18 cycles available.
At 96 taps each window's 4 lanes take ``WINDOW_SLOTS`` = 6 slots.

==============================================  =========
Step                                            Cycles
==============================================  =========
decision broadcast with one station             2
window shift                                    1
lane slots                                      6
window sums                                     1
station to the slicer                           1
final sum                                       1
total, against 18 available                     12
==============================================  =========

10.3 Input to output
--------------------

A symbol's last input sample must leave the pads as its decision within 24
core cycles. The path is counted from the ``smp_clk`` edge that captures the
second sample of the symbol's pair to the ``clk`` edge at which the FEC
outputs carrying its decision change. No held slot falls in this path
(section 10.5). The testbench takes the pair of a segment sync and the
output with ``fec_seg_sync`` = 1.

==========================================================  ========
Step                                                        Cycles
==========================================================  ========
the next pair's second sample, which the main tap needs     10
pad to ``pair_strobe`` (toggle synchronizer and capture)    3 to 4
``pair_strobe`` in slot 2 to the decision in slot 8         7
FEC output register at the ``fec_div`` fall                 1
total, against 24                                           21 to 22
==========================================================  ========

The workload run measures 22 cycles. FEC outputs change on the falling edge
of ``fec_div``, half a period before ``fec_clk`` rises at the pins, so the
40 ns output delay leaves about 6 ns and hold has half a period. Every
station added later comes out of the spare cycles shown above: 2 in the
input-to-output path and 6 in the lane path.

10.4 Delay line
---------------

The delay line holds decision n of the alignment (counted from the pair that
``pair_first`` marks, modulo 1024) in word (n mod 1024) >> 1, bits 7:0 for an
even n and bits 15:8 for an odd one. Each byte is written as 1 (valid), four
0 bits and the 3-bit code. A pair is written in slot 0 of the symbol after
its odd decision. Contents written before the alignment count as 0, through a
saturating count of the decisions made since it.

Each window reads one word every second symbol into a holding register,
which lets the read fall in either of two symbols. The accesses of a symbol
are given in this table.

==========  ===============================================================
Slot        Access
==========  ===============================================================
0           write of the last decision pair, in the symbol after its odd
            decision
4           read for window 0 in even symbols, window 2 in odd ones
5           read for window 1 in even symbols, window 3 in odd ones
6 + w       read for window w while its shadow history fills
other       register port read
==========  ===============================================================

This gives at most 3 accesses a symbol in ordinary operation and 4 while a
shadow fills. A register port read is answered 4 cycles after it is served.

10.5 Held slots
---------------

The slot counter is held only while the sample port aligns (section 7.5). A
search asks for a hold of 2 cycles in slot 2 or 7 and of 3 cycles in slot 3
or 8, and a sync that starts an alignment asks for 1 to 6 cycles in slot 6,
7, 8, 9, 0 or 1. The hold is made in the slot that asks for it, except
between a strobe and the launch of its decision, the ``fec_div`` fall at the
end of the first cycle of slot 9, where no hold is made. A hold asked for in
slots 2 to 8 in that span is made in slot 9 instead, for the same number of
cycles, so the samples after it fall in the same slots as after a hold made
at once, and a later request replaces it. Slots 4 and 5 are never held.
Every hold is followed by pair 0 of a new alignment before any other strobe.
A hold can therefore act only on the updates of the last strobed pair, whose
decision has already left, and on the state that an alignment keeps:
coefficients, window starts and image loads.

A held slot acts once, in its first cycle. In the cycles that repeat it, no
unit writes or saves a coefficient word, takes update samples, clears its
count of received pairs or raises a valid flag, and no product read in them
is accumulated. Work that runs for a fixed number of cycles is tied to the
event that started it and not to the slot. The units that act by slot
behave as given in this table.

=======================  ==========================================  ===========================================
Unit                     Work                                        In a held slot
=======================  ==========================================  ===========================================
feedforward lanes        each product carries whether its word was   every word of the symbol is accumulated
                         read in the first cycle of its slot, and    once
                         only those products are accumulated
feedforward load         the 8 image words are requested in the 8    every word is written to its own place
                         cycles after the strobe, and each is
                         written three cycles after its request,
                         by its index
feedback load            each read of slots 0 to 5 carries its       every word is written to its own place and
                         window and word to the station, where the   taken by the lanes only in its own slot, so
                         window writes it, and the lanes take it as  after a relock on the second sample of
                         an operand only in its own word's slot      T_w - 1 the first symbol of the new
                                                                     alignment uses the image's delay-1 tap
feedback passes          lanes count from the step, which follows    not affected
                         the strobe by one cycle
``P(n)`` at the slicer   loaded three cycles after the strobe with   not affected
                         the delay-1 coefficient (from release 2.1)
delay line               reads load the holding registers, and the   a repeated access reads or writes the same
                         write of slot 0 writes the last pair        word again, and the next alignment counts
                                                                     the contents as 0
LMS enables              taken with the strobe, which comes only     a pair whose strobe loses lock makes its
                         while the stream is locked                  update
``fec_div``              loaded from the slot of the cycle before    lengthens one phase
=======================  ==========================================  ===========================================

The late pairs of the interface specification (section 5.6, cases 29 to 32)
show a hold asked for right after a strobe and made in slot 9. The symbol
of such a pair is the specification's sum, and its updates are made. The
rule holds with LMS on and with feedback taps other than 0. That came with
release 2.1, by ECO 4, and the RTL of release 3.0 makes it. Release 2.0
missed it in two cases: F(0) after a sync hold that follows a feedforward
load with LMS on, and y(n) after slot 2 or 3 is held right after the strobe
of n with feedback taps other than 0. In release 3.0 a feedforward word
that comes back from its image before the slot that reads it takes no LMS
update, also as the multiplier's operand, and ``P(n)`` loads only with the
delay-1 coefficient. The relocks of its section 5.7 (cases 33 and 34) hold
slot 0 during an image load, and every loaded word reaches its own place.

11 Floorplan
============

11.1 Outline
------------

The core is an L in a square bounding box of side B. The north-east square
of side B/3 (the notch) holds no rows, grid or cells, and is kept for the
next revision's ADC and AGC block. The L's area is 8/9 B^2. Cells and SRAMs of
both levels fill 52% of the L's area, channels included, as measured by the
project's own floorplan check.

B is derived in this table from the synthesized cells of both levels after
the scan swap and the six SRAMs.

=============================================  ====================
Quantity                                       Value
=============================================  ====================
SRAM area (6 macros)                           455,832 um^2
cell area                                      815,968 um^2
content                                        1,271,800 um^2
L area at 52%                                  2,445,769 um^2
B = sqrt(9/8 x L area)                         1,659 um, set to 1,670 um
core, on the site and row grid                 1,670.40 x 1,666.98 um
L area of that core                            2,475,132 um^2
=============================================  ====================

Each side of the core is a whole number of thirds on the site grid (0.48 um)
and the row grid (3.78 um), so the notch corner falls on a site and a row.
Around the core lie a clearance of 60 um to the pads, the pads' depth of
180 um and an edge margin of 140 um (70 um for the bond pads and 70 um for
the seal ring). The resulting outline is given in this table, in um with the
die's lower-left corner at the origin.

=============================================  ==========================================
Item                                           Value
=============================================  ==========================================
core bounding box                              (380.16, 381.78) to (2050.56, 2048.76),
                                               1,670.40 x 1,666.98
notch (no rows, cells or grid)                 (1493.76, 1493.10) to (2050.56, 2048.76),
                                               556.80 x 555.66
L area                                         2,475,132 um^2
pad ring                                       180 deep, its inner edge 60 outside the
                                               core on every side, 16 pad sites a side
bond pads and seal ring                        70 and 70 outside the pad ring
die                                            2,431 x 2,429, 5,904,899 um^2
=============================================  ==========================================

In run 018 the placed design fills 51.6% of the L (1,276,606 um^2 of
cells and SRAMs of both levels, spare cells included). After the clock
trees, hold repair and antenna diodes, the routed design fills 53.8%
(1,330,407 um^2).

The preload images need 2 x 784.48 = 1,569 um side by side. With 15 um from
each core edge and 15 um between them, they take 1,614 um, which fits the
core's 1,670.40 um with 56 um to spare. The 15 um gap is kept because two
SRAMs closer than 3.2 um break the well rules between their buried layers.
Both images therefore stand on the south edge. Image B would go upright on
the west edge below ``training``, with its pins facing east, only in an
outline too narrow for both.

11.2 Regions
------------

The units are placed along the data flow, from the sample pads on the west to
the FEC pads on the east, as shown below.

========================  ============================================  ================================================
Region                    Contents                                      Reason
========================  ============================================  ================================================
north-west corner         ``training``, 862.08 x 623.70 um, set back    fed from the west pads and reports once a field,
                          60 um from the north and west edges           and the channels carry the nets of the pads that
                                                                        face it
west, below ``training``  sample port at the edge, feedforward filter   next to the sample pads
north strip               SPI target and register file, between         next to the north pads
                          ``training`` and the notch
centre and south          feedback windows 1 to 3 with their lanes,     between the images and the slicer
                          path tracker, preload store logic
south edge                preload images A and B side by side, 15 um    their bus rises straight into the windows, and the
                          apart and centred, pins facing north (MX)     south pads' nets cross them on Metal5 over 64 um
east, below the notch     slicer, window 0 and its lanes, delay line    the decision loop closes here
                          centred under the notch, pins facing south
                          (R0)
south-east                FEC port and divider                          next to the FEC pads
========================  ============================================  ================================================

Macros stand 15 um (twice their 7.5 um halo) off the core edges and the
notch. Inside ``training``, the 512x64 lies along the north edge with its
pins down, the two 512x32 lie side by side along the south edge (833 um of
the 862 um) flipped so their pins face up, and the logic fills the band
between them. SRAMs sit against a core edge or the notch wherever possible,
so that no bus has to cross them on Metal5. Every SRAM's pins face the logic
it serves, never another macro's back.

11.3 SRAM port registers
------------------------

Every SRAM input comes from a register and every read is registered with no
logic in between (section 5). These registers are found from the macro's
pins, through buffers and inverters only, and fenced in an exclusive region
along the macro's pin edge, just beyond its halo (``flow/scripts/
sram_regions.tcl``). Without the fence the placer drew the registers of
image B up to 1,300 um towards the logic at their far ends. A strip spans the
macro's width and is deep enough to hold its registers at 50% fill, with at
least 4 rows (15.12 um). For the delay line, 2,731 um^2 of registers over
236.8 um at 50% fill need 6.1 rows of 3.78 um, so its strip has 7 rows
(26.5 um). The floorplan check requires every port register to lie within
60 um of its macro.

The fences are given in this table, with the worst distance from each
macro to its registers in the final layout of run 018.

====================  ========  =========  =========  ==================  ==============
SRAM                  Level     Registers  Pin edge   Strip (um)          Worst distance
====================  ========  =========  =========  ==================  ==============
delay line            iloilo    43         south      236.8 x 26.5        28.0 um
preload image A       iloilo    136        north      784.5 x 22.7        22.7 um
preload image B       iloilo    136        north      784.5 x 22.7        22.7 um
channel estimate      training  139        south      784.5 x 22.7        24.1 um
capture A             training  63         north      416.6 x 22.7        24.1 um
capture B             training  63         north      416.6 x 22.7        24.1 um
====================  ========  =========  =========  ==================  ==============

12 Power grid
=============

Signals use Metal1 to Metal5. The grid uses TopMetal1 and TopMetal2, with
Metal1 rails in the rows and Metal5 stripes across each SRAM's Metal4 supply
pins. The grid's figures are given in this table.

==============================  ====================================================
Element                         Figure
==============================  ====================================================
core ring                       follows the L on TopMetal1 and TopMetal2, 10 um wide,
                                5 um spacing, 6 um from the core
straps of the top               6 um wide at a 76.8 um pitch, on both top layers
supply pad straps               one 10 um strap from each core supply pad to the ring
stripes over SRAMs              Metal5, 2 um wide at a 16 um pitch
straps of ``training``          TopMetal1, 4 um wide at a 50.4 um pitch
==============================  ====================================================

The partition has its supply pins on TopMetal1, and the top joins them from
TopMetal2.

Each core supply pad has one strap, as wide as the ring, from the nearest
ring wire of its net out to the pad. A pad's supply buses lie one behind the
other, so a strap enters the pad on the layer whose first bus is its own
(TopMetal2 for VDD, TopMetal1 for VSS), with a layer change just outside the
pad where needed. Where a pad strap overlaps a core strap of its own net, the
two share one via array cut with the ring via's rules, because two arrays
cut side by side break the TopVia2 spacing.

The static IR drop limit of 3% per rail is shared out between the levels,
because their drops add. The budget and the drops of run 018 are given in
this table.

============  ========  ==========  ==========================
Level         Share     At 1.20 V   Run 018, VDD / VSS
============  ========  ==========  ==========================
``iloilo``    2%        24 mV       0.563% / 0.564%
``training``  1%        12 mV       0.013% / 0.013%
total         3%        36 mV       0.563% / 0.564%
============  ========  ==========  ==========================

The total is the larger of the top's own worst drop and the sum of both
levels under the partition, where the top drops 0.239% (VDD) and 0.304%
(VSS). The drops are estimates. They are solved with ideal supplies at the
pads (the top) or at the supply pins (the partition), at the typical corner
with the power of the workload run, in which the SRAMs' power comes from the
kit's Liberty. The DC current in each pad and strap is checked by the
project's own script against the technology LEF's limits at the same power.
In run 018 the worst is 9.52 mA of 160 mA, in the TopMetal2 strap of the
VDD pad ``g_pad_vdd[4]``.

13 Clock tree
=============

13.1 Structure
--------------

The clock enters at the ``clk`` pad near the middle of the south side. The
tree is grown from the pad's core pin, with no root buffer and no bound on
the distance between its cells. Leaf clusters hold 8 sinks at most, the
kit's fanout limit, and the tree builder aims at a skew of 0.3 ns. The
coefficient registers are clock-gated one 64-bit word (four coefficients)
per gate, because each word is written once a symbol. Register groups that
load rarely and the port registers of the SRAM wrappers have gates of their
own, enabled by the group's load condition. The final netlists hold 80
clock gates at the top and 23 in ``training``. ``smp_clk`` drives only the
capture registers beside the west pads. ``fec_div`` drives the ``fec_clk``
pad and, through ``fec_capture_clk``, the FEC output registers beside the
east pads.

Release 3.0 builds the tree of the top with its leaves aiming at a clock
slew of about 110 ps (``-load_ratio 0.8``) in place of the libraries' 84
ps. On release 3.0's placement the stock aim built a tree of buffers where
release 2.0 had inverters, and that tree drew 0.40 mW more (4.80 against
4.40 mW in a trial layout of run 021), which left the die above its power
goal. At the tree estimate the aim of 110 ps took the tree from 3.72 to
2.95 mW.

Every tree cell is marked dont-touch before timing repair. Hold repair
otherwise resizes tree cells into delay cells, and once put 0.9 ns on the
root of the divided clock, which all of its registers then carried. Hold is
repaired on the data paths instead, to a margin of 0.15 ns at the fast
corner at the top and 0.1 ns in the partition. A margin of 0.1 ns at the
top had left only +0.031 ns at sign-off (run 008), most of the loss on the
SRAMs' inputs.

The register that makes ``fec_div`` and its clock buffer are placed at the
mean position of the FEC port's registers, after global placement and before
the legaliser (``flow/scripts/place.tcl``). In run 018 that position is
(1963.3, 787.6) um, below the notch and next to the east FEC pads, so the
divided clock does not cross the die. The tree builder still clocks the
divider register early, because it balances the divided clock's own leaves
and not its source. In shift mode the register is a scan register like the
rest and must meet the sign-off limit of 1.2 ns on the skew of port
registers. After the tree, ``flow/scripts/cts.tcl`` adds
sg13g2_dlygate4sd1_1 delay cells on its clock pin only while its arrival at
the slow corner lies more than 1.1 ns (``balance_gap``) before the mean
arrival of the other ``clk`` registers. In run 018 it stood 0.80 ns before
the mean on the placement estimate (1.336 against 2.137 ns), so no delay
cell was added. On the final SPEF it arrives at 1.223 ns, 0.78 ns before the
mean. The divided clock's nets are kept dont-touch, so that hold repair
never pads the divided clock itself. Where the register also continues a
scan chain, its scan data load is taken off the divided clock by a buffer
that stands beside the register. Left among its loads 550 um away, that
buffer made the divided clock 1.1 ns later in the first clean run of run
021 (3.919 ns).

13.2 Clock tree as built
------------------------

The tree of ``clk`` at the top in run 018 is described in this table, at the
slow and fast corners on the final SPEF (``make clock-tree``, reports
``build/iloilo/8_final_clock_tree_slow.rpt`` and
``build/iloilo/8_final_clock_tree_fast.rpt``). Latencies count from the
``clk`` edge at the port, for the 16 registers of ``fec_div`` too. The 86
clock pins that ``clk`` reaches only in the test modes are left out. The
project's target for the latency is 4 ns at the slow corner.

==================================  ==================  ==================
Figure                              Slow corner         Fast corner
==================================  ==================  ==================
register clock pins                 6,642               6,642
latency, minimum / mean / maximum   0.878 / 2.007 /     0.404 / 0.917 /
                                    2.079 ns            0.947 ns
skew, maximum minus minimum         1.201 ns            0.544 ns
spread, 1% to 99% of the sinks      0.131 ns            0.046 ns
depth, pad included                 5 to 14 cells       5 to 14 cells
``fec_div`` registers, latency      2.774 to 2.816 ns   1.230 to 1.265 ns
==================================  ==================  ==================

The mean latency at the slow corner is split by the class of each stage on
the clock path in the next table. A class's share is its delay summed over
every sink's path and divided by the number of sinks.

============================================  ==========  ============
Stage class                                   Mean (ns)   Cells a sink
============================================  ==========  ============
pad (``u_pad_clk``)                           0.480       1.00
tree                                          0.973       8.15
leaf                                          0.393       2.73
clock gate                                    0.158       0.81
root, trunk, test mux, divider, delay cell    0.000       0.00
other                                         0.002       0.00
total                                         2.007       12.69
============================================  ==========  ============

No root or trunk buffer stands between the pad and the tree, and the test
clock muxes lie on the other clocks' paths, not on that of ``clk``. The pad
takes 24% of the mean latency and the tree cells above the leaves take 48%
over about eight levels. The leaf level takes 20%, and the clock gates,
0.81 of them on an average sink's path, take 8%. The latest sink
(``u_register_file.search_threshold[8]``, 2.079 ns) sits behind the
register file's configuration gate, which has a small tree of its own below
it.

The 1% to 99% spread of 0.131 ns shows that nearly every sink is balanced.
The minimum latency and hence the skew belong to the clock pin of
``training`` (``u_training/clk``, 0.878 ns), which the tree builder reaches
early because the partition's own tree adds about 1 ns inside it (the clock
tree path of its Liberty view). The earliest top register is
``u_sample_port.held_data[8]`` at 1.081 ns. The latest ``clk`` register
(2.079 ns) and the ``fec_div`` registers (2.816 ns) both meet the 4 ns
target.

14 Scan
=======

There are four scan chains, balanced to within 1% in length, on the ports
``scan_in[3:0]`` and ``scan_out[3:0]``, with ``scan_en`` and ``test_mode``.
Flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after a first global placement. Chain 3 passes through
``training``, whose scan ports stand in its RTL, and is completed with
top-level registers to the common length. Shift runs at 25 MHz on ``clk``
with the constraints of the ``shift`` mode. The chains of run 018, as the
scan shift check traces them through the final netlists of both levels,
are given in this table.

=====  ============================================  ========
Chain  Content                                       Length
=====  ============================================  ========
0      top registers                                 1,957
1      top registers                                 1,957
2      top registers                                 1,957
3      1,087 registers of ``training``, then 869     1,956
       top registers
=====  ============================================  ========

The chains of release 3.0 in run 021 are 1,960, 1,960, 1,960 and 1,959
registers long, 1,087 of chain 3 in ``training``.

Each chain ends on a NAND with ``scan_en`` and an inverter of drive 8,
which drives its scan output pad, so the scan outputs read 0 in functional
mode and follow the chain ends in shift. The rule came with release 2.1 and
holds for the RTL of release 3.0. The layout adds the gates when it stitches
the chains and places each pair on the core row nearest its scan output pad
on the south side, fixed there before placement. The NANDs take
``scan_en`` from a buffer of their own beside the ``scan_en`` pad, and a
second buffer there drives every other load of ``scan_en``, so the gates do
not hang deep in the scan enable tree. The gate adds a path from
``scan_en`` to each scan output, which the shift mode times against the 16
ns budgets of both pads. With an AND of drive 1 fed from the tree, that
path missed its budget by 2.90 ns after the tree in a first trial of
release 3.0. Release 2.1 made the gate from a NAND and an inverter of the
spare cells of section 17, far from the pads, and its shift setup from
``scan_en`` to ``scan_out[3]`` fell to +0.915 ns (run 020); release 3.0
gives +1.685 ns (run 021).
Release 2.0 drove the pads from the chain ends, which switched 10 pF on
``scan_out[0]`` at 11.8 transitions per us in functional mode (section
18.6).

The spread between the chains is 0.05%, and the top holds 6,740 of the
7,827 scan registers. Every register of the design is on a chain except
the 111 spare registers of section 17, whose inputs and clock are tied low.
They are listed with their reason in ``flow/iloilo/off_chain.tsv``, and the
scan shift check fails on any other register that is on no chain. In run
018 the check counted every register of both levels and passed a pattern
through every chain.

Stitching by location joins the partition's scan output to
``u_spi_target.shift_out[11]`` in the north strip. Routing obstructions
over the notch keep that link and every other signal wire out of it
(integration notes, section 3.1), and in run 018 no signal net was routed
in the notch.

Chains 0 to 2 start at FEC port registers in the south-east, so their scan
input nets run up to 2,096 um from the pads west of ``clk`` (bus plan,
section 3). Routing lengthens such a net after the last hold repair, and
once took 0.33 ns of shift hold from ``scan_in[1]`` between the estimate
after the tree and sign-off. After the shift-mode hold repair,
``flow/scripts/shift_hold.tcl`` therefore adds sg13g2_dlygate4sd3_1 delay
cells ahead of the scan data pin of each top register behind a scan input
pad, until the pin's shift hold slack estimate is 0.5 ns
(``scan_input_hold_margin`` in ``flow/iloilo/config.tcl``). The cells come
out of about 15 ns of shift setup slack. The first registers of run 018 are
given in this table.

=====  ==============================================  ===================================
Chain  First register                                  Shift hold estimate
=====  ==============================================  ===================================
0      ``u_fec_port.fec_soft[1]``                      0.603 ns behind a hold repair cell,
                                                       no cell added
1      ``u_fec_port.fec_decision[0]``                  0.362 to 0.963 ns, one cell
2      ``u_fec_port.fec_decision[1]``                  0.419 to 1.020 ns, one cell
3      ``u_training/u_capture_b.write_data_q[29]``     inside the partition, timed through
                                                       its views of both modes
=====  ==============================================  ===================================

15 Long buses
=============

The buses expected to run over 600 um are listed below, with the stations
planned at first. Windows 1 to 3 read their decisions from the delay line, so
only window 0 takes the broadcast decision code. The bus plan gives every bus
of the routed top over 600 um with its measured length, layers, stations and
slack, and compares the stations with this table.

============================  ===================  ====================  ==========================  ====================
Bus                           Width                From                  To                          Stations
============================  ===================  ====================  ==========================  ====================
Preload reload                64                   preload images        coefficient words of all    1, then one buffer
                                                                         windows and the             tree per window
                                                                         feedforward filter
Preload save                  64                   lane read muxes       preload images              1
Delay-line read               16                   delay line            window heads                1
Decision and error broadcast  5                    slicer                window 0 (decisions),       1
                                                                         every window and the
                                                                         feedforward lanes (error)
Window sums                   4 x 24               windows               slicer                      1
Sync flags with each symbol   2                    sample port           ``fec_port``                1
Field sync strobe             1                    ``training``          sample port                 0
Feedforward sum               24                   feedforward filter    slicer                      1
Sample stream                 24                   sample port           feedforward filter,         0
                                                                         ``training``
Path reports                  52                   ``training``          path tracker                0
============================  ===================  ====================  ==========================  ====================

16 Sizing
=========

``FEEDBACK_TAPS`` is the sizing parameter, a multiple of 16 from 96 to 160.
The lane count stays at 16, so the slot count per symbol (6 to 10) follows
the taps and the throughput is unchanged. The rule was to set it to the
value that comes nearest 31,000 synthesized cells in all, and run 001 set it
to 96.

Run 001 counted the cells of both levels at the slow corner. Its counts are
given in this table against the planning estimates, which were made at 128
taps. Logic cells leave out buffers and tie cells, as the sign-off size figure
does.

=========================  ========  =========  =========  ======================
Unit                       Plan      128 taps   96 taps    96 taps, logic cells
=========================  ========  =========  =========  ======================
feedback with slicer       14,200    19,144     17,957
feedforward                5,300     8,511      8,574
preload store              400       1,707      1,708
path tracker               2,700     717        718
register port              2,200     1,531      1,510
sample port                700       522        521
clocks, FEC port, status   500       56         54
top glue                   (none)    534        564
``iloilo``                 26,000    32,722     31,606     26,847
``training``               5,000     4,936      4,919      4,018
both levels                31,000    37,658     36,525     30,865
=========================  ========  =========  =========  ======================

Even at 96 taps the design lies above 31,000 in all cells (36,525), and it
comes to 30,865 logic cells. Each tap adds about 55 cells, close to the
planned 50, while the feedback filter's 16 lanes (about 5,600 cells) and
history banks (about 2,800) are fixed cost. The feedforward filter's four
exact 16 x 10 multipliers and its 36-sample history explain its excess. The
6 fraction bits of the feedback accumulators add about 6 flops per tap (576
at 96 taps), which these counts do not hold.

17 Spare cells
==============

Spare cells let a later functional fix change metal and vias only. They
stand in 111 groups, which the placement stage adds after global placement
and repair, so that the legaliser places them with the rest of the design
(``flow/scripts/spares.tcl``). Each group holds the cells in the table
below. A NAND, a NOR and an inverter build any two-level function, while the
multiplexer, the XOR and the scan register with reset cover a changed
select, parity and a new state bit.

==========  ====================  =====  ================================
Kind        Cell                  Count  Use
==========  ====================  =====  ================================
flop        ``sg13g2_sdfrbpq_1``  1      state bit with scan and reset
mux2        ``sg13g2_mux2_1``     1      select
xor2        ``sg13g2_xor2_1``     1      parity, XNOR with the inverter
nand2       ``sg13g2_nand2_1``    1      logic
nor2        ``sg13g2_nor2_1``     1      logic
inv         ``sg13g2_inv_1``      1      logic, polarity
tielo_0, 1  ``sg13g2_tielo``      2      ties of the group's 15 inputs
==========  ====================  =====  ================================

Every cell must lie within 100 um of the centre of a group. The groups must
also reach the cells that the clock tree, repair and antenna fixes add
later, so the sites cover the rows, sampled every 5 um along their centre
lines, rather than the cells placed so far. The sites start on a triangular
lattice whose covering radius is 92 um, each lattice point moves to the
nearest row point, and sites are added at the farthest row point until
every point is within 92 um. The 8 um left to the bound absorbs
legalisation and the extent of a group, whose largest bounding box in run
018 is 53.28 x 26.46 um.

Every input of a spare is tied low through one of its group's two tie
cells, at most 8 inputs to a tie cell. Outputs are left open. The spare
register's clock is tied too, so it is off the clock tree and off the
chains. Spares are fixed and marked dont_touch, so that no repair sizes or
moves them. The spare map, with the location and contents of each group,
is part of the hand-off. The spare check's figures for run 018 are given in
this table.

==========================  ============================================
Figure                      Run 018
==========================  ============================================
groups                      111, 888 cells, all the same 8 cells
area                        14,500.7 um^2, 1.92% of the top's 757,201.7
                            um^2 of standard cells (spares in, fillers
                            out), within the check's band of 0.5 to 3%
reach                       92.9 um at most, from
                            ``u_feedback.g_window[0].u_window._5041_``
                            to group 26
tied inputs                 1,665, at most 8 on a tie cell
connected outputs           none of 666
placement                   all 888 spares FIXED
==========================  ============================================

17.1 Spares used
----------------

Release 2.0 uses no spare cell, and all 111 groups are whole. Release 2.1
uses 56 spare cells in 37 groups for ECO 4 (section 17.2): 35 mux2, 8
xor2, 5 nand2, 4 nor2 and 4 inv. No flop is used, and 76 to 111 spares of
each kind are left.

Release 3.0 makes the function of ECO 4 in its RTL and has no ECO, so its
layout uses no spare cell. Its groups are placed anew by the rule above, and
run 021 places 111 groups of 8 cells, 1.91% of the standard-cell area, with
every cell within 93.4 um of a group.

17.2 ECO 4 plan (release 2.1)
-----------------------------

This section is the record of release 2.1. Release 3.0 makes the same
function in its RTL, with the ID 0x1E0D, and is synthesized and laid out
anew, so none of the gates and moved pins below is in its layout. The
ECO's files (``eco/``, ``eco4.mk``, ``flow/eco4/`` and
``signoff/iloilo-eco4.toml``) and the make targets named below are those of
commit 6cedd20.

ECO 4 makes release 2.1 from the routed top of release 2.0 in metal only.
It mends the three misses of release 2.0 (sections 10.1 and 10.5), holds
the scan outputs at 0 in functional mode (section 14) and sets the ID to
0x1E0C. The partition is not touched. The gates of each change were derived
by hand from the RTL change and the release 2.0 netlist, and the edited
netlist is proved equal to the ECO's RTL (``make eco4-equiv``).
``flow/eco4/plan.tcl`` lists the gates and the pins that move, and finds
every net by query on the release 2.0 database. Each gate takes the free
spare of its kind nearest to the mean place of the cells that it joins,
and the distance below is the one to that place. The changes are given in
this table.

=====================  ==================================  ======================  ==========  ====================================
Change                 Gates                               Spares (group)          Distance    Pins moved
=====================  ==================================  ======================  ==========  ====================================
F(0) after a sync      ``update_active`` and not           mux2 (58)               87 um       the 4 loads of ``update_active``
hold that follows a    ``load_window`` as the select of                                        (scan input kept) to the mux
feedforward load       the LMS update
y(n) after a held      a mux on the data input of each     26 mux2 (groups 4 to    100 to      the data pins of the 26 registers
slot 2 or 3            register of ``P(n)``, which loads   72), 7 xor2 (15, 25,    591 um      to the muxes
                       with the capture enable and else    36, 38, 46, 50, 51)
                       keeps the register's output, and a
                       tree of 7 buffers of the enable
window load and loss   a mux on the data input of each     mux2 (59, 70, 71, 81),  64 to       data pins of ``load_pending[0]``
of lock                bit of ``load_pending``, which      xor2 (70)               216 um      to ``[3]`` to the muxes
                       keeps it when no pair is strobed,
                       and a buffer of the strobe
ID 0x1E0C              frame address 0 decoded from the    nor2 (70, 80, 81, 82),  72 to       data pins of ``read_data[0]`` to
                       7 address registers, bits 0 and 1   nand2 (81), mux2 (69,   304 um      ``[2]`` to the three muxes
                       cleared and bit 2 set by a mux on   79, 80, 82)
                       each read data input
scan outputs at 0 in   NAND of the chain end with          nand2 (3, 4, 14, 15),   124 to      the 4 pad inputs to the
functional mode        ``scan_en`` and an inverter, for    inv (4, 5, 6, 16)       397 um      inverters
                       each chain
=====================  ==================================  ======================  ==========  ====================================

The hold of ``P(n)`` needs one mux for each of its 26 bits, and each group
has one, so only 3 of the muxes lie within 150 um of the registers and 14
lie 370 to 591 um away. The muxes are taken from the most
significant bit down, because the carries reach the upper bits last, and
the lower bits take the far ones. In trial routes of the edit, functional
setup fell from +1.326 to +0.102 ns with the muxes taken from bit 0 up,
and to +1.024 ns from bit 25 down. The enable is the capture gate's own
(``stage_index`` 0, three cycles after the strobe), so the function is
that of the clock gate of the delay-1 coefficient. With three buffers of
the enable, each for 8 or 9 muxes spread over up to 900 um, a sign-off
trial found a slew of 4.6 ns at the muxes' select pins against the limit
of 2.5 ns and 361 fF on one buffer against 300 fF. Two buffers beside the
capture gate therefore drive five more, each beside the 5 or 6 muxes of
one area (west, centre, south, east, far east), and the next trial met
every slew, load and fanout limit. The strobe's register, which drove 6
pins, gets its own buffer for the 4 muxes of the window load, so that it
stays within the fanout limit of 8.

Two other ways were tried and dropped. Moving the 26 registers onto the
capture gate's clock needs no mux, but the tree's leaves may drive 8 pins
each, so new leaf drivers must come from spare inverters and NANDs. With
four of them, the clock pins' slew at the typical corner was 298 ps in a
sign-off trial against the limit of 150 ps, and the spares in reach are too
weak and too far to meet it, since the clock wires of 50 to 200 um dominate
their load. A lane step moved to slot 4, which is never held, fails in the
unit bench at the first symbol that uses a loaded window
(``y(77) 13493, expected 14556``), because the image words reach the lanes
by slot.

The edit's estimate (``build/iloilo-eco4/reports/eco_estimate.rpt``) is
given in this table. Its sum of nets is the target for the nets that the
router may reroute.

==========================================  ========
Figure                                      Estimate
==========================================  ========
spares used                                 56
groups used                                 37
pins moved                                  41
new nets, one for each gate                 56
nets that gain or lose pins                 131
neighbours moved by the router, at most     47
nets rerouted, target                       234
cells added, removed and moved              0
==========================================  ========


18 Power
========

The workload power is specified at the typical corner (1.20 V, 25 C) on
the bench's sustained workload run, with the activity of a simulation of
the final netlist and extracted parasitics, as sign-off measures it. Glitch
power is not counted. The partition's figure is its own run's, on the same
workload and bench, and enters the top's as one macro figure. Release 2.0
must draw at most 39.5 mW, about 15% below the 46.46 mW of release 1.4
(46.46 x 0.85 = 39.49).

18.1 Release 1.4 at the workload
--------------------------------

The 46.46 mW of release 1.4 (run 015) are broken down in the next table by
``scripts/power_breakdown.py`` from sign-off's power of each instance.

======================================  =======  ==========  =========
Group                                   Cells    Power (mW)  Share (%)
======================================  =======  ==========  =========
Top registers on free-running ``clk``   2,898    14.569      31.4
Top registers behind clock gates        3,736    4.583       9.9
Top ``clk`` tree buffers and inverters  1,206    6.322       13.6
Top clock gates                         41       0.098       0.2
Other clocks, trees and registers       146      0.062       0.1
Pads, data outputs into 10 pF           21       3.348       7.2
Pad, forwarded ``fec_clk`` into 10 pF   1        1.331       2.9
Pads, inputs                            24       0.018       0.0
Combinational, ``u_feedback``           19,324   4.381       9.4
Combinational, ``u_feedforward``        8,409    2.459       5.3
Combinational, other units              5,647    0.139       0.3
SRAM, delay line (512x16)               1        0.529       1.1
SRAMs, preload images (64x64)           2        0.057       0.1
Partition ``training``                  13,814   8.560       18.4
Leakage, top                            131,838  0.010       0.0
Total                                            46.465      100.0
======================================  =======  ==========  =========

The other clocks are ``smp_clk``, ``spi_sclk`` and ``fec_div``. The top
holds 6,836 registers: 2,898 on the free-running ``clk``, 3,736 behind its
41 clock gates, 102 on the other clocks and 100 spare registers with no
clock. Their clock pins take most of their power. With the data pins'
activity set to zero, the top's registers draw 12.61 mW of their 19.19 mW,
so a register on the free-running ``clk`` costs about 3.8 uW for its clock
pin and about 5 uW in all, whether or not its value changes. A register
behind a gate that stays closed costs about 0.4 uW. Inside the partition,
whose registers all ran on a free clock, its 1,084 registers take 5.05 mW,
its tree 2.30 mW, its three SRAMs 0.99 mW and its logic 0.22 mW.

18.2 Activity
-------------

The workload lasts 115,574 core cycles, with fields of 6 segments (49,920
cycles). The memories are accessed as given in this table, per symbol of
10 cycles and in the whole run. The delay line's rate holds for a field of
any length. The partition's memories are used once a field sync, and the
run holds one capture of 512 words in each capture memory and the first
352 words of one correlation.

=============================  ======  ==========  ==========
SRAM                           Access  Per symbol  In the run
=============================  ======  ==========  ==========
Delay line (512x16)            read    2.011       23,242
                               write   0.432       4,992
Preload image 0 (64x64)        read    0.003       35
                               write   0.003       33
Preload image 1 (64x64)        read    0.000       3
Capture A (512x32, partition)  read    1.308       15,120
                               write   0.044       512
Capture B (512x32, partition)  read    0.696       8,045
                               write   0.044       512
Channel estimate (512x64)      write   0.031       352
=============================  ======  ==========  ==========

The register groups of release 1.4 load as given in the next table. For a
group without a gate, the count of cycles in which any bit changes is a
lower bound on its loads. Most of the free-running registers hold their
value for many symbols.

=========================================  =====  ==========  ================
Register group                             Flops  Power (mW)  Loads per symbol
=========================================  =====  ==========  ================
Feedback coefficient words (gated)         2,112  3.200       0.864
Feedforward sample history                 360    1.426       0.441
Feedforward coefficient words (gated)      512    0.942       0.864
Preload image read data and write data     256    1.174       0.001
Preload header cache and memory read data  164    0.757       0.000
Feedback image station and LMS steps       108    0.498       0.001
Register file memory data                  64     0.290       0.001
Feedforward update tail and output sum     64     0.259       0.441
Correlator sums (partition)                304    1.428       1.412
Correlator window (partition)              160    0.804       1.070
Estimate and access read data (partition)  128    0.598       0.000
Peaks report and magnitudes (partition)    104    0.484       0.000
=========================================  =====  ==========  ================

Lane operands, products, lane sums and the sums on their way to the slicer
load new data in most cycles and are not candidates for a clock gate.

18.3 Changes
------------

The changes of release 2.0 follow from the tables above. The registers of
every group that loads rarely are placed behind a clock gate (the
``clock_gate`` wrapper, sg13g2_slgcp_1 with the scan enable as test
enable), enabled by exactly the condition under which the group loaded
before. The SRAM wrappers load their address and write data registers only
in a cycle with a request, and their read data register only in the cycle
after a read. The memories themselves were already enabled only in cycles
with an access. The gates and their enables are listed in section 18.4.

The savings expected from each change are given in this table. They are
measured with sign-off's power check on routed trial layouts of both
levels, made by the flow of release 2.0 from the RTL of release 1.4 and
from the changed RTL (run 017). The baseline trial draws 38.09 mW in the
top and 8.56 mW in the partition, 46.65 mW in all.

==================================================  ========  =======
Change                                              Level     Saving
==================================================  ========  =======
Gates on the top's rarely loaded groups and on the  top       8.21 mW
delay-line and image SRAM wrappers
Gates on the partition's groups and on its SRAM     training  5.83 mW
wrappers
==================================================  ========  =======

About 6.5 mW of the top's saving is register power and 2.0 mW clock tree
power, and the partition saves 4.0 mW in its registers and 1.7 mW in its
tree. A clock tree with fewer levels, the downsizing of cells off the
critical paths and weaker output pads were also considered. They are not
needed for the target and are left out, because each changes timing
margins that the release keeps. A trial tree built only of sg13g2_buf_4,
buf_8 and buf_16 was 0.19 ns later than the stock one (run 017).

18.4 Clock gates
----------------

The 41 gates of release 1.4 stay as they were: one for each 64-bit word of
the feedback and feedforward coefficients, one for each bank of decision
codes and one for the feedforward save word. The gates added in release
2.0 are listed in the next two tables, with the registers behind each and
its enable. A group is gated when it loads new data in at most about one
of the ten cycles of a symbol, which takes in the slot-timed groups that
load once a symbol. Each enable is the condition under which the group
loaded in release 1.4. Every gated register with a reset keeps it as an
asynchronous reset, which acts with the gate closed. In shift mode the test
enable (``scan_en``) opens every gate. The openings are counted on the
workload run after the datapath reset (115,548 cycles), per symbol of 10
cycles, or in cycles of the run where they are rare.

The gates of the top are the following.

====================  ==============================  =======  ==================================  =========
Unit                  Registers                       Flops    Enable                              Openings
====================  ==============================  =======  ==================================  =========
Delay line wrapper    address and write data          25       request                             2.44
Delay line wrapper    read data                       16       read presented in the previous      2.01
                                                               cycle
Image A wrapper       address and write data          70       request                             67 cycles
Image A wrapper       read data                       64       read presented in the previous      34 cycles
                                                               cycle
Image B wrapper       address and write data, read    134      as image A                          2 cycles
                      data
Feedforward           sample history and strobe       365      pair strobe                         0.864
                      state
Feedforward           update tail                     40       slot 2, slot not repeated           1.000
Feedforward           update window state             8        window start                        1.000
Feedforward           output sum ``ff_sum``           24       slot 6                              1.000
Preload store (2)     header cache                    51 each  reload in flight or header update   3 cycles
Preload store         memory read data                64       register-port read returning        33 cycles
Feedback              strobe-slot state               19       slot 2                              1.000
Feedback              symbol, depth, start request,   44       slot 2 with a pair strobe           0.864
                      step size
Feedback              LMS steps, error, save pass     49       LMS step                            0.864
Feedback              image station                   64       a window writes an image word next  24 cycles
Feedback              port address, memory read data  25       register-port request, read         0
                                                               returning
Slicer                delay-1 decision                17       delay-1 capture                     0.864
Slicer                multiples 3, 5 and 7 of b_1     57       delay-1 capture, one cycle later    0.864
Slicer                delay-1 product                 19       first pair or decision valid        0.864
Slicer                decision, soft value, error     12       y valid                             0.864
                      sign
Register file         configuration registers         91       register write                      54 cycles
Register file         report, memory select and       80       report taken, memory step, read     36 cycles
                      address, read data
Register file (4)     memory data words               16 each  memory read done or host write      12 cycles
Path tracker          report, weight, sequence state  52       report taken, share done, sequence  0.014
                                                               step
Path tracker divider  divisor, remainder, quotient,   48       start or steps left                 0
                      steps
Sample port           first sample entry              10       first sample of a pair, or          1.130
                                                               alignment
Sample port           second sample entry             10       second sample of a pair             0.864
Sample port           pair registers and segment      43       pair strobe                         0.864
                      index
SPI target            frame write, address and data   24       word complete, frame not open       54 cycles
====================  ==============================  =======  ==================================  =========

The gates of the partition are the following.

====================  ============================  =======  ==================================  ==============
Unit                  Registers                     Flops    Enable                              Openings
====================  ============================  =======  ==================================  ==============
Capture wrappers (2)  address and write data        41 each  request                             1.35, 0.74
Capture wrappers (2)  read data                     20 each  read presented in the previous      1.31, 0.70
                                                             cycle
Estimate wrapper      address and write data        73       request                             0.030
Estimate wrapper      read data                     64       read presented in the previous      0
                                                             cycle
Correlator            lane sums                     304      step or drain                       10 in a run
Correlator            sample window and read tags   179      correlator running, through the     10 in a run
                                                             last drain
Correlator            lag offset, write word        19       start, issue or drain, no abort     10 in a run
Correlator, search    PN states (2)                 9 each   restart or advance                  1 to 10
Search                pair index, agreements        19       pair strobe, pair in the PN window  1.000
Capture               count, start pair             22       captured pair or abort, new lead    0.1
Peaks                 issue lag, read-port lag and  49       start or scanning, lag on the port  10 in a search
                      magnitude
Peaks                 best, path A, report          106      larger lag, end of the first or     rare
                                                             second pass
Access port           read address, read data       73       register-port request, read         0
                                                             returning
====================  ============================  =======  ==================================  ==============

Four groups differ from release 1.4 in cycles where nothing reads them. The
slicer's multiples of b_1 load one cycle after b_1 is captured, and equal
release 1.4's value from the first capture on. The delay-1 product selects
zero until then, at the first pair and while b_1 is not active. The
feedback image station loads only in the cycle before a window writes an
image word, its only reader. The correlator's sample window and bank tags,
and the peak search's read-port registers, are stopped while their unit is
idle and hold stale values there, which no step reads. The read data
registers of the SRAM wrappers differ from release 1.4 in no cycle,
because the macro's output changes only in a read (its read enable is the
inverse of its write enable). The enables of the wrappers' read data and
of the slicer's multiples are registered without a reset, so that a reset
in the cycle after a read cannot drop the word.

18.5 Release 2.0 at the workload
--------------------------------

The 32.35 mW of release 2.0 (run 018) are broken down in the next table by
the same script, against release 1.4.

======================================  ================  ================
Group                                   Release 1.4 (mW)  Release 2.0 (mW)
======================================  ================  ================
Top registers on free-running ``clk``   14.569 (2,898)    7.368 (1,262)
Top registers behind clock gates        4.583 (3,736)     5.207 (5,376)
Top ``clk`` tree buffers and inverters  6.322             4.370
Top clock gates                         0.098 (41)        0.178 (80)
Other clocks, trees and registers       0.062             0.063
Pads, data outputs into 10 pF           3.348             3.823
Pad, forwarded ``fec_clk`` into 10 pF   1.331             1.331
Pads, inputs                            0.018             0.020
Combinational, ``u_feedback``           4.381             4.383
Combinational, ``u_feedforward``        2.459             2.208
Combinational, other units              0.139             0.079
SRAMs of the top                        0.586             0.585
Partition ``training``                  8.560             2.733
Leakage, top                            0.010             0.010
Total                                   46.465            32.354
======================================  ================  ================

Release 2.0 draws 14.11 mW (30.4%) less than release 1.4 and 7.15 mW less
than the target. The partition draws 2.73 mW: its registers 1.02 mW, its
tree 0.58 mW and its SRAMs 0.94 mW. The data output pads draw 0.48 mW more,
because the chains of the new layout end on registers that toggle in
functional mode, and ``scan_out[0]`` switches its 10 pF with them. The
figures of each run are in ``runs/signoff.csv``.

18.6 Pads and clock tree, release 1.4 against release 2.0
---------------------------------------------------------

The pads of the top draw 4.70 mW in release 1.4 and 5.17 mW in release
2.0, and its ``clk`` tree grew from 1,206 to 1,371 buffers and inverters.
Both are broken down here by ``scripts/power_figures.py`` (``make
power-figures``). It takes the power of each pad from sign-off's power of
each instance, and traces every clock from its pad through the final
netlist, with the workload's activity selecting the input of each test
clock mux. Release 1.4 is measured on the sign-off of run 016, which
rebuilt the ECO 3 top of run 015 with the same DEF, and release 2.0 on the
sign-off of run 018. Both runs simulate the same workload, and every port
toggles at the same rate in both, except ``scan_out[0]`` to ``scan_out[2]``.

18.6.1 Pads
~~~~~~~~~~~

The power of each pad group is given in the next table, with the toggle
rate of the port in transitions per microsecond. The rows are rounded to
0.1 uW, and the totals equal sign-off's pad figure of each run.

============================  ===========  ===========  ===========  ===========
Pads                          Run 016      Run 018      Run 016      Run 018
                              (uW)         (uW)         (per us)     (per us)
============================  ===========  ===========  ===========  ===========
``scan_out[0]``               13.0         731.0        0.210        11.821
``scan_out[1]``               3.6          6.3          0.058        0.102
``scan_out[2]``               246.4        0.0          3.986        0
``scan_out[3]``               0.0          0.0          0            0
``fec_clk``                   1,330.9      1,330.5      21.519       21.519
17 other outputs              3,085.2      3,085.3      unchanged    unchanged
``clk``                       11.6         12.4         215.239      215.239
23 other inputs               6.0          7.1          unchanged    unchanged
18 supply pads                0.0          0.0
Total                         4,696.9      5,172.7
============================  ===========  ===========  ===========  ===========

Every output pad drives the 10 pF board load of the port constraints in
both runs, and takes 61.8 to 62.3 pJ per transition of its port (for
example 0.7310 mW at 11.821 transitions per us on ``scan_out[0]`` in run
018, and 0.2464 mW at 3.986 per us on ``scan_out[2]`` in run 016). Of that,
54.45 pJ is the switching of 10 pF at 3.3 V. The power of an output pad therefore
changes only with the toggle rate of its port, and the rise of 0.476 mW
comes from the three scan outputs whose rates changed (+0.474 mW).

In functional mode a scan output follows the last register of its chain,
because the RTL ties the port low and the scan stage connects the chain's
end to it. The scan stage orders each chain along a serpentine of bands
across the placement, so the last register is the one that the placement
puts at the end of the chain. The last register of each chain is given in the next table, traced
back from the pad through buffers.

===============  ===================================================  ===================================================
Port             Run 016                                              Run 018
===============  ===================================================  ===================================================
``scan_out[0]``  ``u_feedback.g_window[0].u_window.g_word[3]``        ``u_feedback.sum_station[35]``, free-running
                 ``.word[58]``, behind its word's gate
``scan_out[1]``  ``u_feedback.g_window[2].u_window.g_word[4]``        ``u_feedback.g_window[2].u_window.g_word[4]``
                 ``.word[39]``, behind its word's gate                ``.word[30]``, behind its word's gate
``scan_out[2]``  ``u_feedback.g_window[2].u_window.g_bank[1]``        ``u_register_file.memory_data[0][8]``, behind
                 ``.u_history.code[17][1]``, behind its bank's gate   its word's gate
``scan_out[3]``  ``u_register_file.estimate_mem_request``,            ``u_path_tracker.u_divider.divisor[11]``, behind
                 free-running                                         the divider's gate
===============  ===================================================  ===================================================

Chain 0 of run 018 ends on a free-running register of the feedback sum,
which toggles 1.1 times per symbol. ``scan_out[0]`` therefore toggles 56
times as often as on the coefficient bit of run 016 and draws 0.718 mW
more. Chain 2 of run 016
ended on a decision history bit, and that of run 018 ends on a register
file word that the workload never changes, which saves 0.246 mW. The scan
outputs draw 0.737 mW in run 018, all of it in functional mode.

The input pads draw 2 uW more at the same toggle rates. The power of each
input pad rises or falls with the capacitance of the core net that it
drives in the new layout
(``clk`` 0.039 pF in run 016 and 0.044 pF in run 018, +0.8 uW), as
extracted by sign-off. The other outputs, ``fec_clk`` included, differ by
at most 0.4 uW each, and the cause of that is not established.

18.6.2 Clock tree
~~~~~~~~~~~~~~~~~

The ``clk`` tree of the top is given level by level in the next table.
The pad is level 1, and a sink's depth is the level of the cell that
drives its clock pin, as ``make clock-tree`` counts it. The main tree is
the part of the tree ahead of the clock gates, and the cells behind a
gate are those between the gate and its registers. The sinks are the
clock pins of registers, SRAMs and the partition.

=====  ==========  ==========  =========  =========  ==========  ==========  =========  =========
Level  Main tree   Behind      Gates      Sinks      Main tree   Behind      Gates      Sinks
       run 016     gates       run 016    run 016    run 018     gates       run 018    run 018
                   run 016                                       run 018
=====  ==========  ==========  =========  =========  ==========  ==========  =========  =========
2      1                                             1
3      1                                             1
4      2                                             1
5      2                                             2                                  1
6      2                                             3
7      3                                             8                                  1
8      8                                             17                      4
9      12                      4          2          9           4           57
10     10          4           37                    26          62          19         3
11     61          43                     59         158         116                    1,285
12     363         88                     2,841                  221                    497
13                 187                    524                    580                    3,811
14                 419                    3,212                  162                    1,044
Total  465         741         41         6,638      226         1,145       80         6,642
=====  ==========  ==========  =========  =========  ==========  ==========  =========  =========

The 165 added cells are split by part of the tree in the next table, with
their area and power (buffers and inverters only).

===================================  =======  =======  ===========  ===========  =========  =========
Part of the ``clk`` tree             Cells    Cells    Area (um2)   Area (um2)   Power      Power
                                     run 016  run 018  run 016      run 018      run 016    run 018
                                                                                 (mW)       (mW)
===================================  =======  =======  ===========  ===========  =========  =========
Main tree                            465      226      8,295        5,298        5.749      3.612
Behind the 41 gates of release 1.4   741      794      11,166       13,312       0.573      0.636
Behind the 39 gates of release 2.0            351                   4,616                   0.122
Total                                1,206    1,371    19,461       23,226       6.322      4.370
===================================  =======  =======  ===========  ===========  =========  =========

The cells behind the gates are given by unit in the next table.

=====================  =======  =======  =======  =======  =========  =========
Unit                   Gates    Gates    Cells    Cells    Sinks      Sinks
                       run 016  run 018  run 016  run 018  run 016    run 018
=====================  =======  =======  =======  =======  =========  =========
``u_feedback``         32       44       621      753      3,160      3,507
``u_feedforward``      9        13       120      220      576        1,013
``u_preload_store``             7                 82                  434
``u_register_file``             8                 47                  235
``u_path_tracker``              4                 24                  100
``u_sample_port``               3                 15                  63
``u_spi_target``                1                 4                   24
Total                  41       80       741      1,145    3,736      5,376
=====================  =======  =======  =======  =======  =========  =========

The 39 gates of release 2.0 take 1,640 registers off the main tree, which
then drives 1,266 sinks and 80 gates instead of 2,902 sinks and 41 gates.
Its last level of run 016 (level 12, 363 buffers in front of 2,841
registers) is gone, and the free-running registers sit one level higher,
at level 11. The main tree has 239 cells fewer.

The tree builder gives each gate a subtree of its own, so the 39 new gates
carry 351 cells for their 1,640 registers, from 2 cells for the 8
registers of ``u_feedforward.u_window_gate`` to 64 cells for the 365 of
``u_feedforward.u_history_gate``. That is 4.7 registers per cell, against
7.8 for a leaf buffer of the main tree in run 016. The new subtrees reach
2 to 5 levels below their gates, which sit at levels 8 to 10. The gate is
a level of its own, so of the 1,640 registers (matched by name between
the runs) 1,072 sit one level deeper than in run 016 and 51 two levels
deeper, 493 stay at their depth and 24 move one level higher. Almost every
cell behind a gate is an inverter (741 of 741 in run 016, 1,088 of 1,145
in run 018), and the main tree is built of buffers (463 of 465 and 221 of
226), so the rise from 743 to 1,093 inverters is the growth of the gated
subtrees.

The 41 gates of release 1.4 carry 53 more cells in run 018 for the same
3,736 registers. Each had exactly 4 levels below it in run 016, while in
run 018 33 have 4, 5 have 5 and 3 have 6. The cause is not established.

The deepest sinks are at level 14 in both runs. The shallowest were at
level 9 in run 016, the partition's clock pin and the divider register of
``fec_div`` behind six ``clock_balance`` delay cells, which are counted
with the buffers. In run 018 the divider register sits at level 7 without
delay cells, placed with its buffer amid the FEC registers (run 018), and
the partition's clock pin at level 5, which sets the depth range of 5 to
14. Why the partition's pin moved up is not established.

The tree power fell from 6.32 to 4.37 mW although the tree grew, because
the main tree, which switches in every cycle, draws 3.61 mW instead of
5.75 mW, while the 1,145 cells behind gates draw 0.76 mW in run 018.

The other clocks of the top changed little. ``fec_div`` has 15 cells
instead of 8 for its 16 registers and the ``fec_clk`` pad (depth 9
instead of 8, counted from the divider's buffer), ``smp_clk`` 7 instead of
11 and ``spi_sclk`` 22 instead of 21. The partition's own tree has 223
cells in run 018, 194 of them behind its 23 gates, against 167 in run 016,
and its buffers and inverters draw 0.54 mW instead of 2.30 mW. The causes
of the changes in ``fec_div``, ``smp_clk`` and ``spi_sclk`` are not
established.

18.6.3 Coefficient write bus, release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each feedback window holds six coefficient words of 88 bits (four lanes of
22 bits), each behind its own gate, which makes the 2,112 gated registers of
section 18.2. The six words load from one bus, ``write_word``, which is made
of the lanes' ``updated`` outputs and also feeds each lane's free-running
``coefficient`` register. The bus therefore changes with the slot index
whether or not a word loads. Its power is measured by
``scripts/power_figures.py`` (``make power-figures``) on the sign-off of run
020, which is release 2.1 at 31.63 mW. The measurement is added in release
3.0.

The measured set is built from the final netlist. For every bit of a window,
the script takes the nets on the D pins of the six word registers and
follows them back through buffers to the lane's last gate. The bus of that
bit is every net from that gate through its buffers to the D pins. Where the
router's repair cloned the lane's last gate, as on bit 43 of window 3, the
bit has two such nets and both are counted. Two parts are taken at the
typical corner (1.20 V, 25 C):

* The switching of each bus net, as sign-off counts it: half of the net's
  capacitance times the square of 1.20 V times the toggle rate of its
  driver pin in the workload's activity. The capacitance is the wire
  capacitance of the typical SPEF plus the Liberty capacitance of every pin
  on the net, the ``coefficient`` register's D pin included.
* The internal power of the word registers at their D pins. The Liberty of
  sg13g2_sdfrbpq_1 gives 0.0201 pJ per transition at D (the mean of rise and
  fall at 0.1 ns input transition), which is multiplied by the toggle rate
  of each D pin. The table changes by less than 2% up to 0.33 ns, and the
  sign-off folder holds no slews.

The figures of each window are given in the next table (run 020). The
switching column agrees within 0.6% with sign-off's switching power of the
same driving cells, which adds up to 0.328 mW.

============  =====  =========  =========  ===========  ===========  ===========
Window        Nets   Pins (pF)  Wire (pF)  Switching    D pins       Total
                                           (mW)         (mW)         (mW)
============  =====  =========  =========  ===========  ===========  ===========
0             144    1.776      1.641      0.068        0.295        0.363
1             147    1.784      2.084      0.076        0.292        0.367
2             149    1.788      1.758      0.073        0.303        0.376
3             157    1.803      3.176      0.109        0.319        0.428
Total         597    7.151      8.659      0.326        1.208        1.534
============  =====  =========  =========  ===========  ===========  ===========

Of the 7.151 pF of pins, 5.851 pF are the word registers' D pins. The 243
buffers on the bus draw 0.054 mW of internal power, which is not counted
in the total.

The activity gives only the average toggle rate of each pin over the run,
so it cannot tell a toggle in a load cycle from one between loads. The
words load in 51.8% of the cycles (the sum of the six ``word_enable``
duties), but the toggles are not spread evenly over the cycles. The bus
takes the value of slot k in the cycle in which word k loads, and returns to
0 when the slot index stops after the last slot. The share is therefore
counted on the RTL workload run (``tests/power/write_bus_count.sv``, bound
into each window), which the make target runs before the script. The count
adds up the bits that change in each cycle, against the enables of that
cycle. The script stops if the count differs from the run's activity by
more than 2% in toggle rate or by more than 0.005 in the share of load
cycles. For run 020 the two agree to 0.1 toggles per microsecond in every
window.

The count is given in the next table, for the 115,574 cycles of the
workload.

======  ===========  =================  ==================  ==============
Window  Load cycles  Toggles in a load  Toggles between     Share between
                     cycle              loads               loads
======  ===========  =================  ==================  ==============
0       59,904       2,192,149          432,977             0.165
1       59,904       2,229,001          369,225             0.142
2       59,904       2,387,284          309,530             0.115
3       59,904       2,417,441          419,325             0.148
======  ===========  =================  ==================  ==============

The share of each window is taken over all its bits. That is exact for the
D pins, where every toggle costs the same energy, and close for the nets,
whose capacitance differs from bit to bit. An even spread over the cycles
would have given a share of 0.482 and 0.739 mW. The power of the bus's
toggles between loads is given in this table.

===========================================  ===============
Figure (run 020, release 2.1)                Value
===========================================  ===============
Bus nets' switching                          0.326 mW
Word registers' D pin internal power         1.208 mW
Total                                        1.534 mW
Share of toggles while no word loads         0.142
Wasted power                                 0.218 mW
===========================================  ===============

Release 3.0 holds the bus between passes. After the last slot of a pass the
lanes read the word loaded last in place of 0, so the bus keeps the value
of its last load (a 3-bit register in each window names that word) and the
toggles between loads are gone from every pass with an LMS update, as in
the workload. In a pass without an update (LMS off) the lanes read the
stored words one by one and the bus still follows them. Holding it there too
takes a mux of the six words before the D pins, whose inputs switch with
every load. A trial layout of that form (``write_bus`` equal to the lanes'
word in a load cycle and to the word loaded last in any other) added 3,783
cells and drew 32.71 mW at the workload, 0.47 mW more in the windows'
logic and 0.68 mW more in the clock tree than release 2.1, which is more
than the bus wastes. On the RTL workload run the bus of release 3.0 changes
in no cycle without a load, and the feedback unit bench holds every window
to that outside the passes without an update (``tests/unit/README.rst``,
section 4.1). The power goal of release 3.0 is release 2.1's 31.63 mW less
at least 80% of the wasted power (0.175 mW), which is 31.45 mW at the
workload.

18.7 Release 3.0 at the workload
--------------------------------

Release 3.0 draws 30.77 mW at the workload (run 021), 0.68 mW below its
goal of 31.45 mW. Its power is broken down in the next table by
``scripts/power_breakdown.py``, against releases 2.0 and 2.1, with cell
counts in brackets for the register and tree lines.

========================================  ==================  ==================  ==================
Group                                     Release 2.0 (mW)    Release 2.1 (mW)    Release 3.0 (mW)
========================================  ==================  ==================  ==================
Pads, data outputs into 10 pF             3.823               3.085               3.085
Pad, forwarded ``fec_clk``                1.331               1.331               1.331
Pads, inputs                              0.020               0.020               0.017
Top registers on free-running ``clk``     7.368 (1,262)       7.340 (1,262)       7.291 (1,274)
Top registers behind clock gates          5.207 (5,376)       5.204 (5,376)       4.928 (5,376)
Top ``clk`` tree buffers and inverters    4.370 (1,371)       4.377 (1,371)       4.030 (1,468)
Top clock gates                           0.178 (80)          0.178 (80)          0.177 (80)
Other clocks, trees and registers         0.063               0.063               0.062
Combinational, ``u_feedback``             4.383               4.418               4.190
Combinational, ``u_feedforward``          2.208               2.210               2.244
Combinational, other units                0.079               0.079               0.082
SRAMs of the top                          0.585               0.585               0.585
Partition ``training``                    2.731               2.731               2.731
Leakage, top                              0.010               0.010               0.010
Total                                     32.356              31.631              30.763
========================================  ==================  ==================  ==================

The coefficient write bus draws 1.345 mW in release 3.0 against 1.534 mW
in release 2.1, and none of it between loads (``make power-figures`` on
the sign-off of run 021). The words' D pins take most of that saving,
within the registers behind clock gates. The ``clk`` tree draws 0.35 mW
less than in release 2.1 with the slew aim of section 13.1. The figures of
each run are in ``runs/signoff.csv`` and ``runs/021-release-3.0.rst``.

18.8 Release 3.1 at the workload
--------------------------------

Release 3.1 draws 31.24 mW at the workload (run 022), 0.21 mW below the
goal of release 3.0, which it keeps. The rows of section 18.7 that moved
are given in the next table.

========================================  ==================  ==================
Group                                     Release 3.0 (mW)    Release 3.1 (mW)
========================================  ==================  ==================
Top registers on free-running ``clk``     7.291 (1,274)       7.495 (1,280)
Top registers behind clock gates          4.928 (5,376)       4.986 (5,376)
Top ``clk`` tree buffers and inverters    4.030 (1,468)       4.044 (1,426)
Combinational, ``u_feedback``             4.190               4.306
Partition ``training``                    2.731               2.778
Total                                     30.763              31.244
========================================  ==================  ==================

The feedback unit's logic carries the 2:1 mux that puts image words on
each window's write bus (section 10.5). The workload case is generated
anew with the PN511 of section 8.1, so its data differ from run 021's.
The figures are in ``runs/022-release-3.1.rst``.
