# Iloilo-EQ

Iloilo-EQ is an 8-VSB decision-feedback equalizer die for single-frequency
networks. It takes 10-bit baseband at two samples per symbol from a
tuner-demodulator, removes the echoes of a second transmitter up to 0 dB, and
delivers a 3-bit decision, an 8-bit soft value and the sync flags of every
symbol to an FEC decoder, at one symbol per 10 cycles of a 107.62 MHz core
clock. It is built in IHP SG13G2 with six SRAMs in an L-shaped core inside a
64-pad ring, on two levels: the chip top `iloilo` and the hardened partition
`training`, which holds the channel estimator.

![Floorplan of the die, drawn by make picture from the final GDS and DEF of release 3.1 in run 022: the six SRAMs and the partition training as labelled outlines, the placed standard cells as a faint fill, the spare-cell groups as dots, the empty notch of the L-shaped core and the pad ring with its signal and supply pads. The power grid is not drawn.](doc/layout.png)

## 1 Status

Release 3.1 is the next full mask of the die. Its RTL is release 3.0's
with five function faults mended. The field sync search and correlator
run the PN511 of ATSC A/53 Part 2, section 5.3.2.1, where release 3.0's
register ran the reciprocal polynomial and never found a real field sync.
SEARCH_THRESHOLD resets to 150, so that a field sync under a 0 dB echo is
found at the reset values. A second sample with `smp_valid` = 0 that
arrives in the strobe slot is not strobed. No hold falls between a strobe
and the launch of its decision, so every decision leaves within 24 cycles.
The feedback lanes take an image word as their operand only in its own
word's slot, so a relock on the second sample of T_w - 1 no longer gives
the new alignment's first symbol the wrong delay-1 tap (specification,
section 1). The ID still reads 0x1E0D. Both levels are synthesized and laid
out anew by the main flow on release 2.0's die, outline, pad ring, pad
order, package, SRAMs and floorplan, with 111 spare groups and every
register on the four chains, and neither layout has an ECO.

The die measures 2,431 x 2,429 um (5,904,899 um2). The core's bounding box
runs from (380.16, 381.78) to (2050.56, 2048.76) um, with its north-east
notch of 556.80 x 555.66 um left empty, and the 64 pads stand 60 um outside
the core on every side. The outline is derived in `doc/plan.rst`, section
11.1.

