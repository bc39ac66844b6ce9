.. ===========================================================================
.. interface.rst : ports, registers and access rules of Iloilo-EQ
.. ===========================================================================

=====================
Iloilo-EQ interface
=====================

1 Ports
=======

The ports and registers below are those of release 3.1. Rules that came
with release 2.1 are marked as such and hold for release 3.1.

Every signal port of the die is listed in the table below. Input and output
delays are given against the port's clock at the pins, and every output pad
drives 10 pF. The reset behaviour of each port is given in the
specification, section 3.3.

====================  ===  =====  ============  ===============================  ==========================================
Port                  Dir  Width  Clock         Timing                           Function
====================  ===  =====  ============  ===============================  ==========================================
``clk``               in   1      own           9.292 ns (func), 40 ns (shift)   core clock
``rst_n``             in   1      none          asynchronous, low for at least   chip reset, active low
                                                92.9 ns with ``clk`` and
                                                ``smp_clk`` running
``smp_clk``           in   1      own           46.46 ns, locked to ``clk`` at   sample clock from the demodulator
                                                1:5, any phase
``smp_data``          in   10     ``smp_clk``   rising edge, input delay 2 to    sample, two's complement
                                                20 ns
``smp_sync``          in   1      ``smp_clk``   as ``smp_data``                  1 with the first sample of each segment
                                                                                 sync
``smp_valid``         in   1      ``smp_clk``   as ``smp_data``                  demodulator locked
``fec_clk``           out  1      ``fec_div``   92.92 ns, rises with slot 5,     output clock, 10.762 MHz
                                                low in slots 0 to 4
``fec_decision``      out  3      ``fec_clk``   change at the ``fec_div`` fall,  decision code q, level 2q - 7
                                                output delay 40 ns before the
                                                ``fec_clk`` rise
``fec_soft``          out  8      ``fec_clk``   as ``fec_decision``              soft value, two's complement
``fec_seg_sync``      out  1      ``fec_clk``   as ``fec_decision``              first symbol of a segment
``fec_field_sync``    out  1      ``fec_clk``   as ``fec_decision``              first symbol of a field
``fec_valid``         out  1      ``fec_clk``   as ``fec_decision``              the other FEC outputs carry a symbol
``spi_sclk``          in   1      own           100 ns or longer, idle low       SPI clock, runs only in a frame
``spi_cs_n``          in   1      none          high for at least 28 ns          frame select, active low
                                                between frames, falls 28 ns or
                                                more before the first
                                                ``spi_sclk`` rise
``spi_mosi``          in   1      ``spi_sclk``  rising edge, input delay 22 ns   data in, most significant bit first
``spi_miso``          out  1      ``spi_sclk``  changes at the falling edge,     data out, 0 outside the data bits
                                                output delay 22 ns
``sts_lock``          out  1      ``clk``       registered, read asynchronously  STATUS ``locked``
``sts_irq``           out  1      ``clk``       registered, read asynchronously  interrupt, ``irq_enable`` and any IRQ
                                                                                 bit set
``scan_in``           in   4      ``clk``       shift mode, input delay 16 ns    scan chain inputs
``scan_out``          out  4      ``clk``       shift mode, output delay 16 ns   scan chain outputs, 0 while
                                                                                 ``scan_en`` is 0 (from release 2.1)
``scan_en``           in   1      ``clk``       shift mode, input delay 16 ns    scan shift enable
``test_mode``         in   1      none          static                           test clock and reset control
====================  ===  =====  ============  ===============================  ==========================================

The FEC outputs change on the falling edge of ``fec_div`` at the start of
slot 0, half a period before ``fec_clk`` rises, so the receiver samples them
on the rising edge of ``fec_clk``. Exactly one ``fec_clk`` period carries
``fec_valid`` = 1 for each output symbol. No phase of ``fec_clk`` is shorter
than 5 core cycles, also across a realignment or a datapath reset.

2 Register port
===============

The register port is an SPI mode 0 target (clock idle low, data sampled on
the rising edge of ``spi_sclk`` and changed on the falling edge), most
significant bit first. A frame is 24 bits while ``spi_cs_n`` is 0, laid out as
shown below.

