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
feedback filter of 128 taps in four windows that can be placed anywhere in a
span of 1024 symbols (95 us). A training estimator correlates each field
sync with PN511 and reports the two strongest paths. A path tracker weighs the
two paths and, when the later one takes over, swaps the taps to a second
preload image window by window, without stalling the decision loop. The
registers sit behind an SPI target.

The die is built in IHP SG13G2 with a 64-pad ring around an L-shaped core. It
has two levels: the chip top ``iloilo``, which holds the pad ring and every
unit but one, and the hardened partition ``training``, which holds the
training estimator and its three SRAMs. The partition runs once a field and
has no path in the decision loop, so its boundary carries no tight budget.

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
only during a frame. ``fec_div`` is high in slots 5 to 9 and low in slots 0 to
4, and it is made by the slot counter itself, so the output phase is fixed to
the symbol schedule.

There are two modes. In ``func`` the clocks above run. In ``shift``,
``test_mode`` is 1 and the test clock muxes put every register on ``clk`` at
25 MHz, so the shift constraints create only ``clk``. Clock gates take
``scan_en`` on their test enable.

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
``spi_cs_n`` high             the SPI shift register and bit counter     word-complete toggle and its data
                                                                         register, register file
============================  =========================================  ==================================

A reset bit of CONTROL stays set until the host clears it with a second
write. The register file, the IRQ bits and ``irq_enable`` are reset by
``rst_n`` only, so a write made while ``datapath_reset`` or ``sample_reset``
is set is kept. In ``test_mode`` the pad ``rst_n`` drives every reset pin
directly.

The slot counter and the ``fec_div`` divider are reset by ``rst_n`` alone, so
a datapath reset never shortens a phase of ``fec_clk``. The FEC output
registers stay on ``rst_n`` as well, and ``fec_valid`` falls through its
normal register at the first ``fec_div`` fall of the datapath reset, because
the datapath presents no valid symbol while it is in reset.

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
* ``spi_cs_n`` high must let the word-complete toggle cross into ``clk`` and
  the frame take effect there, which is done within 8 core cycles (74.3 ns).
  The minimum is one ``spi_sclk`` period, 100 ns.

==========================  ===============================  ==============================
Reset                       Minimum length                   Clocks that must run
==========================  ===============================  ==============================
``rst_n`` low               92.9 ns (10 core cycles)         ``clk``, ``smp_clk``
``datapath_reset`` set      12 core cycles                   ``clk``
``sample_reset`` set        139.4 ns (15 core cycles)        ``clk``, ``smp_clk``
``spi_cs_n`` high           100 ns                           ``clk``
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

While ``fec_valid`` is 0 the other FEC outputs carry no meaning. After
``rst_n`` ends, the SPI target ignores every frame until it has seen
``spi_cs_n`` high for 3 core cycles, so a frame that begins within 3 core
cycles of the release is ignored.

The SPI shift logic is the exception to the synchronizers, because
``spi_sclk`` has no edge before the first bit of a frame. It is held in reset
while ``spi_cs_n`` is high and released directly by the fall of ``spi_cs_n``,
and that release is timed as recovery against the first ``spi_sclk`` rise
(28 ns).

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
sides and from west to east on the north and south sides.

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

The units are listed in this table. Cell counts are planning estimates that
the first synthesis replaces.

==================  ==========================  ========  =============================================  ======
Unit                Module                      Level     Function                                       Cells
==================  ==========================  ========  =============================================  ======
Sample port         ``sample_port``             iloilo    capture in ``smp_clk``, crossing into          700
                                                          ``clk``, slot alignment, watchdog, segment
                                                          and field counters
Training estimator  ``training``                training  field sync search, capture, 16-lane PN511      5,000
                                                          correlator, two-path search
Feedforward filter  ``feedforward``             iloilo    32 taps at T/2, 4 multiply-accumulate lanes,   5,300
                                                          sign-error LMS
Feedback filter     ``feedback``, ``slicer``    iloilo    4 windows with shadow decisions, 16 lanes,     14,200
                                                          sign-error LMS, delay line, slicer
Preload store       ``preload_store``           iloilo    two tap images, arbitration between tracker    400
                                                          and register port
Path tracker        ``path_tracker``            iloilo    main-path weight, swap, save and reload        2,700
Register port       ``spi_target``,             iloilo    SPI mode 0 target, registers, memory access    2,200
                    ``register_file``
