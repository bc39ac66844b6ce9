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
die in its package, to drive it and to test it.

The die has two levels, the chip top ``iloilo`` and the hardened partition
``training`` (862.08 x 623.70 um), which is placed inside the top and is
delivered as part of its GDS. Release 2.0 builds both levels from the RTL
on the die, outline, pad ring and package of release 1.4, with exactly its
function. Its RTL holds the fixes of ECO 1 and ECO 3 and gates the clocks
of register groups that load rarely, to lower the workload power. Release
2.1 is release 2.0 with the metal-only ECO 4 on its top (specification,
section 17.2). Release 3.0 is a full mask whose RTL makes release 2.1's
function, with ID 0x1E0D and the coefficient write bus held between
passes, on the partition of release 2.0. Release 3.1 is the next full
mask: release 3.0's RTL with five function faults mended (specification,
section 1), and both levels laid out anew on the same die, outline, pad
ring, pad order, package, SRAMs and floorplan. Its views are those handed
off. The releases are listed in this table, with the commit and the run
that built each one.

=======  =======  ====  =========================================================
Release  Commit   Run   Change
=======  =======  ====  =========================================================
1.0      5c8a8d1  010   first release of both levels
1.1      b23252a  012   layout of release 1.0, with a bench check that catches
                        top mutant 7
1.2      2a6083a  013   ECO 1 on the routed top: what a held slot does in the
                        feedforward and feedback filters (specification,
                        section 10.5)
1.3      856187a  014   ECO 2 on the routed top: ECO 1's registers on the scan
                        chains, 100 spare-cell groups, partition views of both
                        modes
1.4      85a6f3f  015   ECO 3, metal only: a MEM_COMMAND written while
                        ``memory busy`` is 1 sets ``memory refused``, and the
                        ID reads 0x1E0B
1.4      7827ea9  016   release 1.4 rebuilt on that commit by the make targets
                        ``build/iloilo-eco3/8_final.def`` and
                        ``build/iloilo-eco3/8_final.gds``
2.0      1696368  018   full-mask power revision: both levels built from the
                        RTL with clock gates, and the main flow places the
                        spare groups and puts every register on a chain
2.0      d5a3394  019   layout of run 018, signed off with bench checks that
                        catch top mutant 4 and partition mutants 29 and 93
2.1      68452a8  020   ECO 4 on the routed top of release 2.0, metal only:
                        the three misses of release 2.0 mended, the scan
                        outputs at 0 in functional mode, and the ID reads
                        0x1E0C
2.0/2.1  6cedd20  021   releases 2.0 and 2.1 rebuilt on that commit by the
                        make targets ``gds`` and ``eco4-gds``, byte for byte
3.0      bae9e09  021   full mask with release 2.1's function in the RTL, the
                        ID 0x1E0D, the write bus held between passes and the
                        scan output gates beside their pads
3.1      fb8f35e  022   full mask with the PN511 of ATSC A/53, SEARCH_THRESHOLD
                        150, no strobe of a late second sample with
                        ``smp_valid`` = 0, no hold before a decision's launch
                        and image words taken only in their own lane slot
=======  =======  ====  =========================================================

The figures in these notes come from run 018, a ``make signoff`` from a
clean checkout of commit 1696368, unless another run is named. Run 019
built the same layout, byte for byte, from commit d5a3394 and signed off
both levels. Run 020 rebuilt it byte for byte once more and made release
2.1 on it, whose figures are given in ``runs/020-release-2.1-eco4.rst``.
Release 2.1 changes only the top's metal, so every figure of the partition
and of the top's cells, clock tree, pad ring and grid below holds for it.
Releases 3.0 and 3.1 keep the pad ring, pad positions, supplies and port
constraints of the top, so those figures hold for them too. The figures of
release 3.1's two levels (timing, power, clock trees, cells and IR drop)
are given in ``runs/022-release-3.1.rst``. Where these notes give such a
figure from run 018, it is release 2.0's.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` builds the views of release 3.1 and collects them in
``build/handoff/iloilo/`` and ``build/handoff/training/``. The top's views
come from ``build/iloilo/`` and the partition's Liberty views from
``build/training/views_modes/``. The text views lose the tool's stamp on
their first line there. From release 3.0 it also copies these notes and
``doc/pads.rst`` to ``build/handoff/`` and renders them there as
``integration.html``, with the pad list of section 8 (``make
handoff-notes``). The views and the step that makes each one are listed in
this table.

