.. ===========================================================================
.. plan.rst : Iloilo-EQ specification, floorplan and clocking
.. ===========================================================================

=========================
Iloilo-EQ specification
=========================

1 Design
========

Iloilo-EQ is a decision-feedback equalizer for 8-VSB reception in
single-frequency networks. It takes 10-bit real baseband at two samples per
symbol, removes the echoes of a second transmitter up to 0 dB, and delivers a
3-bit decision, an 8-bit soft value and the segment and field sync flags for
every symbol to an FEC decoder. The core clock ``clk`` runs at 107.62 MHz, so a
symbol takes exactly 10 core cycles, called slots 0 to 9.

The die is built in IHP SG13G2. It has two levels: the chip top ``iloilo``,
which holds the pad ring and every unit but one, and the hardened partition
``training``, which holds the training estimator and its three SRAMs.

2 Number formats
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
decision code       3      code q gives the level a = 2q - 7 (-7 to +7, odd)
FF sum F(n)         24     (sum of c_k x) >> 7
window sum W_w(n)   24     sum of b_j a, 19 + log2(taps per window) bits
equalizer out y(n)  27     F(n) + P(n) + b_1 a(n-1)
soft value          8      sat(y >> 8, 8)
==================  =====  ==================================================

In y units the level a sits at a * 2048. A gain of 1.0 on a sample of
a * 32 therefore gives the level exactly.

3 Symbol-level behaviour
========================

3.1 Pairs and symbols
---------------------

Samples arrive in pairs. Pair n holds x(2n) and x(2n+1). The pair whose first
sample carries ``smp_sync`` = 1 starts a segment of 832 pairs. The decision
made from pair n is the estimate of the symbol carried by pair n - 1, because
the feedforward main tap lies one symbol behind the newest pair
(``MAIN_TAP_DELAY`` = 1, reset main tap at k = 2). Decision n therefore leaves
with the sync flags of pair n - 1.

3.2 Feedforward filter
----------------------

``F(n) = (sum over k = 0..31 of c_k(n) * x(2n + 1 - k)) >> 7``, with tap 0 on
the newest sample. The reset image sets c_2 = 8192 and every other tap to 0.

3.3 Feedback filter and slicer
------------------------------

Window w (0 to 3) holds ``WINDOW_TAPS`` = 32 taps b_{w,j} at the delays
``s_w + j``, where s_w is its start delay (1 to 993). Windows are in increasing
order without overlap: ``s_{w+1} >= s_w + 32``. The reset starts are 1, 33, 65
and 97, and every reset coefficient is 0.

``P(n)`` is the sum of ``b_{w,j}(n) * a(n - s_w - j)`` over every tap whose
delay ``s_w + j`` is 2 or more. The tap at delay 1 (window 0, j = 0, only when
s_0 = 1) is added at the slicer: ``y(n) = F(n) + P(n) + b_1 * a(n - 1)``.
A decision that was not produced since the last alignment counts as 0.

The slicer gives ``q(n) = clamp(floor(y / 4096) + 4, 0, 7)``, the level
``a(n) = 2 q(n) - 7``, the error ``e(n) = y(n) - 2048 a(n)`` and its sign
``g(n) = +1`` when ``e(n) >= 0``, else ``-1``. The soft value is
``sat(y(n) >> 8, 8)``.

3.4 Sign-error LMS
------------------

Both filters adapt with an error delay of ``LMS_DELAY`` = D = 2 symbols. The
coefficients used for symbol n are the ones after the update of symbol n - 1:

* ``c_k(n+1) = sat(c_k(n) - g(n-2) * (x(2(n-2) + 1 - k) >> mu_ff), 16)``
* ``b_{w,j}(n+1) = sat(b_{w,j}(n) - g(n-2) * (a(n - 2 - s_w - j) << mu_fb), 16)``

mu_ff (0 to 15) and mu_fb (0 to 8) are register fields. An update is skipped
(the coefficient kept) while the filter's LMS enable bit is 0, while the
stream is not locked, and for the first D + 1 symbols after an alignment.
Decisions counted as 0 give an update of 0. The feedforward filter keeps the
newest 32 + 2D = 36 samples.

3.5 Alignment, lock and watchdog
--------------------------------

The stream is locked while ``smp_valid`` is 1 and the watchdog has not fired.
The watchdog fires when no sample reaches the core for 7 core cycles. On loss
of lock, ``fec_valid`` falls, LMS and the tracker freeze, the running training
field is discarded, and the port waits for the next pair marked by
``smp_sync`` with ``smp_valid`` = 1. That pair is pair 0 of the new alignment.
On alignment the sample history, the window decision histories and the delay
line's contents count as 0. Coefficients and window starts are kept.
``fec_valid`` is 1 for the decisions of pairs 1 and later of an alignment.