Release 3.1 is signed off at commit fb8f35e in run 022. `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 49402bc in an empty
build folder built both levels from synthesis to a sealed, filled GDS and
gave `SIGNOFF PASS` for `training`. The top passed every check but its
faults, where the bench no longer failed on release 3.0's fault
`without_held_slot_sum`, since no slot is now held between a strobe and
its decision's launch. That fault is now judged by the feedback unit
bench, which drives such holds itself. The same command at fb8f35e in the
same folder, which redid no layout stage, gave `SIGNOFF PASS` for both
levels, with the top's power goal (31.24 mW against 31.45 mW) and its 12
faults. The four-state check and every check of `checks.mk` passed. `make
release` on a second clean checkout with that build folder passed both
levels under the release bars, with every recorded figure held to
`runs/signoff.csv` (`runs/022-release-3.1.rst`).

The items below are open.

* Six mutants survive and are counted so by sign-off: top 14, 17, 24 and
  29 and partition 3 and 105 in run 022. Top 24 is the mutant numbered 23
  in run 021 (`request_q` of the delay-line SRAM wrapper never reset).
  Top 14 and 29 and partition 3 are proved equivalent by `make
  mutant-proofs` (sign-off's own analysis does not prove them). Top 17, top
  24 and partition 105 are neither caught nor proved. Top 17 and 24
  (`request_q` without its reset in the estimate and delay-line SRAM
  wrappers) change only a read made during reset, and partition 105 makes
  extra capture reads while the correlator is stopped. `make compare` runs
  the bench's twelve runs on the design and on one mutant of a sign-off
  run and compares every output pin of the level in every cycle
  (`formal/README.rst`, section 5.4). In run 022 it passed for top 17, top
  24 and partition 105, with no difference over 5,531,550 cycles of `clk`
  each. That shows no difference under the bench's stimulus only, and it is
  no proof.
* SEARCH_THRESHOLD resets to 150, from `scripts/search_sums.py` on the
  model's streams: it finds 99.8% of the 1,020 field syncs of that sweep
  under a 0 dB echo 20 to 480 symbols behind (a missed one delays only the
  first load by a field), and a Gaussian estimate on the data segments'
  sums gives a false strobe about every 76 days. In the model's streams
  the first sample of a pair, which the search takes, lies halfway between
  two symbols, so a clean field sync segment sums to about 255 and not 511,
  and a 0 dB echo leaves 147 to 261. A value of 200 would miss about 44%
  of those field syncs.
* A second sample with `smp_valid` = 0 that arrives in the strobe slot in
  the two cycles after a sample reset takes effect is still strobed,
  since the port cannot tell it from a valid sample whose flag the reset
  cleared while it crossed (interface cases 29 to 32).
* With no hold between a strobe and its decision's launch, no run of the
  top bench holds slot 2 or 3 before y(n), so the held-slot rules of P(n)
  and of the feedforward lanes in those slots are shown only by the unit
  benches, which hold slot 9 for 4 cycles but not for the 1 to 3 cycles
  that the port now makes there. The top bench's 24-cycle count places
  sample edges 0.3 core periods after a `clk` edge, so a hold of 2 cycles
  before the launch would still count 24; such holds fail the `fec_clk`
  phase checks and the sample port unit bench instead (`tb/README.rst`,
  section 12).
* The decision loop's 10 cycles are counted at the pads: for each symbol
  the workload run finds which earlier decision entered y(n) through b_1
  from the soft value, with the range of b_1 typed in from the model, and
  counts the cycles between the two decisions' outputs (`tb/README.rst`,
  section 3.1). The fault with one more station in the loop counts 20 and
  fails the workload run, but sign-off keeps no figure of a failing run,
  so its goal then fails for want of a figure and the 20 stands only in
  the run's log. The bench's failure branches for a symbol that two
  decisions fit, or for no symbol to count, were never seen to fail.
* The coefficient write bus holds the word loaded last between lane
  passes, so it no longer changes in a cycle without a load in a pass with
  an LMS update, as in the workload. In a pass without an update (LMS off)
  the lanes still read the stored words one by one and the bus follows
  them. Holding it there too takes a mux of the six words before the D
  pins, whose inputs switch with every load; a trial layout of that form
  drew 32.71 mW against the 31.45 mW goal (specification, section
  18.6.3). The feedback unit bench's count of changes between loads
  leaves those passes out.
* Interface case 37's branch in which a relock drops the half pair has a
  check of its own (case `relock_window_start`), but that check also
  passes on release 2.0's RTL, since a relock there always lands the next
  slot 2 on pair 0's strobe. It is seen to fail on a copy that never
  makes a pending load at pair 0 (`tb/README.rst`, section 11.1).
* No capture pattern exists for the scan chains, and sign-off compares the
  netlists with `scan_en` at 0 only. The scan shift check covers the shift
  path of every chain.

The bus plan is `doc/bus_plan.rst`, the pad list with positions
`doc/pads.rst`, and the hand-off views are listed in `doc/integration.rst`.

## 2 Releases

Release 3.1 is the die of run 022, made by the main flow from commit
fb8f35e. Against release 3.0 (run 021) its figures are the following, at
the slow corner with maximum RC for setup and the fast corner with minimum
RC for hold unless another corner is named.

| Figure | Release 3.0 | Release 3.1 |
|---|---|---|
| Setup, func, top / partition | +1.316 / +2.005 ns | +1.270 / +1.960 ns |
| Setup, shift, top / partition | +1.685 / +16.158 ns | +1.714 / +15.252 ns |
| Hold, func, top / partition | +0.118 / +0.105 ns | +0.131 / +0.095 ns |
| Hold, shift, top, fast / slow corner | +0.088 / +0.134 ns | +0.131 / +0.164 ns |
| Flat setup, max RC / hold, min RC | +1.207 / +0.105 ns | +1.123 / +0.097 ns |
| Workload power, die / partition | 30.77 / 2.73 mW | 31.24 / 2.78 mW |
| `clk` / `fec_div` latency, own measurement | 2.22 / 2.91 ns | 2.11 / 2.73 ns |
| Synthesized cells, top / partition | 31,596 / 4,393 | 33,020 / 4,394 |

The mends add 1,424 cells to the top's synthesis but only 1,341 um2 of
cell area: a 2:1 mux on each window's write bus for the image words, and
the sample port's hold deferral. Functional setup loses 0.046 ns at the
top, whose worst path now runs inside the feedforward lanes'
sum (`lane_sum[1][1]` to `lane_sum[1][28]`), whose RTL is unchanged, and
0.045 ns in the partition, laid out anew with the A/53 register. Flat
setup loses 0.084 ns on the same feedforward path.
Functional hold at the partition loses 0.010 ns, on the capture SRAM's
write data (`u_capture_b.write_data_q[25]`), repaired to the same margin.
Every other timing figure gains. The workload power rises by 0.48 mW:
0.20 mW in the registers on the free-running `clk`, 0.12 mW in the
feedback unit's logic, with the write bus's mux, 0.06 mW in the registers
behind clock gates and 0.05 mW in the partition. The workload case is
generated anew with the A/53 field syncs, which changes its data. Apart from the run, on
its GDS and netlists, the kit's extra DRC rules passed, the stricter
antenna deck found no violation in its 31 categories, and `make
gate-seeds` passed 256 of 256 reset runs (`runs/022-release-3.1.rst`,
section 6).

Release 3.0 is the die of run 021, made by the main flow from commit
bae9e09. It is built with `git checkout e51d13b` and `make gds`, which in
run 022 gave run 021's DEF and GDS of both levels again (top 45c618f5...
and 580738eb..., partition acccd3d9... and 6400aa88...). Against release 2.0 (run 019) and release 2.1 (run 020) its
figures are the following, at the slow corner for setup and the fast
corner for hold unless another corner is named.

| Figure | Release 2.0 | Release 2.1 | Release 3.0 |
|---|---|---|---|
| Setup, func | +1.325 ns | +0.936 ns | +1.316 ns |
| Setup, shift | +15.261 ns | +0.915 ns | +1.685 ns |
| Hold, func | +0.136 ns | +0.136 ns | +0.118 ns |
| Hold, shift, fast / slow corner | +0.136 / +0.194 ns | +0.136 / +0.198 ns | +0.088 / +0.134 ns |
| Flat setup, max RC / hold, min RC | +1.208 / +0.105 ns | +0.840 / +0.105 ns | +1.207 / +0.105 ns |
| Workload power | 32.35 mW | 31.63 mW | 30.77 mW |
| `fec_div` latency, own measurement | 2.82 ns | 2.81 ns | 2.91 ns |

Against release 2.1, functional setup gains 0.380 ns, since the hold of
P(n) is an enable on its own registers and no longer passes spare muxes up
to 591 um away, and shift setup gains 0.770 ns on the same path from
`scan_en` to `scan_out[3]`, since the NAND and inverter now stand beside
their pad and take `scan_en` from a buffer of their own beside the
`scan_en` pad. Against release 2.0 each figure is lost as follows.

* Functional setup loses 0.009 ns. In the new placement the worst path
  runs from the lane entry
  `u_feedback.g_window[1].u_window.g_lane[2].u_lane.entry[3]` through the
  lane's product to `window_sum[23]`, where release 2.0's worst was the
  sum from `sum_station[24]` into P(n) at the slicer.
* Shift setup loses 13.58 ns, to the path from `scan_en` through the gate
  of chain 3 to `scan_out[3]` (timed against the 16 ns budgets of both
  pads, with 4.5 ns in the output pad into 10 pF), which release 2.0 did
  not have because its scan outputs were not gated.
* Functional hold loses 0.018 ns, on `write_data_q[61]` into the input
  pins of image 1's SRAM, which hold repair padded to its 0.15 ns margin on
  the estimate after the tree; the extracted wires take the rest.
* Shift hold loses 0.048 ns at the fast corner, on the chain step from
  `u_clock_reset.u_fec_reset.second_stage` to the delay line's
  `write_data_q[10]`, and 0.060 ns at the slow corner, from `scan_in[3]`
  into the partition's scan input; both are chain steps of the new
  stitching, repaired to the same margin as in release 2.0.
* Flat setup loses 0.001 ns, on the functional worst path above.
* The latency of `fec_div` grows by 0.09 ns, with the clock tree's slew aim
  of 110 ps in place of 84 ps (specification, section 13.1).

The workload power falls by 1.59 mW from release 2.0 and by 0.87 mW from
release 2.1. The coefficient write bus draws 1.345 mW against 1.534 mW in
run 020 and 0 mW between loads (`make power-figures`); the top's `clk`
tree draws 4.03 mW against 4.37 mW, with its slew aim of 110 ps; the
registers behind clock gates draw 4.93 mW against 5.20 mW; and the
scan outputs no longer switch in functional mode, as in release 2.1.
Apart from the run, on its GDS and netlists, the kit's extra DRC rules
passed, the stricter antenna deck found no violation in its 31
categories, and `make gate-seeds` passed 256 of 256 reset runs
(`runs/021-release-3.0.rst`, section 8).

Release 2.1 is the die of run 020: release 2.0 with the metal-only ECO 4,
which connected 56 spare cells and rerouted 200 nets to mend release 2.0's
three misses, hold the scan outputs at 0 in functional mode and read ID
0x1E0C (specification, section 17.2). Releases 2.0 and 2.1 are no longer
built on main. Both are built from commit 6cedd20:

    git checkout 6cedd20
    make gds eco4-gds

The first target builds both levels of release 2.0 (`build/iloilo/` and
`build/training/`), and the second makes ECO 4 on that top
(`build/iloilo-eco4/`). In run 021 this gave, on a clean checkout in an
empty build folder, release 2.0's top DEF and GDS of run 019 (MD5
cf601406... and 4e4b3116...), its partition's (acccd3d9... and
6400aa88...) and ECO 4's DEF and GDS of run 020 (c5e3a7a5... and
f8d25357...). `make signoff` at that commit signs off all three
configurations. Their recorded figures stand in `runs/signoff.csv` at that
commit under `training`, `iloilo` (release 2.0) and `iloilo-eco4`
(release 2.1), and in the records `runs/019-release-2.0-signoff.rst` and
`runs/020-release-2.1-eco4.rst`.

Release 2.0 is the die of runs 018 and 019. The analysis of run 016 showed that
most of release 1.4's power was the clock-pin energy of registers that
rarely load. Release 2.0 puts 62 new clock gates (39 in the top, 23 in the
partition) on those groups, each enabled by the group's own load
condition, and its SRAM wrappers load their port registers only around an
access (specification, sections 18.3 and 18.4, reviewed as findings P1 to
P10 of `doc/design_review.rst`). The changes were judged at placement with
`make place-power` and on routed trials (run 017). The main flow now places
the 111 spare groups and puts every register on the four chains, every
stage takes the via resistance of the technology LEF, the top's stages
read the partition's views of both modes, and the FEC divider register
stands amid the registers that it clocks, which made the whole clock tree
shallower. Power fell from 46.46 to 32.35 mW, 8.56 to 2.73 mW of it in the
partition, and functional setup rose from +0.620 to +1.325 ns. Apart from
the run, on its GDS and netlists, the kit's extra DRC rules passed, the
stricter antenna deck found no violation, and `make gate-seeds` passed 256
of 256 reset runs (`runs/018-release-2.0.rst`, section 5).

Release 1.4 is the die of run 015: release 1.3 with the metal-only ECO 3.
Releases 1.2 and 1.3 added ECO 1 (held slots) and ECO 2 (scan of ECO 1's
registers and spare groups) to the routed top of release 1.1. Their ECO
stages are no longer built on main (section 6). Release 1.4 is built from
commit 7827ea9:

    git checkout 7827ea9
    make build/iloilo-eco3/8_final.def build/iloilo-eco3/8_final.gds

In run 016 this gave the ECO 3 top's DEF and GDS of run 015 again (MD5
529b7c85... and c55e7fd9...), and `make signoff` at that commit runs the
sign-off of release 1.4. Its recorded figures stand in `runs/signoff.csv`
at that commit under `iloilo-eco3` (releases 1.2 and 1.3 under
`iloilo-eco1` and `iloilo-eco2`). Main's copy holds only the two
configurations that main signs off: `training` and `iloilo` (release
3.1). The releases are listed with their commits and runs in
`doc/integration.rst`, section 1.

## 3 Targets

The table gives each target of the specification against the figure
measured on release 3.1 in run 022 (records in `runs/`), made from commit
fb8f35e. Figures of release 3.0 (run 021) stand in brackets where they
differ.

| Target | Limit | Measured (run 022) |
|---|---|---|
| Throughput | 10 cycles a symbol | 10, workload run of the bench |
| Decision loop | exactly 10 cycles | 10, counted at the pads by the workload run over 5,578 symbols whose soft value shows that d(n-1) entered y(n) through b_1 (`tb/README.rst`, section 3.1); a copy with one more station in the loop counts 20 |
| Input to output | 24 cycles or less | 22, and every symbol that the generated-stream runs compare, after holds too |
| Power at the workload, typical corner | 31.45 mW, release 3.0's goal | 31.24 mW for the die with pads, 2.78 mW of it in the partition (30.77 mW, 2.73 mW) |
| Cells, both levels | 31,000 planned | 37,414 synthesized (33,020 top, 4,394 partition), plus 888 spare cells (35,989) |
| Setup at 1.08 V, 125 C, func / shift | 0 ns or better | top +1.270 / +1.714 ns (+1.316 / +1.685), partition +1.960 / +15.252 ns (+2.005 / +16.158) |
| Hold at 1.32 V, -40 C, func / shift | 0 ns or better | top +0.131 / +0.131 ns (+0.118 / +0.088; shift at 1.08 V +0.164), partition +0.095 ns (+0.105) |
| Flat timing across both levels, max / min RC | 0 ns or better | setup +1.123 ns (+1.207), hold +0.097 ns (+0.105; +0.230 ns at slow) |
| Port budgets, clocks, slew, load | as specified | pass in sign-off (sdc, clocks, electrical, constrained) |
| Utilization on the L | 52% | 53.9% routed, spares included, by the floorplan check |
| Signal and grid layers | Metal1 to Metal5, TopMetal1 and TopMetal2 | 0 nets above their layer, 0 signal nets in the notch |
| Pads | 46 signal, 18 supply | 46 + 18, pad list matches the layout |
| Pad and strap DC current | technology LEF limits | worst 9.39 mA of 160 mA (VDD pad strap) |
| Static IR drop per rail, both levels | 3% | VDD 0.549%, VSS 0.551% (0.544%, 0.547%) |
| DRC and LVS, both levels | kit decks, no marker | pass; on the top the extra rules and the stricter antenna deck pass apart from the run |
| Line / branch coverage | 90% | top 99.7% / 99.2%, partition 100% / 100% |
| Mutants caught, all / control | 85% / 70% | top 86.7% / 100%, partition 96.7% / 95% |
| Clock latency at 1.08 V, own measurement | below 4 ns | clk 2.11 ns max (2.22), fec_div 2.73 ns (2.91) |
| Scan chains, four on dedicated pads | every register but listed ones | 7,845 of 7,956 registers on chains, 111 spare flops listed; lengths 1,961 / 1,961 / 1,961 / 1,962 |
| Spare cells | about 1 to 2% of cell area, every cell within 100 um | 111 groups, 1.91%, farthest cell 92.6 um; none used |
| Verdict | SIGNOFF PASS | partition PASS, top PASS (release 3.1) |

## 4 Layout of the repository

The folders of the repository are listed in this table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, test cases, check cases, faults |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout flow, one script per stage, and settings by level |
| `eco/` | RTL and test patches of the ECOs of earlier releases (section 6) |
| `formal/` | formal proofs of the surviving mutants |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | the partition's committed LEF and Liberty views |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, pad list, bus plan |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the team tools, their versions and which tool runs each step |

## 5 Use

The test command, which CI runs, is:

    make ci

It runs the model's self-test (`make model-test`, which also checks the
first chips of the PN511 against the standard), the seven unit benches
(`make unit`), the sign-off command's lock,
design, bench, mutant and coverage checks at both levels, the formal proofs
of the surviving mutants (`make mutant-proofs`), the four-state reset
check, the flow of both levels through placement with its constraint,
macro and supply checks, equivalence of the placed netlists with the RTL,
the early sign-off of both levels and the floorplan check.

`make signoff` rebuilds both levels from synthesis to a sealed, filled
GDS, runs the sign-off command on `training` and then on `iloilo`, the
four-state check and the project's own checks of `checks.mk`: flat timing
across the hierarchy, the latency and skew of the top's clock tree, the
scan chains traced and counted with a shift through every chain, the IR
drop of both levels added per rail, pad and strap DC current, the
floorplan, the pad list, the bus plan and the spare-cell groups. It fails
unless every level gives `SIGNOFF PASS` and every check passes. `make
release` runs the same under the release bars, where nothing may be open
and the main figures must lie within 2% of `runs/signoff.csv`.

`make unit-faults` applies each deliberate fault of
`tests/cases/faults/unit-*.patch` to a copy of the RTL and requires its
unit bench to fail. `make checks-cases` runs each of the project's checks
on a bad input. `make gate-seeds` runs the reset runs of the bench on the
gate netlists of both levels from 32 random start states. `make
place-power` gives the flow's power report of both placed levels on the
workload's activity, and `scripts/power_breakdown.py` breaks a sign-off
run's power down by group, clock, unit, SRAM and partition. `make
power-figures` gives the power of each pad and the clock trees level by
level from the sign-off runs (specification, section 18.6). `make
boundary-slack` records the slack at the partition's pins through its
views.

`make compare LEVEL=iloilo MUTANT=17` runs the bench's runs
on the design and on mutant 17 of the sign-off run in
`build/signoff-iloilo/`, and fails when any output pin of the level differs
in any cycle (`formal/README.rst`, section 5.4).

`make handoff` collects the GDS, LEF, netlist, SPEF at maximum, nominal and
minimum RC and SDC by mode of release 3.1's top and of the partition, with the
partition's Liberty of both modes by corner, the scan chain description,
the spare map and the integration notes with the pad list
(`integration.html`, rendered by Python's docutils), under
`build/handoff/`. How each view is made and checked is given in
`doc/integration.rst`.

The flow needs the team tools named in `tools/README.rst`, the IHP SG13G2
kit in `$PDK_ROOT` with the flow scripts' platform in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.

## 6 ECOs of earlier releases

The scripts and patches of the four ECOs that made releases 1.2 to 1.4 and
2.1 stay in the tree, although the layout of release 3.1 needs none of
them. Each file holds its content at the commit that rebuilds its release,
and it runs only at that commit. Main's Makefile does not include
`eco4.mk`, and no make target, CI step or sign-off run of main reads any
of these files.

The files of each ECO are listed in this table with the release that the
ECO made and the commit and make command that rebuild it.

| ECO | Release | Files | Commit | Make command at that commit |
|---|---|---|---|---|
| 1, held slots | 1.2 | `eco/held_slot_rtl.patch`, `eco/held_slot_tests.patch`, `eco/held_slot_loads_tests.patch`, `flow/eco/`, `flow/scripts/views_rc.tcl`, `scripts/eco_except.py`, `designs/iloilo-eco1.json`, `signoff/iloilo-eco1*.toml`, `tests/cases/faults/eco1_*.patch`, `tools/eco_registers.sh` | 7827ea9 | `make build/iloilo-eco3/8_final.def build/iloilo-eco3/8_final.gds` |
| 2, scan of ECO 1's registers and spare groups | 1.3 | `flow/eco2/`, `signoff/iloilo-eco2*.toml` | 7827ea9 | as for ECO 1 |
| 3, refused memory command | 1.4 | `eco/memory_refused_*.patch`, `flow/eco3/`, `designs/iloilo-eco3.json`, `signoff/iloilo-eco3.toml`, `tests/cases/faults/eco3_*.patch`, `tools/metal_only.tcl` | 7827ea9 | as for ECO 1 |
| 4, release 2.0's three misses, scan outputs and ID | 2.1 | `eco/eco4_tests.patch` and the RTL patches `eco/ff_load_sync_hold_rtl.patch`, `eco/held_slot_sum_rtl.patch`, `eco/id_2_1_rtl.patch`, `eco/scan_out_hold_rtl.patch`, `eco/window_load_lock_loss_rtl.patch`, `eco4.mk`, `flow/eco4/`, `constraints/iloilo-eco4_func.sdc`, `designs/iloilo-eco4.json`, `signoff/iloilo-eco4.toml`, `tests/cases/faults/eco4_*.patch`, `tools/metal_only.tcl` | 6cedd20 | `make gds eco4-gds` |

At commit 7827ea9 the one command makes ECOs 1, 2 and 3 in turn on the
routed top of release 1.1. ECOs 2 and 3 also run the finish, timing and
abstract scripts of `flow/eco/`, and ECO 3 the load script of
`flow/eco2/`. At commit 6cedd20 `make gds` builds release 2.0, on whose
routed top `make eco4-gds` makes ECO 4. The two tool files are described
in `tools/README.rst`, section 4.