Clocks, FEC port    ``clock_reset``,            iloilo    divider, forwarded clock, reset                500
                    ``fec_port``                          synchronizers, test clock muxes, output
                                                          registers
==================  ==========================  ========  =============================================  ======

The top's own logic is planned at 26,000 cells and the partition at 5,000,
31,000 in all at 128 feedback taps. SRAMs, clock gates, synchronizers and
clock muxes are instantiated only through the wrapper modules in ``rtl/``.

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
window sum W_w(n)   24     sum of b_j a, 19 + log2(taps per window) bits
equalizer out y(n)  27     F(n) + P(n) + b_1 a(n-1)
soft value          8      sat(y >> 8, 8)
==================  =====  ==================================================

In y units the level a sits at a * 2048. A gain of 1.0 on a sample of
a * 32 therefore gives the level exactly. A window's sum is
19 + ceil(log2(``FEEDBACK_TAPS``/4)) bits wide, 24 at 128 taps and 25 at
160, so no sum wraps (40 x 32,768 x 7 = 9,175,040 needs 25 bits).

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

7.3 Feedback filter and slicer
------------------------------

Window w (0 to 3) holds ``WINDOW_TAPS`` = 32 taps b_{w,j} at the delays
``s_w + j``, where s_w is its start delay (1 to 993). Windows are in increasing
order without overlap: ``s_{w+1} >= s_w + 32``. The reset starts are 1, 33, 65
and 97, and every reset coefficient is 0. The host must write starts that
meet this rule into an image. The tracker does not check them.

``P(n)`` is the sum of ``b_{w,j}(n) * a(n - s_w - j)`` over every tap whose
delay ``s_w + j`` is 2 or more. The tap at delay 1 (window 0, j = 0, only when
s_0 = 1) is added at the slicer: ``y(n) = F(n) + P(n) + b_1 * a(n - 1)``.
A decision that was not produced since the last alignment counts as 0.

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
(n = 0, 1 and 2). Decisions counted as 0 give an update of 0. The feedforward
filter keeps the newest 32 + 2D = 36 samples, and each window keeps the D
extra decisions beyond its last tap. The enable bits are sampled with the
pair strobe of symbol n, and a symbol that has a strobe is locked, so its
update is made even if the lock is lost before the update is written.

Because samples have 10 bits, mu_ff of 9 or more gives feedforward steps of
0 and -1 only, and mu_ff = 6 gives steps of -8 to 7. Each feedback
coefficient is held as a 22-bit accumulator B, whose upper 16 bits are the
coefficient b used in the products. Without the 6 fraction bits the smallest
feedback step is one y unit per level on each of 128 taps, and in the
reference model the decisions on the workload channel were then 74% to 90%
wrong at every mu_fb, even from a correct image. With them the same channel
settles with no decision error at mu_fb = 0 to 2. Loading an image sets B to
the image's b with zero fraction bits, and saving writes b.

7.5 Alignment, lock and watchdog
--------------------------------

The stream is locked while ``smp_valid`` is 1 and the watchdog has not fired.
The watchdog fires when no sample reaches the core for 7 core cycles, so a
stopped ``smp_clk`` is seen within two missing samples. On loss of lock,
``fec_valid`` falls, LMS and the tracker freeze, the running training field
is discarded, and the port waits for the next pair marked by ``smp_sync``
with ``smp_valid`` = 1. That pair is pair 0 of the new alignment. A half pair
that was waiting for its second sample is dropped.

While the stream is locked, a sample with ``smp_sync`` = 1 that is not the
first sample of pair 0 of a segment starts a new alignment at that sample
(a relock, for example one sample later). The last complete pair before it
is processed normally. A relock has the effect of an alignment below, but it
does not raise the lock lost interrupt.

On alignment the sample history, the window decision histories and the delay
line's contents count as 0, the segment counter restarts unloaded, and the
running training field is discarded. Coefficients, window starts, the
tracker's weight, reference path and pending requests are kept. A save and
load sequence that was running continues with the pairs of the new alignment.
``fec_valid`` is 1 for the decisions of pairs 1 and later of an alignment,
once for each pair.

Realignment only holds the slot counter for the cycles it needs, so a phase
of ``fec_div`` is lengthened and never shortened. The slot counter and the
divider are reset by ``rst_n`` alone.