=======  ================================================================
Bits     Meaning
=======  ================================================================
23       1 write, 0 read
22:16    register address
15:0     write data on ``spi_mosi``, the read data register on ``spi_miso``
=======  ================================================================

The target counts the rising edges of a frame up to 25 and holds the word
made at the 24th. The word is taken in ``clk`` only after ``spi_cs_n`` rises,
so a frame of fewer or more than 24 bits is ignored. The rise passes the two
flops of a synchronizer, and the word is taken at the third rising edge of
``clk`` after it. A write frame writes its register at the fourth edge, 3 to
4 core cycles after the rise, and ``sts_irq`` follows one edge later. A read
frame loads the read data register with the addressed register at the fourth
edge, and a write frame leaves it. The next frame, of either kind, shifts
the read data register out on its bits 15:0: bit 15 is driven at the falling
edge after the 8th rising edge, and each further bit at the following
falling edges. ``spi_miso`` is 0 outside the data bits and while
``spi_cs_n`` is 1. The read data register is 0 after ``rst_n``. A register
that does not exist reads as 0 and ignores writes.

The held word and its handshake into ``clk`` are reset by ``rst_n`` only, not
by ``spi_cs_n``. After ``rst_n`` rises, the host must wait 10 core cycles
(93 ns) before it starts the first frame, as the specification gives in
section 3.3. ``spi_cs_n`` must then stay high for at least 28 ns (3 core
cycles) between frames.

3 Registers
===========

The registers are listed in the table below. Fields not named read as 0, and
write-only registers read as 0. The register file is reset by ``rst_n``
only.

=====  ================  ====  ==================================================
Addr   Name              Type  Fields (reset value)
=====  ================  ====  ==================================================
0x00   ID                RO    0x1E0D (releases 3.0 and 3.1), 0x1E0C in release
                               2.1 and 0x1E0B in release 2.0
0x01   CONTROL           RW    0 lms_ff_enable (1), 1 lms_fb_enable (1),
                               2 tracker_enable (0), 3 datapath_reset (0),
                               4 sample_reset (0), 5 irq_enable (0)
0x02   STATUS            RO    0 locked, 1 aligned, 2 reference path,
                               3 sequence busy, 4 report valid,
                               5 memory busy, 6 field counter loaded
0x03   IRQ               W1C   0 image_stale, 1 report, 2 lock lost,
                               3 training unfinished, 4 memory refused
0x04   STEP              RW    3:0 mu_ff (6), 11:8 mu_fb (0)
0x05   FIELD_LENGTH      RW    8:0 segments (313)
0x06   CAPTURE_LEAD      RW    9:0 pairs (16)
0x07   SEARCH_THRESHOLD  RW    9:0 (150)
0x08   MIN_SEPARATION    RW    9:0 lags (8)
0x09   WEIGHT_RATE       RW    2:0 (2)
0x0A   THRESHOLDS        RW    7:0 threshold_low (96), 15:8 threshold_high (160)
0x0B   LAG_TOLERANCE     RW    9:0 (4)
0x0C   SWAP_SEGMENT      RW    8:0 (6)
0x0D   WEIGHT            RO    7:0 main-path weight
0x0E   EARLY_LAG         RO    9:0
0x0F   EARLY_MAGNITUDE   RO    15:0
0x10   LATE_LAG          RO    9:0
0x11   LATE_MAGNITUDE    RO    15:0
0x12   COMMAND           WO    0 load image A, 1 load image B, 2 swap
0x18   MEM_SELECT        RW    1:0 0 image A, 1 image B, 2 delay line,
                               3 channel estimate (0)
0x19   MEM_ADDRESS       RW    8:0 word address, +1 after each access (0)
0x1A   MEM_DATA0         RW    bits 15:0 of the word (0)
0x1B   MEM_DATA1         RW    bits 31:16 (0)
0x1C   MEM_DATA2         RW    bits 47:32 (0)
0x1D   MEM_DATA3         RW    bits 63:48 (0)
0x1E   MEM_COMMAND       WO    0 write (1) or read (0); any write starts
=====  ================  ====  ==================================================

