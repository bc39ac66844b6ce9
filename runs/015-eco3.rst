.. ===========================================================================
.. 015-eco3.rst : metal-only ECO 3 on the routed top, release 1.4
.. ===========================================================================

=================================================
Run 015: metal-only ECO 3, release 1.4
=================================================

Release 1.3 ignored a MEM_COMMAND written while ``memory busy`` was 1
without any sign to the host, so software that did not poll STATUS lost the
command unseen. Run 015 makes ECO 3 on the routed top of release 1.3: such
a command is still ignored and now sets IRQ bit 4 (``memory refused``), and
the ID register reads 0x1E0B. The change is metal only. It connects spare
cells of release 1.3 and reroutes wires, and every cell, filler and
base-layer fill shape stays where it was. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 53eaa27, in an empty
build folder, rebuilt releases 1.1, 1.2 and 1.3 from their frozen scripts
and made the ECO in 50 minutes. The partition passed, but the ECO 3 top's
sign-off failed three checks that read ECO 3's synthesis, which no
prerequisite of the target had built::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/iloilo-eco3/1_synth.v
    SIGNOFF FAIL iloilo-eco3 (not signed off): 29 passed; failed: gatesim, size, equiv; not applicable: rebuilt, record

The target now builds it (commit 3068ae4). ``make signoff
SIGNOFF_FLAGS=--record`` on a second clean checkout of that commit, with
this build folder, redid no layout stage, synthesized ECO 3's RTL and ran
every check again in 40 minutes::

    SIGNOFF PASS training: 29 passed; not applicable: frozen, levels, goals, faults, record
    PASS  frozen       7 of 7 items passed, 252 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 101 s
    SIGNOFF PASS iloilo-eco3: 32 passed; not applicable: rebuilt, record
    XPROP PASS 301 samples
    checks: all passed

The rebuilt DEFs of releases 1.1, 1.2 and 1.3 equal those of run 014 (MD5
40504a13..., 8206d69c... and 32e3d258...), so the comment now written out in
``constraints/iloilo_func.sdc`` changed no layout. The ECO 3 DEF
(529b7c855a0f28bd65ed638c709ce6f8) and GDS
(c55e7fd93216933e2e3469b1ff69fcbe) equal those that the same stage gave in
a second build folder.

