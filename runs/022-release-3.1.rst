.. ===========================================================================
.. 022-release-3.1.rst : release 3.1, five function faults mended
.. ===========================================================================

=================================================
Run 022: release 3.1, five function faults mended
=================================================

Release 3.1 takes every mask anew with release 3.0's RTL and five mends.
The field sync search and correlator run the PN511 of ATSC A/53 Part 2,
section 5.3.2.1, where release 3.0's register ran the reciprocal
polynomial and never found a real field sync. SEARCH_THRESHOLD resets to
150, so a field sync under a 0 dB echo is found at the reset values. A
second sample with ``smp_valid`` = 0 that arrives in the strobe slot is no
longer strobed. No hold falls between a strobe and the launch of its
decision. The feedback lanes take an image word as their operand only in
its own word's slot. Both levels are synthesized and laid out anew by the
main flow on release 2.0's die, outline, pad ring, pad order, package,
SRAMs and floorplan, with no ECO. The ID still reads 0x1E0D.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
49402bc, in an empty build folder, built both levels from synthesis to a
sealed, filled GDS. It signed off the partition and failed the top on one
fault row (section 3). After that row moved to the feedback unit bench,
the same command at commit fb8f35e in the same folder redid no layout
stage and gave, in 46 minutes::

    SIGNOFF PASS training: 28 passed; not applicable: lock, frozen, levels, goals, faults, record
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 910 s
    SIGNOFF PASS iloilo: 30 passed; not applicable: lock, frozen, rebuilt, record
    XPROP PASS 301 samples
    checks: all passed

The lock item is not applicable there, since the locked copy lies outside
the checkout. The top's DEF is 2e1cbb860f467d3105ba23fec874cfa3 and its GDS
a54f0e8ea212539cfc8859d7fd16d4cf, the partition's DEF
f5569c8379cc599bb9bc7e8220c52653 and its GDS
e1125d695ed969a5a414c895b2d8cdf0. The development tree's layout at commit
6419d2f, whose flow inputs are the same, had given the same four files.
The top's power is 31.24 mW against the goal of 31.45 mW. The twelve runs
of the bench took 33.2 s of simulation, the top's mutants are caught at
86.7% (26 of 30) and 100% in control logic, with survivors 14, 17, 24 and
29, and coverage is 99.7% of lines and 99.2% of branches.