The fields act as follows.

* ``mu_fb`` values above 8 act as 8, and ``field_length`` values below 6 act
  as 6. Both read back as written. ``search_threshold`` is compared unsigned
  with the search sum, so a value above 511 never finds a field sync, and
  its bit 0 never changes the outcome.
* The CONTROL reset bits are levels. A reset lasts from the write that sets
  its bit to the write that clears it.
* STATUS ``locked`` is 1 while the stream is locked, which can be before the
  port has aligned. ``aligned`` is set at the first alignment and stays 1
  until ``rst_n`` or a datapath reset, because the slot counter then keeps
  its phase. ``reference path`` is 0 for the earlier path and changes at the
  swap point S. ``sequence busy`` is 1 from the cycle after the strobe of S
  to the strobe of S+165 of a save and load sequence. ``report valid`` is 1
  once a report has been taken since ``rst_n``. ``memory busy`` is 1 from the
  cycle after a memory command that makes an access takes effect to the
  cycle in which that access ends (section 4). ``field counter loaded`` is
  set by a field sync strobe and cleared at pair 0 of an alignment and by a
  datapath reset.
* An IRQ bit is set by its event and cleared by writing 1 to it. A write of
  0 leaves it, and an event in the cycle of its clear keeps the bit set.
  ``sts_irq`` is 1 while ``irq_enable`` is 1 and any IRQ bit is set, one
  cycle later than the register.
* The IRQ events are these. ``image_stale`` is set when a request is refused
  at a swap point. ``report`` is set when a report is taken.
  ``lock lost`` is set by a loss of lock (specification, section 7.5), not by
  a relock. ``training unfinished`` is set when a field is dropped after its
  capture began. A datapath reset sets neither of these two bits.
  ``memory refused`` is set by a memory command made while
  ``datapath_reset`` is 1, by a MEM_COMMAND write while ``memory busy`` is 1,
  and by an access that a datapath reset cuts off.
* A report is taken when the estimator reports a finished field. It loads
  the four report registers and sets ``report valid``. The report registers
  hold the last report since ``rst_n`` and are 0 before it. WEIGHT and the
  reference path are 0 after a datapath reset.
* Each data bit of a COMMAND write gives its own one-cycle request, which
  sets one pending request, served at the next swap point as the
  specification gives in section 9.3. A load command sets the reference path
  to the image's path.

4 Memory access
===============

A memory command reads or writes one word at MEM_ADDRESS of the selected
memory through MEM_DATA0 to MEM_DATA3, then increments MEM_ADDRESS. Any write
to MEM_COMMAND starts a command, whose bit 0 selects a write (1) or a read
(0). The command takes the select, address and data held in the MEM
registers, which ignore host writes until its access ends. On completion
MEM_ADDRESS becomes that address plus 1, wrapping at 512, and a read loads
MEM_DATA0 to MEM_DATA3. Each memory's word is laid out as shown below.

==================  ======  =======  ====================================================
Memory              Words   Access   Word
==================  ======  =======  ====================================================
image A, image B    64      RW       specification, section 9.2, MEM_ADDRESS bits 5:0
                                     used
delay line          512     RO       MEM_DATA0 only, MEM_DATA1 to MEM_DATA3 cleared;
                                     word (n mod 1024) >> 1 holds decision n of the
                                     alignment, an even n in bits 7:0 and an odd n in
                                     bits 15:8, each byte 1 (valid), four 0 bits and
                                     the 3-bit code
channel estimate    512     RO       bits 31:0 r(2m), bits 63:32 r(2m + 1), each a 19-bit
                                     sum sign-extended to 32 bits
==================  ======  =======  ====================================================

A write to the delay line or the channel estimate makes no access, and
MEM_ADDRESS still increments. Words of the delay line not written since the
last alignment hold older decisions, although the filters count them as 0.

