# Iloilo-EQ

Iloilo-EQ is an 8-VSB decision-feedback equalizer die for single-frequency
networks. It takes 10-bit baseband at two samples per symbol from a
tuner-demodulator, removes the echoes of a second transmitter up to 0 dB, and
delivers a 3-bit decision, an 8-bit soft value and the sync flags of every
symbol to an FEC decoder, at one symbol per 10 cycles of a 107.62 MHz core
clock. It is built in IHP SG13G2 with six SRAMs in an L-shaped core inside a
64-pad ring, on two levels: the chip top `iloilo` and the hardened partition
`training`, which holds the channel estimator.

![Floorplan of the die, drawn by make picture from the final GDS and DEF of run 015: the six SRAMs and the partition training as labelled outlines, the placed standard cells as a faint fill, the spare-cell groups as dots (orange unused, red in use), the empty notch of the L-shaped core and the pad ring with its signal and supply pads. The power grid is not drawn.](doc/layout.png)

## 1 Status

The RTL of release 1.1 is frozen at commit 85c712a, and `rtl/` and its
bench `tb/` stay as released. Release 1.2 changes them only through the
patches of ECO 1 in `eco/`, which `make eco1-sources` applies to a copy,
release 1.3 changes no function, and release 1.4 changes the register file
through the patch of ECO 3, applied by `make eco3-sources` to a copy of
ECO 1's.

The die measures 2,431 x 2,429 um (5,904,899 um2). The core's bounding box
runs from (380.16, 381.78) to (2050.56, 2048.76) um, with its north-east
notch of 556.80 x 555.66 um left empty, and the 64 pads stand 60 um outside
the core on every side. The outline is derived in `doc/plan.rst`, section
11.1.

Release 1.4 is signed off at both levels. In run 015, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 53eaa27 in an empty
build folder rebuilt the routed tops of releases 1.1, 1.2 and 1.3 from their
frozen scripts, byte for byte, as the starts of the three ECOs, and made
ECO 3. Its top's sign-off then missed ECO 3's synthesis, which the target
now builds (commit 3068ae4). The same command from a clean checkout of that
commit, with that build folder, gave `SIGNOFF PASS` for the partition
`training` and the top of ECO 3 (`signoff/iloilo-eco3.toml`), with
`signoff/pending` empty, and the four-state check and every check of
`checks.mk` passed (`runs/015-eco3.rst`). `make release` on a third clean
checkout (commit 85a6f3f) with that build folder passed both levels under
the release bars, with their figures held to `runs/signoff.csv`.

The items below are open. No sign-off bar holds them.

* The checks of ECO 1 drive slot 3 and slot 2 held after a strobe and slot
  0 held during a relock. The other holds that can occur rest on the reading
  in `tb/README.rst`, section 8, without a check.
* No capture pattern exists for the scan chains, and sign-off compares the
  netlists with `scan_en` at 0 only. The scan shift check covers the shift
  path of every chain.
* ECO 3 was to leave timing no worse than release 1.3 in either mode at
  either corner. It is better in functional setup and in flat timing, but
  a few slacks lie below release 1.3's by less than 1 ps, from the coupling
  of the new wires onto their neighbours: shift hold at the slow corner
  +0.0997 ns against +0.1000 ns, shift output setup +14.444 ns against
  +14.445 ns, and the datapath reset's removal by 0.8 ps
  (`runs/015-eco3.rst`, section 4).
* Interface case 11c, a refused MEM_COMMAND in the cycle of a clear of
  `memory refused`, cannot occur, since each write is a frame of its own.
  The bench drives both orders in back-to-back frames instead. The
  first-cycle acceptance of case 11d is checked to the cycle only in the
  register port's unit test, which `make unit` runs.
* `make unit` fails on two held-slot checks of the filter unit benches: F(0)
  after a sync hold that follows a feedforward load with LMS on, and y(n) of
  the feedback filter after slot 2 or 3 is held right after a strobe
  (interface cases 29 and 31) with feedback taps other than 0
  (`tests/unit/README.rst`, section 4).
* The gate-level seed sweeps are not part of CI. `make eco3-gate-seeds`
  passed 64 of 64 reset runs of ECO 3's bench on the ECO 3 top's final
  netlist (run 015), `make eco2-gate-seeds` passed 64 of 64 on the ECO 2 top
  (run 014), `make eco1-gate-seeds` 128 of 128 on the ECO 1 top's netlists
  (run 013), and `make gate-seeds` last passed on the netlists of release
  1.1 at commit b23252a.