``make release`` on a second clean checkout (commit 0e1bcd5, which adds
the recorded figures, the picture and the integration notes' row) with
this build folder redid no layout stage and took 56 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS training: 29 passed; not applicable: lock, frozen, levels, goals, faults
    PASS  faults       12 of 12 items passed, 970 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iloilo: 31 passed; not applicable: lock, frozen, rebuilt
    XPROP PASS 301 samples
    checks: all passed

1 The faults and their mends
============================

Each mend is a commit of its own with its reason, and each has a test of
the project's bench that fails on release 3.0's RTL and passes on release
3.1's, and a ``[[fault]]`` row in ``signoff/iloilo.toml`` that leaves it
out of a copy and must fail. The first failed lines of each test on the
RTL without the mend are given in this table.

===============================  ==========  ==================================================================
Mend                             Commit      First failed lines without it
===============================  ==========  ==================================================================
PN511 of ATSC A/53               896e8ff     ``lock_loss: field counter loaded by the field sync segment after
                                             two losses: register 02 bit 6 is 0 (value 0002), expected 1``,
                                             ``fec: symbol 4992 at cycle 79115: expected 1e27, seen 0e27``
                                             (swap: no ``fec_field_sync``)
SEARCH_THRESHOLD reset 150       6419d2f     ``two_path: equal_echo: field counter loaded at the reset search
                                             threshold: register 02 bit 6 is 0 (value 0002), expected 1``, and
                                             ``spi_frames: reset value of register 07``
late second sample, invalid      1de4e1e     ``lock_loss: late invalid sample: 30 symbols checked up to pair
                                             194, 29 up to pair 193 expected``
no hold before the launch        cdc9fb9     ``lock_loss: symbol of pair 238 at cycle 144422 left 25 core
                                             cycles after its last sample, at most 24 expected``
image word in its own slot       cf56af6     ``fec: symbol 123 at cycle 298324: expected 08b8, seen 08b4``,
                                             ``relock: case 34, delay-1 tap after a relock that holds slot 0
                                             in a window load: 1 failed checks above``
===============================  ==========  ==================================================================

The PN511 register of release 3.0 started at 0b010000000 and shifted in
``r[8]^r[6]^r[5]^r[3]^r[2]^r[0]``, the reciprocal polynomial, whose chips
are the standard's sequence reversed. The model and the bench's sample
source held the same register, so every case carried the same wrong
sequence and the bench passed. The register now starts at 0b000000010 and
shifts in ``r[8]^r[7]^r[5]^r[4]^r[2]^r[1]``. The nine cases with field
syncs and the sample source were replaced by the locked set's, and
regenerating every case with the mended model gives them byte for byte.
The model's self-test types in the standard's first 32 chips and now runs
in ``make ci``.

The sample port took a second sample in the strobe slot without looking
at its ``smp_valid``. Taking ``second_arrival && held_valid`` alone also
dropped the late pairs of interface cases 29 to 32, whose valid sample
loses its flag to a sample reset while it crosses, and the bench's
late-pair checks failed. A second sample that arrives in the two cycles
after a sample reset takes effect is therefore strobed as before.

A hold asked for while a strobed pair's decision waits for the ``fec_div``
fall that launches it (slots 2 to 8) is now made in slot 9, after that
fall, for the same number of cycles. The late pairs of cases 29 and 31
then hold slot 9 in place of slot 3 or 2, and their ``fec_clk`` phases
read 5, 5 and 8 (or 7) from the strobe. Release 3.0 also left case 29's
decision 25 cycles after its last sample.

2 The reset value of SEARCH_THRESHOLD
=====================================

In the model's streams the first sample of a pair, which the search
takes, lies halfway between two symbols, so a clean field sync segment
sums to about 255, not 511. ``scripts/search_sums.py`` (26 s) gives::

    Search sums                count lowest     1%     5%   mean    sd highest
    field sync, 0 dB echo       1020    147    167    179  204.0  16.1     261
    field sync, main path       1020    203    223    231  253.9  13.3     325
    data segments, 0 dB echo    3400    -75    -55    -37   -0.4  22.4      91

    Threshold sd above 0 field syncs found false strobe every
          140        6.2            100.0%             4 days
          150        6.7             99.8%          75.9 days
          200        8.9             56.4%     9.54e+06 years

A value of 200 finds only 56% of those field syncs, and a 20-symbol echo
without noise sums to 187 to 197, so the counter would never load there.
150 finds 99.8%, and a missed one only delays the first load by a field.
140 finds all of them but gives a false strobe about every 4 days. The
case ``equal_echo`` is that 20-symbol echo (sums 191 and 195). It fails
at 384 and at 200 and passes at 150.

3 The first clean run
=====================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
49402bc in an empty build folder signed off the partition and passed every
check of the top but one::

    FAIL  faults       11 of 12 items passed, 912 s
            fail without_held_slot_sum: no item of bench went from pass to fail

Release 3.0's fault leaves out the enable that loads P(n) only with the
delay-1 coefficient, which matters when slot 2 or 3 is held right after
the strobe of n. With no hold between a strobe and its decision's launch,
no run of the top bench makes such a hold, so the top cannot show the
fault. Its row now runs the feedback unit bench, which drives those holds
itself and fails with ``FAIL y(96) -7170, expected 591 after slot 2 held 2
cycles (search hold)`` (commit fb8f35e). The four-state check and every
check of ``checks.mk`` passed in that run. An earlier layout of the
development tree failed the crossings check on the SPI logic's reset,
whose entry had dropped ``rst_n`` for release 3.0's netlist; release
3.1's netlist traces ``rst_n`` through the test_mode mux again, and the
entry names it (commit e8da470).

4 Before and after
==================

The figures of release 3.0 (run 021) and release 3.1 (this run) are given
in this table, at the slow corner with maximum RC for setup and the fast
corner with minimum RC for hold unless another corner is named.

=========================================  ==================  ==================
Figure                                     Release 3.0         Release 3.1
=========================================  ==================  ==================
Setup, func, top                           +1.316 ns           +1.270 ns
Setup, shift, top                          +1.685 ns           +1.714 ns
Hold, func, top                            +0.118 ns           +0.131 ns
Hold, shift, top, fast / slow              +0.088 / +0.134 ns  +0.131 / +0.164 ns
Setup, func / shift, partition             +2.005 / +16.158    +1.960 / +15.252
Hold, partition                            +0.105 ns           +0.095 ns
Flat setup, max RC / hold, min RC          +1.207 / +0.105 ns  +1.123 / +0.097 ns
Workload power, die                        30.77 mW            31.24 mW
Workload power, partition                  2.73 mW             2.78 mW
``clk`` / ``fec_div`` latency              2.22 / 2.91 ns      2.11 / 2.73 ns
Synthesized cells, top / partition         31,596 / 4,393      33,020 / 4,394
Cell area, top                             759,711 um2         761,052 um2
Registers on chains                        7,839               7,845
IR drop, VDD / VSS                         0.544 / 0.547%      0.549 / 0.551%
Mutants caught, top / partition            86.7 / 96.7%        86.7 / 96.7%
=========================================  ==================  ==================

The top's worst setup path now runs inside the feedforward lanes' sum
(``u_feedforward.lane_sum[1][1]`` to ``lane_sum[1][28]``), whose RTL is
unchanged, where release 3.0's was a feedback lane's product into
``window_sum[23]``. Flat setup takes the same path. The partition's worst
hold is the capture SRAM's write data (``u_capture_b.write_data_q[25]``),
repaired to the same margin. The new cells are the 2:1 mux on each
window's write bus for image words and the sample port's deferral.

5 Power by group
================

``scripts/power_breakdown.py`` on this run's sign-off gives 31.244 mW,
equal to sign-off's figure. Its rows that moved against run 021 are these.

========================================  ==================  ==================
Group                                     Release 3.0 (mW)    Release 3.1 (mW)
========================================  ==================  ==================
Top registers on free-running ``clk``     7.291 (1,274)       7.495 (1,280)
Top registers behind clock gates          4.928 (5,376)       4.986 (5,376)
Top ``clk`` tree buffers and inverters    4.030 (1,468)       4.044 (1,426)
Combinational, ``u_feedback``             4.190               4.306
Combinational, ``u_feedforward``          2.244               2.255
Pads, data outputs into 10 pF             3.085               3.102
Partition ``training``                    2.731               2.778
Total                                     30.763              31.244
========================================  ==================  ==================

The feedback unit's logic gains the write bus's mux for image words. The
workload case was generated anew with the A/53 field syncs, so its data,
and the registers' switching with them, differ from run 021's.

6 Checks apart from the run
===========================

The kit's extra DRC rules (a copy of ``signoff/iloilo.toml`` outside the
repository with ``[decks] extra_rules = true``, ``--only drc``, four
threads) passed on the final GDS (MD5 a54f0e8e...) in 41 minutes::

    PASS  drc          3 of 3 items passed, 2474 s

