.. ===========================================================================
.. interface.rst : ports, registers and access rules of Iloilo-EQ
.. ===========================================================================

=====================
Iloilo-EQ interface
=====================

1 Register port
===============

The register port is an SPI mode 0 target (clock idle low, data sampled on
the rising edge of ``spi_sclk`` and changed on the falling edge), most
significant bit first. A frame is 24 bits while ``spi_cs_n`` is 0:

=======  ================================================================
Bits     Meaning
=======  ================================================================
23       1 write, 0 read
22:16    register address
15:0     write data; on ``spi_miso`` the read data register
=======  ================================================================

A frame with fewer or more than 24 bits is ignored. A write takes effect in
``clk`` within 8 core cycles of ``spi_cs_n`` rising. A read frame loads the
read data register with the addressed register within 8 core cycles of
``spi_cs_n`` rising, and the next frame shifts that value out. ``spi_miso``
is 0 outside the data bits. After ``rst_n`` ends, frames are ignored until
``spi_cs_n`` has been seen high for 3 core cycles.

2 Registers
===========

The registers are listed in the table below. Fields not named read as 0.

=====  ================  ====  ===============================================
Addr   Name              Type  Fields (reset value)
=====  ================  ====  ===============================================
0x00   ID                RO    0x1E0A
0x01   CONTROL           RW    0 lms_ff_enable (1), 1 lms_fb_enable (1),
                               2 tracker_enable (0), 3 datapath_reset (0),
                               4 sample_reset (0), 5 irq_enable (0)
0x02   STATUS            RO    0 locked, 1 aligned, 2 reference path,
                               3 sequence busy, 4 report valid,
                               5 memory busy, 6 field counter loaded
0x03   IRQ               W1C   0 image_stale, 1 report, 2 lock lost,
                               3 training unfinished, 4 memory refused
0x04   STEP              RW    3:0 mu_ff (12), 11:8 mu_fb (4)
0x05   FIELD_LENGTH      RW    8:0 segments (313)
0x06   CAPTURE_LEAD      RW    9:0 pairs (16)
0x07   SEARCH_THRESHOLD  RW    9:0 (384)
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
                               3 channel estimate
0x19   MEM_ADDRESS       RW    8:0 word address, +1 after each access
0x1A   MEM_DATA0         RW    bits 15:0 of the word
0x1B   MEM_DATA1         RW    bits 31:16
0x1C   MEM_DATA2         RW    bits 47:32
0x1D   MEM_DATA3         RW    bits 63:48
0x1E   MEM_COMMAND       WO    0 read, 1 write
=====  ================  ====  ===============================================

3 Memory access
===============

A memory command reads or writes one word at MEM_ADDRESS of the selected
memory through MEM_DATA0 to MEM_DATA3, then increments MEM_ADDRESS. The
delay line and the channel estimate are read-only. A command waits while the
path tracker's save and load sequence or the training estimator's capture and
correlation own that memory, and is carried out after them. A command to a
memory whose logic is in reset is refused and sets the memory refused
interrupt.
