.. ===========================================================================
.. integration.rst : hand-off views, supplies, port timing and pad list
.. ===========================================================================

===============================
Iloilo-EQ integration notes
===============================

1 Design
========

Iloilo-EQ is an 8-VSB decision-feedback equalizer die of 2,431 x 2,429 um in
IHP SG13G2, with an L-shaped core inside a ring of 64 pads (46 signal, 18
supply). It takes 10-bit baseband from a tuner-demodulator on the west side
and gives one decision, one soft value and the sync flags per symbol to an FEC
decoder on the east and south sides, at 107.62 MHz. The behaviour at the
ports and the registers is given in the interface specification, and the
design in the specification. These notes give what is needed to place the
die in its package and to drive it.

2 Hand-off views
================

``make handoff`` builds the views of both levels and collects them in
``build/handoff/iloilo/`` and ``build/handoff/training/``. The text views lose
the tool's stamp on their first line there. The views of each level are
listed in this table. The corners are slow (1.08 V, 125 C), fast (1.32 V,
-40 C) and typical (1.20 V, 25 C).

===========================  =========================================  ===============================================
View                         File in the level's folder                 Note
===========================  =========================================  ===============================================
GDS                          ``LEVEL.gds``                              the die's with pads, partition, seal ring and
                                                                        fill
abstract                     ``LEVEL.lef``                              blocks every layer used over the whole outline
timing models                ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,     one corner to a session; built clock tree and
                             ``LEVEL_fast.lib``                         extracted wires
netlist                      ``LEVEL.v``                                physical cells removed
parasitics                   ``LEVEL.spef``                             extracted from the final layout
constraints                  ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``    copies of ``constraints/``
===========================  =========================================  ===============================================

The partition's LEF and timing models are also committed under ``views/``,
and sign-off holds them to each rebuild. The die's abstract and timing
models describe the bare die at its pads, since nothing is placed around it
but the package. The pad list with positions is ``doc/pads.rst``, written by
``scripts/pad_list.py`` from the final layout. The signal ports lie on the
pads' Metal5 pin, under the bond pad, and the supply ports on TopMetal2.

3 Supplies and pads
===================

The core runs on VDD (1.20 V) and the pad ring on IOVDD (3.3 V). The supply
pads are spread over the sides as shown in this table.

=====  ===  ===  =====  =====  =========================================
Side   VDD  VSS  IOVDD  IOVSS  Note
=====  ===  ===  =====  =====  =========================================
west   1    1    1      0      at the north end, facing ``training``
north  3    2    2      2      five of them face the notch
east   1    2    1      1      all five face the notch
south  0    0    0      1      between the scan inputs and ``clk``
total  5    5    4      4
=====  ===  ===  =====  =====  =========================================

Each core supply pad has its own 10 um strap into the core ring. The pads
are 80 um wide and 180 um deep. Their outer edge lies 140 um inside the die
edge, which leaves 70 um for the bond pads and 70 um for the seal ring, and
their inner edge 60 um outside the core. The static IR drop limit is 3% per
rail, 2% of it for the top and 1% for the partition. Every output pad is
sg13g2_IOPadOut16mA and is timed into 10 pF. Every input pad is
sg13g2_IOPadIn.

4 Clocks and port timing
========================

The clocks are defined in the constraints as given in this table.

=============  =====================================================  ===========
Clock          Definition                                             Period
=============  =====================================================  ===========
``clk``        port ``clk``                                           9.292 ns
                                                                      (func),
                                                                      40 ns
                                                                      (shift)
``smp_clk``    port ``smp_clk``, asynchronous to ``clk`` in phase     46.46 ns
``fec_div``    divided by 10 from ``clk`` at the divider's clock      92.92 ns
               buffer
``fec_clk``    port ``fec_clk``, ``fec_div`` through its output pad   92.92 ns
``spi_sclk``   port ``spi_sclk``                                      100 ns
=============  =====================================================  ===========

Every clock has a setup uncertainty of 0.3 ns and a hold uncertainty of
50 ps, and cell and net delays are derated by 5% either way. Inputs are
driven by sg13g2_buf_4 and outputs load 10 pF. Each port is timed as given in
the next table, against its clock at the pin.