===========  =================================  ==================================  ====================
View         File in the level's folder         Made by                             Corner
===========  =================================  ==================================  ====================
GDS          ``iloilo.gds``,                    ``make gds``: ``scripts/            none
             ``training.gds``                   gds_stream.py`` from the final
                                                DEF, the kit's ``sealring.py``
                                                (top only), ``scripts/
                                                gds_fill.py``
abstract     ``iloilo.lef``,                    ``flow/scripts/views.tcl``,         none
             ``training.lef``                   slow session
Liberty      ``training_slow.lib``              ``flow/scripts/views_modes.tcl``,   1.08 V, 125 C, max RC
             ``training_typ.lib``               one session to a corner, arcs of    1.20 V, 25 C, nominal
             ``training_fast.lib``              both modes                          1.32 V, -40 C, min RC
                                                                                    (SRAMs -55 C)
netlist      ``iloilo.v``, ``training.v``       ``flow/scripts/finish.tcl``         none
parasitics   ``LEVEL_rcmax.spef``,              ``flow/scripts/extract_rc.tcl``     max, nominal and min
             ``LEVEL_rcnom.spef``,              on the final layout, as sign-off    RC
             ``LEVEL_rcmin.spef``               extracts it
constraints  ``LEVEL_func.sdc``,                copied from ``constraints/``        all
             ``LEVEL_shift.sdc``
scan chains  ``iloilo_scan_chains.tsv``         ``make scan-description``:          none
                                                ``scripts/scan_chains.py`` on
                                                the final netlists
spare map    ``iloilo_spare_map.tsv``           ``make spare-map``:                 none
                                                ``scripts/spare_cells.py`` on
                                                the final DEF
===========  =================================  ==================================  ====================

The partition's Liberty views carry the arcs of both modes: the functional
arcs, and the setup and hold arcs of ``scan_en`` and ``scan_in``, which the
functional constraints hold at 0. The top's layout stages and its sign-off
read these views, so shift mode times the scan pins into the partition.

The die's GDS holds the pads, the partition with its own metal fill, the seal
ring and the top's density fill. Each Liberty view carries the built clock
tree and the wires extracted at its corner's RC, maximum at slow, nominal at
typical and minimum at fast, as sign-off times each level. The partition's
LEF and Liberty views are also committed under ``views/``.

The die's LEF describes the bare die at its pads, because nothing is placed
around it but the package. It blocks every layer over the whole die, apart
from Metal5 in the outer 140 um. Each signal port is a Metal5 pin at the
outer edge of its pad, where the bond pad joins it. The ports of VDD, IOVDD
and IOVSS lie on TopMetal2 and those of VSS on TopMetal1. The pad list with
positions is given in section 8.

2.2 Checks on the views
-----------------------

Each view is judged by the sign-off command or by one of the project's own
checks (``make checks``). What checks each view, and what is left
unchecked, is given in this table.

=================  =============================================  =============================================
View               Checked by                                     Not checked
=================  =============================================  =============================================
GDS, both levels   sign-off DRC and LVS with the kit's decks,     the insides of the SRAMs, pad supply
                   and that the GDS is the database's             cells, corner and filler cells (black boxes
                                                                  in DRC and LVS), the kit's extra DRC rules,
                                                                  and density inside ``training``