Realignment only holds the slot counter for the cycles it needs, so a phase
of ``fec_div`` is lengthened and never shortened. The slot counter and the
divider are reset by ``rst_n`` alone.

3.6 Segment and field counters
------------------------------

The sample port numbers pairs within the segment (0 to 831, from the pair
marked by ``smp_sync``) and segments within the field, modulo the register
``field_length`` (6 to 313). A strobe from ``training``, given while the
field sync segment is still running, sets that segment's number to 0.
``fec_seg_sync`` is 1 with the decision of the first symbol of every segment,
``fec_field_sync`` with the first symbol of segment 0 once the field counter
has been loaded.

4 Training estimator
====================

4.1 PN511 and field sync search
-------------------------------

The PN511 chips come from a 9-bit register r, started at 0b010000000. Each
step outputs chip r[8] and shifts in ``r[8]^r[6]^r[5]^r[3]^r[2]^r[0]`` at bit 0.
Chip 1 is the level +5, chip 0 is -5. The field sync segment carries chips
0 to 510 in the symbols 4 to 514 of the segment.

For every segment the estimator forms ``S = sum over i of p(i) * sgn(x(2(4+i)))``,
with p(i) = +1 or -1 and ``sgn(x) = +1`` for x >= 0. When S reaches the
register ``search_threshold`` the segment is the field sync segment and the
strobe is sent.

4.2 Capture and correlation
---------------------------

Once the field counter is loaded, the estimator captures 1024 pairs (2048
samples), starting ``capture_lead`` pairs before symbol 4 of segment 0. Capture
A holds samples 0 to 1023, capture B samples 1024 to 2047, two samples a word
(bits 9:0 the even sample, bits 25:16 the odd one). It then forms, on 16
lanes, ``r(L) = sum over i = 0..510 of p(i) * x(L + 2i)`` for L = 0 to 1023,
and writes r(L) as a 32-bit word into the channel estimate, lags 2m and 2m+1
in word m (bits 31:0 and 63:32).

4.3 Two-path search
-------------------

Path A is the lag of the largest |r(L)|, path B the lag of the largest |r(L)|
with ``|L - A| >= min_separation``, the lowest lag winning a tie. The report
gives the earlier path first: lag (10 bits) and magnitude ``|r| >> 2`` (16
bits) of each, 52 bits in all, with a strobe. A field in which the stream lost
lock, or whose correlation had not ended by the next capture, is flagged as
unfinished and not reported.

5 Path tracker and preload images
=================================

The tracker keeps the main-path weight w (8 bits, reset 0) and the reference
path (0 for the earlier path, reset 0). On each report it computes
``share = min(255, floor(256 * m_late / (m_early + m_late)))`` (0 when both
are 0) and ``w = w + ((share - w) >> weight_rate)``. With reference 0 and
``w >= threshold_high`` it requests a swap to 1; with reference 1 and
``w <= threshold_low`` a swap to 0.

A swap never changes the symbol numbering, which stays on the earlier path.
It changes taps and window starts only.

Each image has a header word (word 63): bit 63 valid, bits 57:48 the path lag
the image was built for, and bits 39:0 the four window starts. Words 0 to 7
hold the feedforward taps (word k holds c_{4k} to c_{4k+3}, c_{4k} in bits
15:0). Words 8 + 8w + k hold window w's taps 4k to 4k + 3. The host writes
the images over the register port. A swap to an image whose valid bit is 0,
or whose lag differs from the reported lag of its path by more than
``lag_tolerance``, is not made, and the status bit ``image_stale`` and its
interrupt are set.

A swap or a load command starts at symbol S, the first symbol of segment
``swap_segment`` of the field. The sequence is:

==================  =========================================================
Symbols             Action
==================  =========================================================
S to S+4            save: symbol S+i writes group i of the current image
                    (group 0 the feedforward words, group 1+w window w) with
                    the values read in that symbol (a load command skips it)
S+5                 feedforward words replaced; symbol S+6 uses the new taps
T_w - 34 to T_w-1   window w's shadow history fills from its new start
T_w = S+6+40(w+1)   window w uses its new start and coefficients from T_w on
==================  =========================================================

A swap requested during this sequence waits for it to end.

6 Unit boundaries and the slot schedule
=======================================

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