* Sign-off's DRC of the top leaves out the kit's extra rules. They ran
  apart from the run on the ECO 3 top's GDS, which equals run 015's, and
  found nothing, and nor did the stricter antenna deck
  (`runs/015-eco3.rst`, section 6).
* The reference model (`model/`) still gives the ID of release 1.3 and
  does not model `memory busy`. No check reads either.

The bus plan is `doc/bus_plan.rst`, the pad list with positions
`doc/pads.rst`, and the hand-off views are listed in `doc/integration.rst`.

## 2 Releases

Release 1.4 is the die of run 015. ECO 3 is a metal-only change on the
routed top of release 1.3 (`make eco3`, `flow/eco3/`). A MEM_COMMAND
written while `memory busy` is 1 is still ignored, and now sets IRQ bit 4
(`memory refused`), and the ID register reads 0x1E0B (`doc/interface.rst`,
sections 3 and 4, cases 11a to 11d). The stage finds the registers that
the fix reads and sets by name, connects 16 combinational spares of 7
groups in place of their ties (`doc/plan.rst`, section 17.1), respaces
four wires that ECO 2 had put beside the two worst functional paths, and
reroutes only the touched nets, with antennas cured by metal alone. No
cell, filler or base-layer fill of release 1.3 is added, removed or moved,
and the GDS keeps release 1.3's fill on every layer whose drawn shapes are
unchanged. Its sign-off holds ports, pins, outline, clock tree, placement
and base layers frozen, and the nets rerouted to the stage's estimate.
The functional setup that ECO 2 lost is won back: +0.620 ns against
+0.591 ns, and flat setup +0.482 ns against +0.468 ns.

Release 1.3 is the die of run 014. ECO 2 is a script on the routed top of
release 1.2 (`make eco2`, `flow/eco2/`) that changes no function. It swaps
the 55 plain registers that ECO 1 added for scan registers in place and
stitches each into the chain of its nearest register, keeping the four
chains within 1% of each other; places 100 spare-cell groups of 8 cells
(1.70% of the standard-cell area, every cell within 98.9 um of a group,
`doc/plan.rst`, section 17) without moving a cell of release 1.2; and
repairs hold in shift mode at both corners through the partition's new
views. Those views carry the arcs of both modes, so the top's shift timing
now reaches `scan_en` and `scan_in` at the partition. They showed that
release 1.2 missed hold by 0.457 ns at the slow corner from `scan_in[3]`
into the partition, which ECO 2 repaired. Its sign-off holds the ports,
pins, outline, clock tree and placement of release 1.2 frozen, and the
cells added and removed and the nets rerouted to the stage's own estimate.
`make handoff` adds the scan chain description and the spare map.
ECO 2 was to leave timing no worse than release 1.2, and it missed that
aim: the top's functional setup fell by 35 ps, from +0.626 to +0.591 ns,
on the path from `product[1][0]` to `lane_sum[1][28]`, and flat setup by
18 ps, from +0.486 to +0.468 ns (run 014). ECO 2 changed no cell on that
path. 27 ps of the loss lie at `eco1_repair_94`, whose output net runs
beside wires that ECO 2 rerouted.

Release 1.2 was the die of run 013. ECO 1 fixes what a held slot did in the
feedforward and feedback filters of release 1.1: the lanes added a word
again in every held cycle, a held slot 2 dropped the symbol's valid flag,
both image loads could put a word in another word's place, and a pair
whose strobe lost lock made no LMS update (`doc/plan.rst`, section 10.5;
`doc/interface.rst`, cases 29 to 34). The ECO is a script on the routed top
of release 1.1 (`make eco1`, `flow/eco/`): it copies the changed registers'
cones from the patched netlist into the database, removes the gates left
without a load, places the 1,202 new cells without moving a start cell and
reroutes the touched nets. Its sign-off configuration holds the release's
ports, pins, outline, clock tree and placement frozen, and the cells added
and removed and the nets rerouted to the targets that the stage estimates
before the edit. The partition is the layout of release 1.1, and its
Liberty views were written at each corner's RC. The views of release 1.4
are listed with their release in `doc/integration.rst`.

Release 1.1 is commit b23252a (run 012), the layout of release 1.0 (commit
5c8a8d1, run 010) with the bench check that catches top mutant 7 on its
RTL. `make signoff-iloilo` judges its top again, and `TOP_LEVEL=iloilo`
runs the checks of `checks.mk` on it.