7.6 Segment and field counters
------------------------------

The sample port numbers pairs within the segment (0 to 831, from the pair
marked by ``smp_sync``) and segments within the field, modulo the register
``field_length`` (6 to 313 in service, values below 6 act as 6). A strobe
from ``training``, given while the field sync segment is still running, sets
that segment's number to 0. The segment number starts at 0 with the first
segment of an alignment, so ``swap_segment`` counts from there until the
first strobe. When the strobe arrives, the running segment becomes segment 0.
``pair_field_start`` marks pair 0 of segment 0 and ``pair_last_segment``
every pair of segment ``field_length - 1``, both only once the counter has
been loaded. ``fec_seg_sync`` is 1 with the decision of the first symbol of
every segment, ``fec_field_sync`` with the first symbol of segment 0 once the
field counter has been loaded.

At symbol level the strobe follows the search sum of pair 514 and takes
effect before pair 515 of the same segment. The field sync segment in which
the counter is first loaded therefore carries no ``fec_field_sync``, and the
flag appears from the next field on.

8 Training estimator
====================

8.1 PN511 and field sync search
-------------------------------

The PN511 chips come from a 9-bit register r, started at 0b010000000. Each
step outputs chip r[8] and shifts in ``r[8]^r[6]^r[5]^r[3]^r[2]^r[0]`` at bit 0.
Chip 1 is the level +5, chip 0 is -5. The field sync segment carries chips
0 to 510 in the symbols 4 to 514 of the segment.

For every segment the estimator forms ``S = sum over i of p(i) * sgn(x(2(4+i)))``,
with p(i) = +1 or -1 and ``sgn(x) = +1`` for x >= 0. When S reaches the
register ``search_threshold`` the segment is the field sync segment and the
strobe is sent. The search runs in every segment, also once the counter is
loaded, so a later strobe reloads it.

8.2 Capture and correlation
---------------------------

Once the field counter is loaded, the estimator captures 1024 pairs (2048
samples), starting ``capture_lead`` pairs before symbol 4 of segment 0. For a
lead above 4 the capture therefore starts in segment ``field_length - 1`` of
the previous field, and a lead above 836 acts as 836. Capture A holds samples
0 to 1023, capture B samples 1024 to 2047, two samples a word (bits 9:0 the
even sample, bits 25:16 the odd one). It then forms, on 16 lanes,
``r(L) = sum over i = 0..510 of p(i) * x(L + 2i)`` for L = 0 to 1023, and
writes r(L) as a 32-bit word into the channel estimate, lags 2m and 2m+1 in
word m (bits 31:0 and 63:32). The PN511 of the first path starts at lag
2 ``capture_lead``, so a lead above 511 leaves it outside the lags.

The correlation takes 64 passes of 511 chips, and the report is made between
3,270 and 3,400 pairs (32,700 to 34,000 core cycles) after the last captured
pair. The model makes it at 3,400 pairs, and a test case must not place a
swap point or the next capture in that window.

8.3 Two-path search and report
------------------------------

Path A is the lag of the largest ``|r(L)|``, path B the lag of the largest ``|r(L)|``
with ``|L - A| >= min_separation``, the lowest lag winning a tie. The report
gives the earlier path first: lag (10 bits) and magnitude ``|r| >> 2`` (16
bits) of each, 52 bits in all, with a strobe (bits 9:0 early lag, 25:10 early
magnitude, 35:26 late lag, 51:36 late magnitude). A field in which the stream
lost lock or realigned, or whose correlation had not ended by the next
capture, is flagged as unfinished and not reported.

With ``field_length`` 6 the report comes before pair 4,427 - ``capture_lead``
of the field and the next capture starts at pair 4,996 - ``capture_lead``, so
every lead leaves 569 pairs of margin. This is why a field has at least 6
segments.

9 Path tracker and preload images
=================================

9.1 Weight and swap requests
----------------------------

The tracker keeps the main-path weight w (8 bits, reset 0) and the reference
path (0 for the earlier path, reset 0). On each report it computes
``share = min(255, floor(256 * m_late / (m_early + m_late)))`` (0 when both
are 0) and ``w = w + ((share - w) >> weight_rate)``. The weight follows every
report. While ``tracker_enable`` is 1, with reference 0 and
``w >= threshold_high`` it requests a swap to 1, and with reference 1 and
``w <= threshold_low`` a swap to 0.