``make release`` on a third clean checkout (commit 85a6f3f, which adds the
recorded figures and documents) with this build folder redid no layout
stage. Only the ECO 3 top's abstract LEF was written again, because its
rule follows file dates, and the ECO's equivalence run was repeated
(37 minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 30 passed; not applicable: frozen, levels, goals, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo-eco3: 33 passed; not applicable: rebuilt
    XPROP PASS 301 samples
    checks: all passed

1 Checks that fail on release 1.3
=================================

The ECO's bench patch adds the interface cases 11a to 11d and the ID of
release 1.4, and moves the existing ID checks of the top bench and of the
register port's unit test to 0x1E0B. Built without the RTL patch, which is
the ``[[fault]]`` row of ``signoff/iloilo-eco3.toml``, the top bench fails
on the RTL of release 1.3 with these lines, among others::

    BENCH FAIL collisions: case 11b: memory refused after a MEM_COMMAND while an image read waits: register 03 bit 4 is 0 (value 0000), expected 1
    BENCH FAIL collisions: case 11b: sts_irq is 0 20 clk edges after a MEM_COMMAND frame while busy, expected to rise
    BENCH FAIL collisions: case 11c: memory refused after a clear, then a MEM_COMMAND while busy: register 03 bit 4 is 0 (value 0000), expected 1
    BENCH FAIL spi_frames: ID of release 1.4: register 00 reads 1e0a, expected 1e0b
    BENCH FAIL reset_alone: a read frame cut at 12 bits changed the read data to 1e0a, expected 1e0b

The unit test gave 149 passed and 7 failed there, and 156 passed on the
patched RTL. The release bench's late-pair check now starts its release
frame 9 core edges after the pair begins, in place of the phase that the
earlier checks left. Started 4 or 6 edges after, it fails as it must
(``late pair: fec_clk low for 5 core cycles after its strobe, 8 expected
for the slot 3 hold``), and it still catches top mutant 7 on the RTL of
release 1.1. Case 11c, a refused command in the cycle of a clear of its
bit, cannot occur, because each write is a frame of its own and two frames
take effect over 250 core cycles apart. The bench drives both orders in
back-to-back frames instead.

2 The ECO stage
===============

``make eco3`` starts from the routed top of release 1.3. Its estimate finds
the source registers (``frame_strobe``, ``frame_write``,
``frame_address[6:0]``, ``memory_busy``) and the two registers that the fix
sets (``irq_status[4]``, ``read_data[0]``) by name in the database, gives
each of the 16 gates of the fix the free spare of its kind nearest to the
pins that it joins, and writes the plan (``reports/eco_plan.txt``) and the
targets. The gates are listed in the specification, section 17.1; the
spares lie 14 to 207 um from the mean place of the pins that they join. The
edit then runs in one session: each used spare's inputs leave their tie
nets for the logic, the two data inputs move to the gates' outputs, four
nets beside the worst paths get a double-spacing rule (section 4), and only
the touched nets are routed again, with every other net under dont_touch.
The router's antenna cure may use metal bridges only. The stage takes 6
seconds to the routed database, with no router or antenna violation, and
13 minutes to the filled GDS. ``make eco3-equiv`` proves the final netlist
equivalent to ECO 3's RTL with ``scan_en`` at 0.

The estimate, the targets that sign-off holds as goals, and sign-off's
figures are given in this table.

==========================  ========  ======  =========  ==========================================
Figure                      Estimate  Target  Sign-off   Note
==========================  ========  ======  =========  ==========================================
cells added                 0         0       0
cells removed               0         0       0
cells moved                 0         0       0          fillers included
cells resized               0         none    0
nets rerouted               78        78      67         16 new, 12 sources and sinks, 12 tie nets,
                                                         4 respaced, and 23 neighbours that the
                                                         router moved to make way
spares used                 16        none    16         5 mux2, 5 nand2, 6 nor2 in 7 groups
==========================  ========  ======  =========  ==========================================

The estimate is the stage's 44 nets and an allowance for neighbours: one in
four of the edit's nets and six for each respaced net, from the trial
routes, in which the router moved 3 wires for the 40 nets of the spares and
22 for the 4 respaced nets. dont_touch keeps those neighbours out of the
antenna cure but not out of the router's way. One of the 23 is the clock
leaf net ``clknet_leaf_101__1046_``, whose cells and sinks are unchanged;
the clock tree check still gives 2.64 ns of ``clk`` latency at the slow
corner. No net at the partition's pins changed. The frozen check passed every
item, base layers included::

    pass placement: 0 changes
    pass base_layers: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=67

3 Layers
========

``make eco3-layers`` compares the signal wiring of the two DEFs. The wire
length and vias by layer before and after are given in this table.

=========  ==============  ==============  ========  ==================
Layer      Release 1.3     Release 1.4     Change    Changed statements
=========  ==============  ==============  ========  ==================
Metal1     vias only       vias only                 176
Metal2     544,235.0 um    544,405.4 um    +170.4    952
Metal3     833,502.0 um    834,352.4 um    +850.3    862
Metal4     768,829.7 um    770,578.7 um    +1,749.0  483
Metal5     611,243.2 um    613,186.5 um    +1,943.3  234
Via1       151,746         151,762         +16       176
Via2       147,849         147,901         +52       300
Via3       35,460          35,536          +76       158
Via4       19,909          19,993          +84       126
=========  ==============  ==============  ========  ==================

TopMetal1 and TopMetal2, their vias and every base layer are unchanged. The
Metal1 shapes of the new and removed Via1 lie inside the cells' pins, so
the Metal1 mask is unchanged as well, and the fill step, which compares the
drawn shapes of each layer with release 1.3's GDS, kept release 1.3's fill
on Metal1, TopMetal1, TopMetal2, Activ and GatPoly and filled only Metal2
to Metal5 anew::

    gds_fill:   65.6 s  Activ 31333 boxes, GatPoly 31349 boxes from the start
    gds_fill:  145.5 s  layer 8: unchanged, 78284 squares kept
    gds_fill:  196.1 s  layer 10: changed, filled anew
    gds_fill:  210.7 s  layer 126: unchanged, 18445 squares kept
    gds_fill:  211.0 s  layer 134: unchanged, 19045 squares kept

The new masks are therefore Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4
and Metal5.

4 Timing
========

ECO 2 lost 35 ps of functional setup on the path from ``product[1][0]`` to
``lane_sum[1][28]``. The wire of ``eco1_repair_94``'s output net
(``eco1_net_1163``) is the same in releases 1.2 and 1.3. ECO 2 moved the
scan register ``u_feedforward.product_valid`` about 22 um, and its reset
net ``net5851`` was rerouted onto the Metal5 track next to that net for
33 um. Three other ECO 2 nets came beside the same path and the second
worst one. The wire capacitance of the path's nets from each release's own
extraction is given in this table.

===================  ========  ========  ========  ==================================
Net                  1.2 (fF)  1.3 (fF)  1.4 (fF)  ECO 2 neighbour
===================  ========  ========  ========  ==================================
``eco1_net_1163``    5.95      8.87      5.96      ``net5851``, reset of product_valid
``eco1_net_373``     2.92      3.27      2.86      ``net1095``, scan enable
``eco1_net_409``     3.16      3.53      3.13      ``eco1_net_1201``, scan data
``eco1_net_951``     6.21      6.69      6.21      ``net7335``, scan data
===================  ========  ========  ========  ==================================

ECO 3 keeps the path nets' wires and reroutes those four neighbours with a
rule of double spacing (``flow/eco3/respace.tcl``, which finds them from
the four cells by the geometry of their wires). Rerouting the path nets
themselves under the rule was tried first and lost 33 ps on a detour of
``eco1_net_409``. The slack at each mode and corner (ns, sign-off, 5%
derate) is given in this table.

==================================  ==========  ==========  ==========
Check                               Release     Release     Release
                                    1.2         1.3         1.4
==================================  ==========  ==========  ==========
setup, func, slow                   +0.626      +0.591      +0.620
setup, func, typical                            +3.791      +3.794
setup, func, fast                               +5.629      +5.631
hold, func, fast                    +0.102      +0.1026     +0.1026
hold, func, slow                                +0.3052     +0.3052
setup, shift, slow (output)         +14.439     +14.445     +14.444
hold, shift, slow                               +0.10001    +0.09975
hold, shift, fast                               +0.1305     +0.1305
removal, func, slow                             +0.7315     +0.7306
flat setup, slow, max RC            +0.486      +0.468      +0.482
flat hold, fast, min RC             +0.097      +0.097      +0.097
flat hold, slow, max RC             not run     +0.195      +0.195
==================================  ==========  ==========  ==========

Functional setup recovers 29 of the 35 ps; the worst path is now the one
into ``lane_sum[2][28]``, and flat setup recovers 14 of 18 ps. The two
registers that the fix sets keep at least 4.23 ns of setup and 0.41 ns of
hold at their data inputs (the flow's own extraction, both corners). A few
slacks lie below release 1.3's by less than 1 ps: shift hold at the slow
corner, the shift output setup and the datapath reset's removal. The
extraction of the two releases differs in 2,198 nets, most by a fraction of
a femtofarad of coupling to the new wires, among them the clock tree's upper
nets, whose arrival at ``u_sample_port.held_data[1]`` is 0.1 ps later. ECO 3
thus misses the aim of no loss by up to 0.8 ps, which is listed as a miss in
the README. No metal change that adds wire can avoid such coupling.

5 Figures
=========

The figures of release 1.3 and release 1.4 are given in this table.

======================================  ==================  ==================
Figure                                  Run 014 (415f73c)   Run 015 (3068ae4)
======================================  ==================  ==================
Top setup / hold, func (ns)             +0.591 / +0.103     +0.620 / +0.103
Top setup / hold, shift (ns)            +14.445 / +0.100    +14.444 / +0.0997
Partition setup / hold (ns)             +1.970 / +0.094     +1.970 / +0.094
Flat setup / hold, func (ns)            +0.468 / +0.097     +0.482 / +0.097
Top cell area (um2)                     767,219             767,219
Wire length, top (um)                   2,757,810           2,762,523
Power at the workload (mW)              46.46               46.46
IR drop VDD / VSS, both levels          0.798% / 0.800%     0.798% / 0.800%
Worst pad or strap DC current (mA)      14.93               14.94
Clock latency ``clk`` / ``fec_div``     2.64 / 3.47 ns      2.64 / 3.47 ns
Spares used / groups whole              0 / 100             16 / 93
DRC, LVS                                pass                pass
Top mutants, all / control              90% / 100%          90% / 100%
Top line / branch coverage              99.6% / 99.2%       99.6% / 99.2%
======================================  ==================  ==================

6 Checks apart from the run
===========================

The kit's extra DRC rules and the stricter antenna deck of ``signoff help
closing`` ran on the ECO 3 GDS of the second build folder, which equals
this run's. The extra rules (a copy of ``signoff/iloilo-eco3.toml`` outside
the repository with ``[decks] extra_rules = true``, ``--only drc``, four
threads) gave::

    PASS  drc          3 of 3 items passed, 2883 s

The stricter antenna deck found no violation in any of its 31 rule
categories (25 minutes, one thread). The extra rules took 48 minutes. In both the partition is a black box,
as in sign-off, since its own report passed. ``make eco3-gate-seeds`` ran the reset runs
of ECO 3's bench on the ECO 3 top's final netlist from 32 random start
states in this build folder: 64 of 64 passed in 5 minutes.

The bad inputs of the project's checks were run on this build folder
(``make checks-cases``): all 35 failed their check as they must, the six
new cases of the spare check's use rule among them (4 minutes).

7 Not run
=========

No make target runs the unit tests, so the register port's unit test ran
by hand on the patched copy. The exact first cycle after ``memory busy``
falls (case 11d) is checked only there; at the pads the bench checks the
first command after STATUS reads not busy. The sign-off configuration of
release 1.3 ran again on this build folder after the release run (eight
threads, 17 minutes) and passed as in run 014, its figures within the
record of ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 192 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo-eco2: 32 passed; not applicable: rebuilt, faults

A first try beside the release run failed DRC and LVS only because that run
had emptied the partition's report folder that both read. The
configurations of releases 1.1 and 1.2 were not run again; their layouts
were rebuilt byte for byte. The reference model still gives the ID of
release 1.3, which no check reads.