The host waits for STATUS ``memory busy`` = 0 before it writes the next MEM
register. The bit stays 1 up to the cycle in which the access ends, which is
the cycle of the memory's done pulse (specification, section 10.1), and a
MEM_COMMAND that takes effect in the next cycle is accepted. While the bit is
1, a write to MEM_SELECT, MEM_ADDRESS or a MEM_DATA register is ignored
without an interrupt. A MEM_COMMAND written then is ignored as well. It makes
no access, leaves the MEM registers as they are and sets ``memory refused``,
so that a host which did not wait sees the lost command.

5 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given
in the tables below. "Free" means that either order can occur and a test
must accept both. S is the first symbol of a save and load sequence.

5.1 Preload images
------------------

Each image is one SRAM, shared by the save and load sequence, the header
cache and the register port. The sequence has priority, and the register
port is served only while no sequence runs.

==  ===========================================================  ========================================================
#   Requests                                                     Outcome
==  ===========================================================  ========================================================
1   memory command to an image during a save and load sequence   It waits until the sequence ends (S+165) and then runs.
                                                                 The sequence uses the image as it was at S, because the
                                                                 last window's reads come before the waiting access.
2   memory command to an image outside a sequence                It runs within 8 core cycles.
3   header write to an image and the image check at a swap       A MEM_COMMAND taken at least 5 core cycles before the
    point                                                        strobe of S is seen by the check at S. One taken later
                                                                 is not seen at S.
4   header save (S+4) and the save of window 3's words           The header is written in the first cycle without a save,
                                                                 and both are kept.
==  ===========================================================  ========================================================

5.2 Delay line
--------------

The delay line is one SRAM. A decision pair is written in slot 0 of every
second symbol, the windows read in slots 4 and 5, and the shadow histories
read in slots 6 to 9 while they fill. These fixed slots never meet.

==  ===========================================================  ========================================================
#   Requests                                                     Outcome
==  ===========================================================  ========================================================
5   read of the delay line while the windows use it              It runs within one symbol, in a slot that the windows
                                                                 leave free. For the word written in that symbol it
                                                                 returns the old or the new pair (free).
6   decision write, window reads and shadow fill reads           They keep their fixed slots and never meet.
==  ===========================================================  ========================================================

5.3 Capture and channel estimate
--------------------------------

The capture SRAMs are written by the capture and read by the correlator. The
channel estimate is written by the correlator and read by the two-path search
and the register port.

==  ===========================================================  ========================================================
#   Requests                                                     Outcome
==  ===========================================================  ========================================================
7   read of the channel estimate while the estimator captures,   It waits until the report or the drop of the field,
    correlates or searches                                       then runs.
8   read of the channel estimate at other times                  It runs within 8 core cycles and returns the last
                                                                 correlation, partly overwritten if a field was dropped,
                                                                 or cut by a datapath reset, while correlating.
9   capture and correlator on the capture SRAMs                  The capture writes. A capture that starts while the
                                                                 correlator still reads the one before drops that field,
                                                                 with ``training unfinished`` and no report. At a fixed
                                                                 CAPTURE_LEAD and a field of 6 segments or more they never
                                                                 meet (specification, section 8.2), so only a CAPTURE_LEAD
                                                                 write made during a correlation can cause it.
9a  CAPTURE_LEAD write during a correlation, with the next       The field is reported, and the next capture starts at
    capture starting after that report                           the new lead's pair. A write that moves the start
                                                                 between segment 0 and the last segment of the field
                                                                 before at the same pair index (a lead of 4 and one of
                                                                 836 or more, either way) moves it as well.
9b  CAPTURE_LEAD write during a capture                          The running capture goes on, and the new lead takes
                                                                 effect from the next field's capture, also when its
                                                                 start is a pair still to come in the running field.
10  field sync strobe during a capture                           The field counter is reloaded and the capture goes on.
==  ===========================================================  ========================================================

5.4 Registers and requests
--------------------------

The outcomes below concern the register file, the memory access registers
and the pending requests of the tracker.

===  ===========================================================  ========================================================
#    Requests                                                     Outcome
===  ===========================================================  ========================================================
11a  write to MEM_SELECT, MEM_ADDRESS or a MEM_DATA register      It is ignored, without an interrupt.
     while ``memory busy`` is 1