A swap never changes the symbol numbering, which stays on the earlier path.
It changes taps and window starts only.

9.2 Images
----------

Image A belongs to path 0 and image B to path 1. Each image has a header word
(word 63): bit 63 valid, bits 57:48 the path lag the image was built for, and
bits 39:0 the four window starts (window w in bits 10w+9:10w). Words 0 to 7
hold the feedforward taps (word k holds c_{4k} to c_{4k+3}, c_{4k} in bits
15:0). Words 8 + 8w + k hold window w's taps 4k to 4k + 3. Words 40 to 62 are
not used by the die. The host writes the images over the register port.

9.3 Commands and checks
-----------------------

A COMMAND write sets a pending request for each bit written (load image A,
load image B, swap), and a tracker request sets the swap request. A request
is served at the next swap point, the first symbol S of segment
``swap_segment``, at which no sequence is running. When several are pending,
the lowest bit is served and the others wait for a later swap point.

At S the tracker checks the image that will be loaded: the image of the other
path for a swap, the named image for a load command. The sequence is not made,
and the ``image_stale`` bit of IRQ is set, when the image's valid bit is 0, or
when a report has been made since the last ``rst_n`` or datapath reset and the
header lag differs from the reported lag of that image's path by more than
``lag_tolerance``. A refused request is dropped. A load command sets the
reference path to the image's path.

9.4 Save and load sequence
--------------------------

A swap or a load command starts at symbol S. The sequence is given in the
table below.

==================  =========================================================
Symbols             Action
==================  =========================================================
S to S+4            save: symbol S+i writes group i of the current image
                    (group 0 the feedforward words, group 1+w window w) with
                    the values read in that symbol (a load command skips it)
S+4                 header of the saved image written: valid, the last
                    reported lag of its path (the old header lag when there
                    is no report), the window starts in use
S+5                 feedforward words replaced; symbol S+6 uses the new taps
T_w - 34 to T_w-1   window w's shadow history fills from its new start
T_w = S+6+40(w+1)   window w uses its new start and coefficients from T_w on
==================  =========================================================

The values read in symbol S+i are the coefficients used for that symbol,
before its LMS update. A loaded coefficient replaces the result of the update
of the symbol before it takes effect, and the update of the following symbol
works on the loaded value. The sequence is busy from S to T_3 - 1 = S+165. A
swap requested during this sequence waits for it to end. During the sequence
the windows that have moved and those that have not may overlap, and each
tap is summed at its own delay.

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
``slot``                 0 to 9, reset by ``rst_n`` alone; held, never skipped, when
                         the port realigns
``pair_strobe``          one cycle in slot 2 for each pair n of an aligned, locked
                         stream; ``pair_x0``, ``pair_x1`` and the pair flags are valid
                         with it and held until the next strobe
``pair_first``           with the strobe of pair 0 of an alignment
``ff_sum``               F(n), registered at the end of slot 6 (``ff_sum_valid`` high
                         in slot 7)
y(n)                     registered at the end of slot 7 (cycle 9)
``decision_valid``       high in slot 9; ``decision_code``, ``soft_value`` and
                         ``error_sign`` of symbol n are registered at the end of
                         slot 8 (cycle 10) and held for the symbol
``symbol_*``             flags and validity for the decision of pair n, registered
                         with the strobe of pair n and held for the symbol
``fec_div``              high in slots 5 to 9, low in slots 0 to 4; the FEC output
                         registers capture on its falling edge, which begins slot 0
=======================  =============================================================

The path tracker drives the save and load sequence with pulses that come
together with ``pair_strobe`` of pair n and refer to symbol n:

=========================  ===========================================================
Pulse                      Meaning
=========================  ===========================================================
``ff_save``                write the feedforward words used in symbol n (words 0-7)
``fb_save_window[w]``      write window w's words used in symbol n (words 8+8w ...)
``ff_load``                the feedforward filter uses the image's taps from n + 1
``fb_shadow_begin[w]``     window w's shadow history fills from ``fb_new_start``
                           from symbol n on (n = T_w - 34)
``fb_window_load[w]``      window w uses the new start, its shadow history and the
                           image's taps from symbol n + 1 (n = T_w - 1)