## 3 Targets

The table gives each target of the specification against the figure
measured on release 1.4, with the run that gave it (records in `runs/`) and
the commit that the run was made from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 10 cycles a symbol | 10, workload run of the bench | 015 | 3068ae4 |
| Decision loop | exactly 10 cycles | 10 | 015 | 3068ae4 |
| Input to output | 24 cycles or less | 22 | 015 | 3068ae4 |
| Cells, both levels | 31,000 planned | 38,469 synthesized (33,550 top, 4,919 partition), plus 800 spare cells, 16 of them in use (ECO 3's own synthesis of the top, for equivalence alone: 33,336) | 015 | 3068ae4 |
| Setup at 1.08 V, 125 C, func / shift | 0 ns or better | top +0.620 / +14.444 ns, partition +1.970 / +15.195 ns | 015 | 3068ae4 |
| Hold at 1.32 V, -40 C, func / shift | 0 ns or better | top +0.103 / +0.130 ns (shift at 1.08 V +0.0997), partition +0.094 ns | 015 | 3068ae4 |
| Flat timing across both levels, max / min RC | 0 ns or better | setup +0.482 ns, hold +0.097 ns (+0.195 ns at slow) | 015 | 3068ae4 |
| Port budgets, clocks, slew, load | as specified | pass in sign-off (sdc, clocks, electrical, constrained) | 015 | 3068ae4 |
| Utilization on the L | 52% | 54.4% routed, spares included (51.8% placed, floorplan check of CI) | 015 | 3068ae4 |
| Signal and grid layers | Metal1 to Metal5, TopMetal1 and TopMetal2 | 0 nets above their layer, 0 signal nets in the notch | 015 | 3068ae4 |
| Pads | 46 signal, 18 supply | 46 + 18, pad list matches the layout | 015 | 3068ae4 |
| Pad and strap DC current | technology LEF limits | worst 14.94 mA of 160 mA (VDD pad strap) | 015 | 3068ae4 |
| Static IR drop per rail, both levels | 3% | VDD 0.798%, VSS 0.800% | 015 | 3068ae4 |
| Static IR drop, top / partition share | 2% / 1% | 0.800% / 0.026% | 015 | 3068ae4 |
| Power at the workload (estimate, typical corner) | none given | 46.5 mW for the die with pads, 8.6 mW of it in the partition | 015 | 3068ae4 |
| DRC and LVS, both levels | kit decks, no marker | pass (the top's extra rules passed apart from the run) | 015 | 3068ae4 |
| Line / branch coverage | 90% | top 99.6% / 99.2%, partition 100% / 100% | 015 | 3068ae4 |
| Mutants caught, all / control | 85% / 70% | top 90% / 100%, partition 100% / 90%; the five survivors (top 7, 16, 28, partition 96, 107) proved equivalent in `formal/` | 015 | 3068ae4 |
| Clock latency at 1.08 V, own measurement | below 4 ns | clk 2.64 ns max, fec_div 3.47 ns | 015 | 3068ae4 |
| SRAM port registers from their macro | beside it (60 um bound) | 28 um at most, every SRAM of both levels | 015 | 3068ae4 |
| Scan chains, four on dedicated pads | every register but listed ones | 7,820 of 7,920 registers on chains, 100 spare flops listed; lengths 1,947 / 1,964 / 1,964 / 1,945 (0.98% spread) | 015 | 3068ae4 |
| Spare cells | about 1 to 2% of cell area, every cell within 100 um | 100 groups, 1.70%, farthest cell 98.9 um; 16 spares of 7 groups in use, 93 groups whole | 015 | 3068ae4 |
| ECO 3: cells added / removed / moved, nets rerouted | its own targets 0 / 0 / 0 / 78 | 0 / 0 / 0 / 67, base layers unchanged | 015 | 3068ae4 |
| ECO 2: cells added / removed, nets rerouted | its own targets 1,096 / 0 / 1,033 | 812 / 0 / 658, no cell of release 1.2 moved but 36 swapped registers | 014 | 415f73c |
| ECO 1: cells added / removed, nets rerouted | its own targets 1,461 / 963 / 3,094 | 1,202 / 963 / 2,773, no start cell moved | 013 | 7bab378 |
| Verdict | SIGNOFF PASS | partition PASS, ECO 3 top PASS | 015 | 3068ae4 |

## 4 Layout of the repository

The folders of the repository are listed in this table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, unit tests, test cases, check cases |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `eco/` | patches of ECO 1 and ECO 3 to the RTL and the benches, applied to a copy |
| `flow/` | the layout flow, one script per stage, settings by level, and the ECO stages (`flow/eco/`, `flow/eco2/`, `flow/eco3/`) |
| `formal/` | formal proofs of the surviving mutants |
| `signoff/` | sign-off configuration, locked limits and open items |
| `views/` | the partition's committed LEF and Liberty views |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, pad list, bus plan |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the team tools, their versions and which tool runs each step |

## 5 Use

The test command, which CI runs, is:

    make ci

It runs the seven unit benches (`make unit`, `tests/unit/README.rst`), the
sign-off command's lock, design, bench, mutant and coverage
checks at both levels and on the patched copy of ECO 1, the lock, design
and bench checks of ECO 3's configuration on its patched copy, the formal
proofs of the surviving mutants that no test can kill, on the release RTL
and on ECO 1's copy (`formal/README.rst`), the four-state reset check on
ECO 3's copy, the flow through placement of both levels with its
constraint, macro and supply checks, equivalence of the placed netlists
with the RTL, the early sign-off of both levels and the floorplan check.

`make signoff` rebuilds both levels from synthesis to GDS, makes ECO 1,
ECO 2 and ECO 3 on the routed top, proves the ECO 3 netlist equal to its
patched RTL (`make eco3-equiv`), counts wire and vias by layer against
release 1.3 (`make eco3-layers`), runs the sign-off command on `training`
and then on the ECO 3 top, and then the four-state check and the project's
own checks of `checks.mk` on the die of release 1.4: flat timing across the hierarchy at
the slow corner with maximum RC (setup and hold) and the fast one with
minimum RC (`FLAT_RC=nominal` reads the final SPEF files, as release 1.1
did), the latency and skew of the top's clock tree, the scan chains traced
and counted through the final netlists with a shift through every chain,
the IR drop of both levels added per rail, pad and strap DC current, the
floorplan and utilization on the L, the pad list, the bus plan and the
spare-cell groups. It fails unless every level gives `SIGNOFF PASS` and
every check passes. `TOP_LEVEL=iloilo-eco2`, `iloilo-eco1` or `iloilo` runs
the checks on the top of release 1.3, 1.2 or 1.1, and `make
signoff-iloilo-eco2`, `signoff-iloilo-eco1` and `signoff-iloilo` run the
sign-off command on those tops. `make release` runs the same under the
sign-off command's release bars, where nothing may be open at either level
and the main figures must lie within 2% of `runs/signoff.csv`, so it
follows a run of `make signoff SIGNOFF_FLAGS=--record` on the same layout.
`make unit-faults` applies each deliberate fault of
`tests/cases/faults/unit-*.patch` to a copy of the RTL and requires its unit
bench to fail.
`make gate-seeds` runs the reset runs of the bench on the gate netlists of
both levels from 32 random start states (about 26 minutes), and `make
eco1-gate-seeds` and `make eco3-gate-seeds` the same with the benches of
release 1.2 and 1.4 on the ECO tops' netlists. `make boundary-slack` records the slack at the partition's pins
through its views, in both modes, beside the flat figures.

`make eco1` makes ECO 1 alone, from the routed top of release 1.1 and the
patched netlist (`make eco1-synth`), and `make eco1-except` writes the
frozen check's exceptions from its reports into
`signoff/iloilo-eco1.frozen.toml`. `make eco2` makes ECO 2 from the routed
top of release 1.2 and the partition's views of both modes (`make
views-modes`), and `make eco2-except` writes its exceptions into
`signoff/iloilo-eco2.frozen.toml`. `make eco3` makes ECO 3 from the routed
top of release 1.3; its estimate (`make eco3-estimate`) lists the spares
that it will use and the nets that it will reroute before any edit.

`make handoff` collects the GDS, LEF, netlist, SPEF at maximum, nominal and
minimum RC and SDC by mode of the ECO 3 top and of the partition, with the
partition's Liberty of both modes by corner, the scan chain description
and the spare map, under `build/handoff/`. How each view is made and
checked is given in `doc/integration.rst`, section 2.

The flow needs the team tools named in `tools/README.rst`, the IHP SG13G2
kit in `$PDK_ROOT` with the flow scripts' platform in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.