11b  MEM_COMMAND write while ``memory busy`` is 1                 It is ignored. No access is made, the MEM registers keep
                                                                  their values and ``memory refused`` is set, so
                                                                  ``sts_irq`` rises one cycle later while ``irq_enable``
                                                                  is 1.
11c  case 11b and a write of 1 to ``memory refused``              They are two frames, whose writes take effect more than
                                                                  250 core cycles apart, so they never meet in one cycle.
                                                                  The later one decides: a refusal after the clear leaves
                                                                  the bit set, and a clear after the refusal clears it.
11d  MEM_COMMAND write that takes effect in the first cycle       It is accepted and starts its access, and no IRQ bit is
     after ``memory busy`` falls                                  set. One in the cycle in which the access ends is case
                                                                  11b.
12   memory command during ``datapath_reset``                     It is refused. No access is made, MEM_ADDRESS is
                                                                  unchanged and ``memory refused`` is set.
13   ``datapath_reset`` set while an access waits or runs         The access is abandoned: ``memory busy`` clears,
                                                                  MEM_ADDRESS is unchanged and ``memory refused`` is set.
14   register write during ``datapath_reset`` or                  It is kept, because the register file is reset by
     ``sample_reset``                                             ``rst_n`` only.
15   STEP or CONTROL write and a pair strobe                      The new value governs the first pair strobed after the
                                                                  cycle in which the write takes effect. A write that takes
                                                                  effect in the cycle after the strobe of pair n leaves the
                                                                  update of symbol n at the old value.
16   IRQ event in the cycle of a write of 1 to its bit            The bit stays set.
17   COMMAND write during ``datapath_reset``                      It is dropped, because the pending requests live in the
                                                                  tracker.
18   COMMAND or tracker swap request during a sequence            It stays pending and runs at the first swap point after
                                                                  the sequence ends.
19   COMMAND swap bit and tracker swap request together, or a     Each request sets its pending bit. A bit set twice gives
     request in the cycle its bit is served                       one sequence, and a request in the serving cycle stays
                                                                  pending for a later swap point.
20   several requests pending at one swap point                   The lowest COMMAND bit runs, and the others wait for
                                                                  later swap points.
21   report and swap point in the same pair window                Free within the report window of the specification,
                                                                  section 8.2. Outside it the report is used from the next
                                                                  swap point on.
22   ``datapath_reset`` set during a sequence                     The sequence ends, and taps and starts return to their
                                                                  reset values. A saved image keeps the words written so
                                                                  far, and its old header unless S+4 has passed.
23   loss of lock during a sequence                               The sequence continues with the pairs of the next
                                                                  alignment.
37   window load at pair n and no strobe of pair n + 1, because   The load stays pending and is made at the next strobe,
     lock is lost or a relock drops the half pair                 pair 0 of the next alignment: window w takes the
                                                                  image's taps and the new start (from release 2.1).
===  ===========================================================  ========================================================

5.5 Register port and rst_n
---------------------------

The SPI frames and ``rst_n`` meet as follows.

==  ===========================================================  ========================================================
#   Requests                                                     Outcome
==  ===========================================================  ========================================================
24  frame beginning in the first core cycle after ``rst_n``      It is ignored.
    rises
25  frame beginning 2 to 9 core cycles after ``rst_n`` rises     It is ignored or accepted (free).
26  frame beginning 10 or more core cycles after ``rst_n``       It is accepted.
    rises
27  ``rst_n`` falling within 10 core cycles after a write frame  The register file is reset, so no written value
    ends                                                         remains.
28  frame of fewer or more than 24 bits                          It is ignored, and the registers and the read data
                                                                 register are unchanged.
==  ===========================================================  ========================================================

5.6 Sample port and sample_reset
--------------------------------

A sample reset that takes effect while a late second sample crosses into
``clk`` meets that pair as given in this table. The second sample of pair n
is late when the crossing resolves a cycle late, so that it arrives in
slot 1. The outcomes hold with LMS on and with feedback taps other than 0
(from release 2.1). Any other second sample that has not reached ``clk``
when ``sample_reset`` takes effect, an on-time one included, may be strobed
or dropped (free).