``header_save``            write ``header_word`` to word 63 of the saved image
=========================  ===========================================================

A unit reads an image word with ``image_read_request`` and
``image_read_address`` (0 to 63). The preload store returns it on
``image_word`` three cycles later, from the image that ``load_image`` selects.
A unit writes a saved word with ``save_request``, ``save_address`` and
``save_word``. The feedforward filter and the feedback filter never request
in the same symbol.

A memory port of the register port (``*_mem_request``, one cycle) is answered
by ``*_mem_done`` (one cycle) with the read data held until the next request.
The target carries a request out when its memory is free.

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
2 - 7  0 - 5   lane sums of ``P(n)`` from d(n-2) and older (below)
8      slot 6  ``P(n)`` and ``F(n)`` registered at the slicer
9      slot 7  y(n) = F(n) + P(n) + b_1 a(n-1) registered
10     slot 8  d(n), soft value and error sign registered
=====  ======  ==============================================================

The lane path for ``P(n)`` starts from d(n-2) and has 18 cycles available.

==============================================  =========
Step                                            Cycles
==============================================  =========
decision broadcast with one station             2
window shift                                    1
lane slots                                      6 to 10
window sums                                     1
station to the slicer                           1
final sum                                       1
total, against 18 available                     12 to 16
==============================================  =========

10.3 Input to output
--------------------

A symbol's last input sample must leave the pads as its decision within 24
core cycles. The path is counted from the ``smp_clk`` edge that presents the
second sample of the symbol's pair to the ``clk`` edge at which the FEC
outputs carrying its decision change.

==========================================================  ========
Step                                                        Cycles
==========================================================  ========
the next pair's second sample, which the main tap needs     10
pad to ``pair_strobe`` (toggle synchronizer and capture)    3 to 4
``pair_strobe`` in slot 2 to the decision in slot 8         7
FEC output register at the ``fec_div`` fall                 1
total, against 24                                           21 to 22
==========================================================  ========

The slot counter is aligned to the sample pair that ``smp_sync`` marks, and
then runs freely, because the clocks are locked. A two-entry buffer after the
crossing absorbs the one-cycle uncertainty of the synchronizer. FEC outputs
change on the falling edge of ``fec_div``, half a period before ``fec_clk``
rises at the pins, so the 40 ns output delay leaves about 6 ns and hold has
half a period. Every station added later comes out of the spare cycles shown
above: 2 in the input-to-output path and 2 to 6 in the lane path.

11 Floorplan
============

11.1 Outline
------------

The core is an L in a square bounding box of side B, with the north-east
square of side B/3 empty: no rows, grid or cells, kept for the next
revision's ADC and AGC block. The L's area is 8/9 B^2. Cells and SRAMs of
both levels fill 52% of the L's area, channels included, as measured by the
project's own script. B is set at the first synthesis from the measured cell
area and fixed at RTL freeze.

The planning derivation is given below. The SRAM areas are exact, and the
cell area uses a planning average of 23.5 um^2 per cell (a quarter of the
cells flip-flops of 52.6 um^2, the rest averaging 13.8 um^2).

=============================================  ====================
Quantity                                       Planning value
=============================================  ====================
SRAM area (6 macros)                           0.456 mm^2
cell area, 31,000 x 23.5 um^2                  0.729 mm^2
content                                        1.185 mm^2
L area at 52%                                  2.278 mm^2
B = sqrt(9/8 x L area)                         1,600 um
empty square B/3                               533 um
die side, B + 2 x (60 + 180 + 140 um)          2,360 um
pad pitch, (2,360 - 2 x (140 + 180) um) / 16   107.5 um
=============================================  ====================

The die side adds to B a clearance of 60 um between core and pads, the pad
depth of 180 um and an edge margin of 140 um on each side. The preload images
need 2 x 784.48 = 1,569 um end to end, and with their halo of 15 um at each
end 1,599 um, which fits B = 1,600 um with 1 um to spare. If the outline set
at freeze is narrower than that, image B goes upright on the west edge below
``training``, with its pins facing east.

11.2 Regions
------------

The units are placed along the data flow, from the sample pads on the west to
the FEC pads on the east, as shown below.

========================  ============================================  ================================================
Region                    Contents                                      Reason
========================  ============================================  ================================================
north-west corner         ``training``, about 860 x 620 um, set back    fed from the west pads, reports once a field;
                          60 um from the north and west edges           the channels carry the nets of the pads that
                                                                        face it