LEF, ``training``  the top's flow, DRC and LVS of the merged      nothing left out
                   GDS, the sign-off macro check (LEF, Liberty
                   and netlist agree on pins) and the rebuild
                   check against ``views/``
LEF, ``iloilo``    nothing, since no level above reads it         the whole view
Liberty,           the top's layout stages and its sign-off       nothing left out
``training``       timing in both modes, which read it, flat
                   timing of both netlists at the RC of each
                   corner, and the rebuild check, which holds
                   ``views/`` to it within 1%
netlist            sign-off equivalence with the synthesized      paths with ``scan_en`` = 1 and the scan
                   netlist and with the RTL, the bench on the     outputs, which only the scan shift check
                   final netlist, LVS, and the scan shift check   covers
SPEF               sign-off parasitics check, and every timing    an independent extraction
                   figure of the levels
SDC                sign-off SDC, constrained, crossings and       the two crossings that sign-off accepts on
                   exceptions checks against the                  their written reason (``rst_n`` into the SPI
                   specification's limits                         logic, and the read data register)
scan chains        the scan shift check, which traces the         capture patterns, which do not exist
                   chains in the same way, counts every           (section 6)
                   register and shifts a pattern through each
                   chain of the final netlists
spare map          the spare-cell check, which writes it          nothing left out
=================  =============================================  =============================================

2.3 Figures of run 018
----------------------

The project's checks of the finished die (``checks.mk``) gave the figures in
this table on the layout of run 018.

============================  ================================================
Figure                        Run 018
============================  ================================================
clock latency at slow, max    ``clk`` 2.079 ns, ``fec_div`` 2.816 ns, against
                              the 4 ns target
clock latency at fast, max    ``clk`` 0.947 ns, ``fec_div`` 1.265 ns
scan chains                   1,957, 1,957, 1,957 and 1,956 registers, every
                              register on a chain but the 111 spare flops
spare groups                  111 whole groups, 1.92% of the top's
                              standard-cell area, every cell within 92.9 um
                              of a group's centre
fill of the L                 53.8% (1,330,407 um^2 of cells and SRAMs)
notch                         no row, cell, grid shape or signal wire
bus plan                      61 buses over 600 um, worst slack 1.388 ns
pad list                      64 pads, as in section 8
============================  ================================================

The sign-off figures of release 2.0 (slack in every mode and corner, the
power at the workload, the static IR drop and the pad and strap DC
currents) are those of run 018's sign-off report and its record in
``runs/``.

The power and IR drop figures are estimates. Power is computed at the
typical corner only, on a workload run without cell delays. The SRAMs' share
comes from the kit's Liberty. The static drop of each level is solved with
ideal supplies at its own pins, without the pads' own current, and the drops
of the two levels are added per rail. The kit's fast SRAM views are
characterised at -55 C, not at the -40 C of the other cells, so the hold
slack into and out of the SRAMs rests on that model. The bench and the gate
level runs use the kit's behavioural SRAM model, without timing.

``make release`` runs ``make signoff`` under the sign-off command's release
bars, where nothing may be open at either level. A view is ready for
hand-off only after a release run that passes.

3 Outline, layers and supplies
==============================

3.1 Outline and layers
----------------------

The core is an L in a bounding box of 1,670.40 x 1,666.98 um, running from
(380.16, 381.78) to (2050.56, 2048.76) um with the die's lower-left corner at
the origin. Its north-east square of 556.80 x 555.66 um (the notch) is kept
for the next block, an ADC and AGC. The notch holds no rows, cells or
supply straps. The core ring's inner edges run along its west and south
sides inside it, and the straps of the supply pads that face it cross it.
The pad sites facing the notch carry only supplies (section 3.2), so that no
signal pad needs a route across it.

The notch carries the die's density fill on every layer from Activ to
TopMetal2, which the next revision must remove with the block. Routing
obstructions on Metal1 to Metal5 cover the notch, because without them the
router took two signal nets across it (run 009). The floorplan check fails
on any routed signal segment inside the notch, and in run 018 it found
none.

Signals may use Metal1 to Metal5 and the supply grid TopMetal1 and
TopMetal2. The layers of the top are used as given in this table.

===========================  ==========================================================
Layers                       Use
===========================  ==========================================================
Metal1                       rails of the rows and wiring inside the cells
Metal2 to Metal5             signals of both levels, and Metal5 stripes over the SRAMs'
                             Metal4 supply pins
TopMetal1, TopMetal2         core ring, straps and pad straps, no signal
===========================  ==========================================================

The partition uses the same layers and has its supply pins on TopMetal1,
where the top's grid joins them from TopMetal2.

3.2 Supplies and pads
---------------------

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
Clock          Source                                                 Period
=============  =====================================================  ===========
``clk``        pad ``clk``, south side                                9.292 ns
                                                                      (func),
                                                                      40 ns
                                                                      (shift)
``smp_clk``    pad ``smp_clk``, west side, forwarded by the           46.46 ns
               demodulator, asynchronous to ``clk`` in phase
``fec_div``    divided by 10 from ``clk``, defined at the divider's   92.92 ns
               clock buffer
``fec_clk``    port ``fec_clk``, ``fec_div`` through its output pad   92.92 ns
``spi_sclk``   pad ``spi_sclk``, north side, from the host            100 ns or
                                                                      more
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
``spi_cs_n`` to ``clk``             func   31 ns from the port, which includes the 22 ns
                                           input delay, no hold check
``spi_cs_n`` to the SPI shift       func   recovery and removal against ``spi_sclk``,
logic reset                                from the port with its 22 ns input delay
``rst_n``                           func   asynchronous, 9.0 ns to the first stages, no
                                           hold check
``sts_lock``, ``sts_irq``           func   asynchronous, 9.0 ns from the registers, no
                                           hold check
``scan_out``                        func   0 while ``scan_en`` is 0, unconstrained
                                           (from release 2.1); release 2.0: unread,
                                           9.0 ns from the registers, no hold check
``scan_in``, ``scan_en``            func   held at 0
``scan_in``, ``scan_en`` and the    shift  ``clk`` rising, input delay 1 to 16 ns
functional inputs
``scan_out``                        shift  ``clk`` rising, output delay 0 to 16 ns
functional outputs                  shift  ``clk`` rising, output delay 0 to 8 ns
``test_mode``                       both   static: 0 in func, 1 in shift
``rst_n``                           shift  held at 1
==================================  =====  ================================================

The crossings between ``clk`` and ``smp_clk`` and between ``clk`` and
``spi_sclk`` are bounded to 9.0 ns, one core period, without a hold check,
because each crosses by a synchronized toggle with held data. ``spi_cs_n``
also enters a two-flop synchronizer in ``clk``. That path is bounded to
31 ns from the port, the 22 ns port budget plus one core period on chip,
which is the longest bound that the specification allows on a crossing.
The release of the SPI shift logic by the fall of ``spi_cs_n`` carries no
exception. Recovery is checked at the first ``spi_sclk`` rise, so the
on-chip path must fit in the 28 ns that the host leaves before it.

5 Reset sequence
================

The host must bring the die up as follows.

1. Hold ``test_mode`` and ``scan_en`` at 0.
2. Run ``clk`` and ``smp_clk`` and hold ``spi_cs_n`` high.
3. Hold ``rst_n`` low for at least 92.9 ns (10 core cycles).
4. Release ``rst_n`` and keep ``spi_cs_n`` high for at least 10 core cycles
   (93 ns) before the first frame. A frame that begins earlier can be
   ignored.
5. Write the images and registers. Between frames ``spi_cs_n`` must stay
   high for at least 28 ns, and it must fall at least 28 ns before the first
   ``spi_sclk`` rise of a frame.

Every register then holds its reset value, and the stream aligns at the
first pair marked by ``smp_sync`` with ``smp_valid`` = 1. ``fec_valid`` rises
from the decision of pair 1 of the alignment. A datapath or sample reset is
set and cleared by two CONTROL writes, which always last longer than the 12
core cycles and 139.4 ns that they need.

6 Scan
======

The die has four scan chains, which shift on ``clk`` at 25 MHz with the
constraints of the ``shift`` mode. ``test_mode`` = 1 puts every register on
``clk`` through the test clock muxes and gives every reset pin to ``rst_n``,
which is held at 1. ``scan_en`` = 1 selects the shift path of every scan
flop and enables every clock gate. The chains and their pads are given in
this table.

=====  ===============  ================  =========================================
Chain  Input            Output            Content
=====  ===============  ================  =========================================
0      ``scan_in[0]``   ``scan_out[0]``   top registers
1      ``scan_in[1]``   ``scan_out[1]``   top registers
2      ``scan_in[2]``   ``scan_out[2]``   top registers
3      ``scan_in[3]``   ``scan_out[3]``   the registers of ``training``, then top
                                          registers
=====  ===============  ================  =========================================

The chains of release 3.1 are 1,961, 1,961, 1,961 and 1,962 registers
long, as traced through the final netlists (chain 3 holds the 1,087
registers of ``training``), and a load or unload takes 1,962 shift cycles
(78.5 us at 25 MHz). The scan pads are
on the south side, with ``scan_en``, ``test_mode`` and ``scan_in[3:0]`` west
of ``clk`` and ``scan_out[3:0]`` east of it. In run 022 the scan
shift check passed a pattern through every chain of the final netlists of
both levels and got it back after exactly the chain's length. Every
register of the die is on a chain but the 111 spare flops, whose inputs and
clock are tied low. No capture pattern has been generated for the die, and
sign-off's equivalence checks hold ``scan_en`` at 0.

``make scan-description`` writes the chains in full into the hand-off folder
as ``iloilo_scan_chains.tsv``, traced through the final netlists of both
levels. The file gives each chain's pads and length, and every register in
order from scan-in to scan-out by its full instance name (those of the
partition under ``u_training/``), with the buffers, delay cells and
inverters between them and the polarity at each register. The spare map
(``iloilo_spare_map.tsv``, ``make spare-map``) gives the centre, outline and
cells of each of the 111 spare groups (specification, section 17), with the
cells that a later change has wired into logic and the spares left of each
kind. The scan shift check traces the chains in the same way, takes the
lengths for its simulation from that trace, and fails while a register is
on no chain and matches no pattern of ``flow/iloilo/off_chain.tsv``.

7 Partition budgets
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

8 Pad list
==========

.. include:: pads.rst

9 Metal-only changes
====================

A metal-only change reroutes the nets that it touches and holds every other
net under dont_touch. That does not keep the clock wires in place. When the
router's detailed routing repairs the changed nets, it rips up and reroutes
the wires of neighbouring nets to make room, and neither dont_touch nor
FIXED wiring stops it. In the change of run 015 it moved 23 such
neighbours, one of them the clock leaf net ``clknet_leaf_101__1046_``. The
leaf's cells and sinks stayed as they were, and the slow-corner ``clk``
latency stayed at 2.64 ns (``runs/015-eco3.rst``, section 2), but a moved
clock wire changes the skew at its sinks.

A later metal-only change on release 2.0 should therefore route with the
clock nets fixed, as follows. In a scratch session read from the start DEF,
the clock nets are made special nets, with their routed shapes as special
wires, so that the router treats them as fixed obstructions. The changed
nets are routed in that session, and only their wiring is spliced back into
the patched DEF. The ``clock_tree`` item of the change's sign-off
configuration (``[frozen]`` table) then holds the tree's cells, places and
sinks to the start, and the clock wires are unchanged because the router
could not move them.