==  ===========================================================  ========================================================
#   Requests                                                     Outcome
==  ===========================================================  ========================================================
29  ``sample_reset`` set by a write that takes effect at the     Pair n is strobed. Its decision leaves with
    end of slot 0, when the late second sample of pair n         ``fec_valid`` = 1, its feedforward update is made and
    arrives in slot 1                                            lock is lost after it. The crossing toggle cleared by
                                                                 the reset arrives in slot 3 as a sample with
                                                                 ``smp_valid`` = 0 while the port searches, and asks for
                                                                 a hold of 3 cycles. The hold is made in slot 9, after
                                                                 the decision of pair n has left, so the ``fec_clk`` low
                                                                 phase that holds the strobe keeps its 5 core cycles and
                                                                 the next one lasts 8. F(n) and the decision of pair n
                                                                 are the specification's sum.
30  case 29 with feedforward products of word 0 other than 0     Slot 3 is not held, so word 0 is written and accumulated
                                                                 once. F(n) and the decision of pair n are the
                                                                 specification's sum, and the update of symbol n is made
                                                                 once.
31  ``sample_reset`` set by a write that takes effect at the     Pair n is strobed. Its decision leaves with
    end of slot 9, when the late second sample of pair n         ``fec_valid`` = 1, its feedforward update is made and
    arrives in slot 1                                            lock is lost after it. The cleared crossing toggle
                                                                 arrives in slot 2 while the port searches and asks for a
                                                                 hold of 2 cycles, which is made in slot 9 after the
                                                                 decision of pair n has left, so the ``fec_clk`` low
                                                                 phase that holds the strobe keeps its 5 core cycles and
                                                                 the next one lasts 7. Slot 2 is not held, so word 1 is
                                                                 accumulated once, and F(n) and the decision of pair n
                                                                 are the specification's sum.
32  ``sample_reset`` set, and the LMS enable bits changed, by    Pair n is strobed, and both of its updates are made with
    one write that takes effect at the end of slot 0, when the   the enable bits and step sizes of that write, although
    late second sample of pair n arrives in slot 1               lock is lost in the cycle of its strobe. The next
                                                                 alignment starts from the updated taps.
==  ===========================================================  ========================================================

5.7 Relocks during a sequence
-----------------------------

A relock whose sync comes on the second sample of a pair holds slot 0 for 5
core cycles. When that hold falls within an image load, it meets the load
as given in this table.

==  ===========================================================  ========================================================
#   Requests                                                     Outcome
==  ===========================================================  ========================================================
33  relock sync on the second sample of pair S+6, arriving in    Each feedforward word is written as it returns from the
    slot 0 while the image words of the load at S+5 return       image. Pair 0 of the new alignment is S+6 of the
                                                                 sequence, and it and every later symbol use the image's
                                                                 taps.
34  relock sync on the second sample of pair T_w - 1, arriving   Each image word is written to its own place and reaches
    in slot 0 while window w's image words are read              the lanes as an operand only in its own word's slot.
                                                                 Window w uses the image's taps and new start from pair
                                                                 1 of the new alignment, which is T_w of the sequence,
                                                                 and that symbol uses the image's delay-1 tap.
==  ===========================================================  ========================================================

5.8 Resets during SRAM reads
----------------------------

Each SRAM wrapper registers a request in the cycle after it is made, and
the macro reads at the next edge. A reset that the reader takes can
therefore meet a read in flight. The windows read the delay line in slots
4 and 5 and load the data in slots 8 and 9, while the slot counter runs on
``rst_n`` alone, so a datapath reset can end between a window read and its
load.

==  ===========================================================  ========================================================
#   Requests                                                     Outcome
==  ===========================================================  ========================================================
35  ``rst_n`` or ``datapath_reset`` while a read of the delay    The read may be made or dropped (free), and its data
    line is in flight, also a datapath reset that covers the     reach no output. A window loads only the data of reads
    window reads of slots 4 and 5 and ends before slot 7         made after the reset, and its history entries count as
                                                                 0 until the symbols of the next alignment fill them.
                                                                 A register port read is cut as in cases 13 and 27.