west, below ``training``  sample port at the edge, feedforward filter   next to the sample pads
north strip               SPI target and register file, between         next to the north pads
                          ``training`` and the notch
centre and south          feedback windows 1 to 3 with their lanes,     between the images and the slicer
                          path tracker, preload store logic
south edge                preload images A and B end to end, pins       their bus rises straight into the windows; the
                          facing north                                  south pads' nets cross them on Metal5 over 64 um
east, below the notch     slicer, window 0 and its lanes, delay line    the decision loop closes here
                          against the notch's south edge, pins facing
                          south
south-east                FEC port and divider                          next to the FEC pads
========================  ============================================  ================================================

Inside ``training``, the 512x64 lies along the north edge with its pins down,
the two 512x32 lie side by side along the south edge (833 um of the 860 um)
flipped so their pins face up, and the logic fills the band of 237 um between
them. SRAMs sit against a core edge or the notch wherever possible, so that
no bus has to cross them on Metal5. Every SRAM's pins face the logic it
serves, never another macro's back.

12 Power grid
=============

Signals use Metal1 to Metal5. The grid uses TopMetal1 and TopMetal2, with
Metal1 rails in the rows and Metal5 stripes across each SRAM's Metal4 supply
pins. A core ring follows the L, and every supply pad has its own strap into
the ring. The partition has its supply pins on TopMetal1, and the top joins
them from TopMetal2.

The static IR drop limit of 3% per rail is shared out between the levels,
because their drops add. The budget is given in this table.

============  ========  =====================
Level         Share     At 1.20 V
============  ========  =====================
``iloilo``    2%        24 mV
``training``  1%        12 mV
total         3%        36 mV
============  ========  =====================

The DC current in each pad and strap is checked by the project's own script
against the technology LEF's limits at the workload's power.

13 Clock tree
=============

The clock enters near the middle of the south side. The tree is built from a
root at the centre of the bounding box, which lies inside the L, with leaf
clusters of 8 sinks at most. The coefficient registers are clock-gated one
64-bit word (four coefficients) per gate, because each word is written once a
symbol. ``smp_clk`` drives only the capture registers beside the west pads.
``fec_div`` drives only the FEC output registers beside the east pads.

14 Scan
=======

There are four scan chains, balanced to within 2% in length. Chain 3 passes
through ``training``, whose scan ports stand in its RTL, and is completed
with top-level registers to the common length. Chains 0 to 2 are stitched
after placement. Shift runs at 25 MHz on ``clk`` with the constraints of the
``shift`` mode.

15 Long buses
=============

The buses expected to run over 600 um are listed below, with the stations
planned at first. The bus plan reports their measured length, layers,
stations and slack.

============================  ===================  ====================  ==========================  ====================
Bus                           Width                From                  To                          Stations
============================  ===================  ====================  ==========================  ====================
Preload reload                64                   preload images        coefficient words of all    1, then one buffer
                                                                         windows and the             tree per window
                                                                         feedforward filter
Preload save                  64                   lane read muxes       preload images              1
Delay-line read               16                   delay line            window heads                1
Decision and error broadcast  5                    slicer                windows 1 to 3,             1
                                                                         feedforward lanes
Window sums                   4 x 24 (4 x 25 at    windows               slicer                      1
                              160 taps)
Sync flags with each symbol   2                    sample port           ``fec_port``                1
Field sync strobe             1                    ``training``          sample port                 0
Feedforward sum               24                   feedforward filter    slicer                      1
Sample stream                 24                   sample port           feedforward filter,         0
                                                                         ``training``
Path reports                  52                   ``training``          path tracker                0
============================  ===================  ====================  ==========================  ====================

16 Sizing
=========

``FEEDBACK_TAPS`` is the sizing parameter, 128 as planned and a multiple of
16 from 96 to 160. The lane count stays at 16, so the slot count per symbol
(6 to 10) follows the taps and the throughput is unchanged. Each tap adds
about 50 cells. The first synthesis counts the cells of both levels, and the
parameter is then set to come nearest 31,000 synthesized cells in all.

At the planning estimate the step of 16 taps moves the count by about 800
cells (2.6%) and B by about 1.3% (21 um), so the rule leaves the outline
within 11 um of its derivation in section 11.