The stricter antenna deck of ``signoff help closing`` found nothing in its
31 rule categories on the same GDS (one thread). ``make gate-seeds`` ran
the reset runs of the bench on the synthesized and final netlists of both
levels from 32 random start states each: 256 of 256 passed. ``make
mutant-proofs`` gave ``10 mutants, 10 as expected, 0 not`` (17 s) once the
miters connected the sample port's new ``sample_reset`` input (commit
0c04caa); without it top 29 came out UNDECIDED. ``make unit`` passed 7 of
7 benches with no listed miss.

``make unit-faults`` passed 20 of 20, and ``make checks-cases`` 39 of 39
on the same layout, the two scan gate cases on release 3.1's chains::

    PASS scan_count_gate_free: FAIL trace of chain 0: stops after u_feedback.g_window[0].u_window.g_lane[3].u_lane.coefficient[4]$_DFF_P_: no scan input follows
    PASS floorplan_scan_gate_free: FAIL scan chains      lengths 0: 1961 (open), 1: 1961, 2: 1961, 3: 1962; spread 0.1% (limit 2%); 1 through training

``make compare`` ran the bench's twelve runs on the design and on each
survivor that no proof settles, from copies of this run's mutant tables,
and on caught top mutant 4 as the bad input::

    top 17    compare: 12 passed, 0 failed   (clk 5,531,550 cycles, fec_clk 552,810, spi_sclk 148,140, 0 differ)
    top 24    compare: 12 passed, 0 failed   (the same cycles, 0 differ)
    top 4     FAIL compare test=two_path: clk 556285 cycles, 7437 differ; ... first sts_irq in clk cycle 399642: design 1, mutant 0
    part 105  compare: 12 passed, 0 failed   (clk 5,531,550 cycles, 0 differ)

CI (``.ci/run`` on a fresh clone of commit 0c04caa with an empty home
folder) passed in 9 minutes 55 seconds.

7 Not run
=========

No capture pattern exists for the chains, and sign-off compares the
netlists with ``scan_en`` at 0 only. ``make handoff`` was not run for
release 3.1. In a lane pass without an LMS update
the write bus still follows the stored words. The written argument for
top mutant 24 (numbered 23 in run 021, ``formal/README.rst``, section 5.2)
was not redone for release 3.1's changes to the sample port and the
feedback windows. No unit bench holds slot 9 for 1 to 3 cycles, as the
port now does.