36  ``rst_n`` or ``datapath_reset`` while the search or the      The read may be made or dropped (free), and its data
    register port reads the channel estimate                     reach no output. The next report comes from the next
                                                                 captured field, and the estimate keeps its words, so a
                                                                 register port read after the reset returns the word of
                                                                 the last correlation.
==  ===========================================================  ========================================================

5.9 Checks
----------

Each case above is checked by the testbench run given in this table
(``+test=NAME``, described in ``tb/README.rst``). Case runs compare every
valid output symbol with the model. Cases 11a to 11d are also checked by the
unit test of the register port (``tests/unit/register_port_tb.sv``, "unit
test" below), in which a frame can be placed on a given cycle. The checks of
these four cases name their case when they fail ("case 11b: ...").

The checks of cases 30 to 34 fail on filters that accumulate, count or
load by slot in the repeated cycles of a held slot (specification, section
10.5). Those of cases 11b and 11c, and the unit test's command in the cycle
of the done pulse (case 11d), fail on a register port that drops a
MEM_COMMAND made while busy without setting ``memory refused``. That of case
9a fails on a capture that takes a lead of 5 or 6 as a short one, and on
start registers that keep the old segment when a lead changes the segment
alone.

===  ==========================  =================================================================================
#    Run                         Check
===  ==========================  =================================================================================
1    collisions                  image B read issued 10 symbols into a swap waits and returns its word. An image A
                                 write issued 10 symbols into the swap back waits, window 3 is loaded with the old
                                 word while the decisions stay exact, and the new word reads back afterwards.
2    collisions, every case run  image words written and read outside a sequence
3    swap                        ``feedback_save``: image B's valid header written 9 cycles before the strobe of S,
                                 and the swap accepted at S
4    swap                        ``feedback_save``: saved window 3 words and header read back against the model
5    collisions                  four reads behind the newest decisions, then reads aimed at the word being written,
                                 at the words next to it (either pair) and at words 3 away (new or old pair)
6    every case run              decisions against the model
7    collisions                  estimate word 500 read during the second correlation
8    collisions                  lags 0 to 15 of a correlation cut by a datapath reset
9    collisions                  CAPTURE_LEAD 836 written during the third correlation, ``training unfinished`` and
                                 no report
9a   two_path                    ``capture_lead``: CAPTURE_LEAD 4 and then 837 in the setup, and 836, 4, 6 and 5
                                 written during the correlations of four fields. Each of the five reports comes in
                                 its window, with IRQ 0x0002, and its report registers and WEIGHT read as the model
                                 gives them.
9b   none                        not checked at the top level
10   short_fields, collisions    captures across the strobe (leads 500 and 16), report registers, estimate word 500
11a  collisions, unit test       MEM_SELECT, MEM_ADDRESS and the four MEM_DATA registers written while an
                                 estimate read waits for the report: all six read back unchanged, IRQ 0 and
                                 ``sts_irq`` 0. The unit test also holds the waiting access's select, address and
                                 data at the memory port.
11b  collisions, unit test       MEM_ADDRESS and MEM_COMMAND written while an image read waits, MEM_ADDRESS and
                                 ``memory refused`` after it. A write and a read command while the estimate read
                                 waits: IRQ 0x0010, the six MEM registers unchanged, MEM_ADDRESS 501 and word 500
                                 after the report, and ``sts_irq`` rising as many ``clk`` edges after the frame
                                 as after a CONTROL write that sets ``irq_enable`` over a set bit. The unit test
                                 sees no request at the memory port.
11c  collisions, unit test       a clear of ``memory refused`` and a refused command in back-to-back frames, in
                                 both orders. In the unit test ``spi_cs_n`` is high for 3 cycles between them and
                                 their writes take effect more than 250 cycles apart.
11d  unit test, collisions       unit test: a command in the cycle of ``image_mem_done`` is refused and one in the
                                 next cycle makes its request, with no IRQ bit set. collisions: the first
                                 MEM_COMMAND after STATUS reads ``memory busy`` 0 at the end of the swap back
                                 writes image A word 32, moves MEM_ADDRESS on and sets no IRQ bit.
12   collisions                  image write during a datapath reset
13   collisions                  estimate read waiting for the fourth correlation, cut by a datapath reset
14   collisions, reset_alone     STEP written during ``datapath_reset``, THRESHOLDS during ``sample_reset``
15   spi_frames                  ``step_timing``: STEP and CONTROL writes one cycle after a pair strobe
16   short_fields                timed IRQ write of 1 to ``image_stale`` in the cycle of its event
17   collisions                  a load of image B written during a datapath reset, not served at the swap point
18   swap                        ``feedback_save``: COMMAND swap written during the load at pair 0, run at pair 4992.
                                 A tracker request during a sequence is not checked.
19   none                        not checked at the top level
20   relock                      loads of images A and B pending at pair 0, image B at the next swap point
21   swap, two_path              report before the swap point. Inside the report window nothing is checked, because
                                 the case generator refuses such a case.
22   collisions                  datapath reset in symbol S+2, image A with the saved feedforward words and its old
                                 window 3 word and header
23   swap                        ``feedback_save``: ``smp_clk`` stopped at S+30, windows loaded in the next alignment
24   reset_alone                 write frame begun in the first cycle after ``rst_n``
25   reset_together              write frames begun 2 to 9 cycles after ``rst_n``
26   spi_frames, every run       first frame after ``rst_n``
27   reset_together              ``rst_n`` in each of the 10 cycles after a write frame
28   spi_frames                  frames of 23 and 25 bits, writes and reads
29   reset_alone                 late pair 30 of an alignment with LMS on and ``mu_ff`` = 0, symbols of pairs 1 to 30
                                 against the specification's sum and ``fec_clk`` low for 8 cycles
30   reset_alone                 the late pair of 29 with x1 = -512 on pair 25 and x1 = -96 on pair 29, symbols of
                                 pairs 1 to 30 against the model and ``fec_clk`` low for 8 cycles
31   reset_alone                 the stream of 30 with the sample reset one cycle earlier, symbols of pairs 1 to 30
                                 against the model and ``fec_clk`` low for 7 cycles. From release 2.1 the streams of
                                 30 and 31 are also sent with both LMS loops on at mu_ff = 0 and mu_fb = 8, so
                                 that the feedback taps are not 0 at the late pair, against the model
32   lock_loss                   late pair 30 with mu_ff = 0 and mu_fb = 8, feedback LMS turned on by the write
                                 that sets ``sample_reset``, then 32 decisions of the next alignment with LMS off
                                 against c_1 = -512 and b = 4 at delays 1 to 28
33   relock                      ``relock_ff_load``: load of image B at pair 0 after a first relock, relock on the
                                 second sample of pair 6, symbols against the model, and image B words 0 to 7
                                 saved by a later swap and read back. From release 2.1 also ``ff_load_sync_hold``,
                                 the same with feedforward LMS on, b_1 = -512 and c_0 = c_1 = 0, so that a wrong
                                 F(0) changes decision 0 and the soft value after it
34   relock                      ``relock_window_load``: as case 33 with the relock on the second sample of pair
                                 45, and image B words 8 to 13 read back
35   reset_alone                 a datapath reset released in slot 6 after the window reads of slots 4 and 5, and
                                 ``rst_n`` falling as slot 5 begins, each followed by 200 symbols and four delay
                                 line words against the stream
36   reset_alone                 ``rst_n`` in two searches one cycle apart, then the next field's path report
                                 against the correlation of its captured samples, and ``rst_n`` in each of the 8
                                 cycles after an estimate read command, each followed by that word against the
                                 correlation
37   lock_loss                   from release 2.1, ``window_load_lock_loss``: windows 0 and 1 of image B moved to new
                                 starts by loads whose next strobe is lost, once with ``smp_valid`` low and once
                                 with ``smp_clk`` stopped, symbols of the next alignments against the model, and
                                 the windows' words and starts (header) saved by a later swap and read back
===  ==========================  =================================================================================