==================================  =====  ================================================
Ports                               Mode   Timing
==================================  =====  ================================================
``smp_data``, ``smp_sync``,         func   ``smp_clk`` rising, input delay 2 to 20 ns
``smp_valid``
``fec_decision``, ``fec_soft``,     func   ``fec_clk`` rising, output delay 0 to 40 ns,
``fec_seg_sync``,                          launched at the fall of ``fec_div``
``fec_field_sync``, ``fec_valid``
``spi_mosi``, ``spi_cs_n``          func   ``spi_sclk`` falling, input delay 0 to 22 ns
``spi_miso``                        func   ``spi_sclk`` rising, output delay 0 to 22 ns
``spi_cs_n`` to ``clk`` and to the  func   9.0 ns from the input pad's core pin, which
SPI frame reset                            proves recovery within the 28 ns before the
                                           first ``spi_sclk`` rise
``rst_n``                           func   asynchronous, 9.0 ns to the first stages, no
                                           hold check
``sts_lock``, ``sts_irq``           func   asynchronous, 9.0 ns from the registers, no
                                           hold check
``scan_in``, ``scan_en``            func   held at 0
``scan_out``                        func   ``clk``, no outside delay
``scan_in``, ``scan_en`` and the    shift  ``clk`` rising, input delay 1 to 16 ns
functional inputs
``scan_out``                        shift  ``clk`` rising, output delay 0 to 16 ns
functional outputs                  shift  ``clk`` rising, output delay 0 to 8 ns
``test_mode``                       both   static: 0 in func, 1 in shift
``rst_n``                           shift  held at 1
==================================  =====  ================================================

The crossings between ``clk`` and ``smp_clk`` and between ``clk`` and
``spi_sclk`` are bounded to 9.0 ns without a hold check, because each crosses
by a synchronized toggle with held data.

5 Reset sequence
================

The host must bring the die up as follows.

1. Run ``clk`` and ``smp_clk`` and hold ``spi_cs_n`` high.
2. Hold ``rst_n`` low for at least 92.9 ns (10 core cycles).
3. Release ``rst_n`` and keep ``spi_cs_n`` high for at least 10 core cycles
   (93 ns) before the first frame. A frame that begins earlier can be
   ignored.
4. Write the images and registers. Between frames ``spi_cs_n`` must stay
   high for at least 28 ns.

Every register then holds its reset value, and the stream aligns at the
first pair marked by ``smp_sync`` with ``smp_valid`` = 1. ``fec_valid`` rises
from the decision of pair 1 of the alignment. A datapath or sample reset is
set and cleared by two CONTROL writes, which always last longer than the 12
core cycles and 139.4 ns that they need.

6 Partition budgets
===================

The partition ``training`` is timed at its boundary as a register-to-register
path of ``clk`` at the top. Of the 8.99 ns left after uncertainty, the top
spends about 0.5 ns in its own register and up to 2.0 ns on a buffered route
of 2 mm across the L, so each side of the boundary keeps 3.0 ns. The budgets
are given in this table, against ``clk`` at the partition's mean clock
arrival.

==================================  =====  =====================================
Ports                               Mode   Budget
==================================  =====  =====================================
every input but ``scan_in`` and     func   input delay 0.0 to 3.0 ns
``scan_en``
every output                        func   output delay 0.0 to 3.0 ns
``scan_in``, ``scan_en``            shift  input delay 1.0 to 20.0 ns (16 ns
                                           tester, 1.5 ns pad, 2.5 ns route)
other inputs                        shift  input delay 0.0 to 3.0 ns
every output                        shift  output delay 0.0 to 3.0 ns
``rst_n``                           shift  held at 1
``test_mode``                       both   static: 0 in func, 1 in shift
==================================  =====  =====================================

Inputs are driven by sg13g2_buf_4 and outputs load 0.05 pF. The partition's
share of the IR drop is 1% (12 mV).

7 Pad list
==========

.. include:: pads.rst
