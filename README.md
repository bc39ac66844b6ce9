# Iloilo-EQ

Iloilo-EQ is an 8-VSB decision-feedback equalizer die for single-frequency
networks. It takes 10-bit baseband at two samples per symbol from a
tuner-demodulator, removes the echoes of a second transmitter up to 0 dB, and
delivers a 3-bit decision, an 8-bit soft value and the sync flags of every
symbol to an FEC decoder, at one symbol per 10 cycles of a 107.62 MHz core
clock. It is built in IHP SG13G2 with six SRAMs in an L-shaped core inside a
64-pad ring, on two levels: the chip top `iloilo` and the hardened partition
`training`, which holds the channel estimator.

![Floorplan of the die, drawn by make picture from the final GDS and DEF of release 2.1 in run 020: the six SRAMs and the partition training as labelled outlines, the placed standard cells as a faint fill, the spare-cell groups as dots (red where ECO 4 uses them), the empty notch of the L-shaped core and the pad ring with its signal and supply pads. The power grid is not drawn.](doc/layout.png)

## 1 Status

Release 2.1 is release 2.0 with the metal-only ECO 4 on its routed top.
It mends the three misses of release 2.0's function (F(0) after a sync
hold that follows a feedforward load with LMS on, y(n) after slot 2 or 3
is held right after a strobe with feedback taps other than 0, and a window
load whose next strobe does not come), holds the `scan_out` pads at 0
while `scan_en` is 0, and reads ID 0x1E0C. It connects 56 spare cells and
reroutes 200 nets, and every cell, filler and base-layer fill shape of
release 2.0 stays. The partition `training` is not touched. The ECO's RTL,
bench and unit benches are release 2.0's with the patches of `eco/`, which
`make eco4-sources` applies to copies; `rtl/`, `tests/unit/` and
`tb/iloilo_tb.sv` remain release 2.0's. The plan is the specification,
section 17.2.

Release 2.0 is the full-mask power revision of release 1.4, on the same
die, outline, pad ring, pad order and package, with release 1.4's function
(ID 0x1E0B) and a workload power of 32.35 mW against 46.46 mW. Its RTL is
`rtl/`, with the held-slot fix and the refused memory command of releases
1.2 and 1.4 folded in and the clock gates of the specification, section
18.

The die measures 2,431 x 2,429 um (5,904,899 um2). The core's bounding box
runs from (380.16, 381.78) to (2050.56, 2048.76) um, with its north-east
notch of 556.80 x 555.66 um left empty, and the 64 pads stand 60 um outside
the core on every side. The outline is derived in `doc/plan.rst`, section
11.1.

Release 2.1 is signed off at commit 68452a8 with the floorplan check of
commit e988d3a. In run 020, `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of 68452a8 in an empty build folder built release 2.0 and
gave `SIGNOFF PASS` for `training` and `iloilo` (release 2.0's layout
byte for byte), made ECO 4 and gave `SIGNOFF PASS` for `iloilo-eco4`,
with its frozen layout, its goals (0 cells added, removed or moved, 200
nets rerouted against the estimate of 234, 31.63 mW against release 2.0's
32.35 mW) and its faults. Both four-state checks passed. The project's
floorplan check then stopped at the chains' new gates; with its fix,
every check of `checks.mk` passed on the ECO's layout in the same build
folder. `make release` on a second clean checkout with that build folder
passed all three configurations under the release bars, with every
recorded figure held to `runs/signoff.csv`
(`runs/020-release-2.1-eco4.rst`).

The items below are open.

* Six mutants survive and are counted so by sign-off. Run 021 on release
  3.0's RTL drew the mutants of run 020 under the same numbers and left
  the same six alive. Top 14 and 29 and partition 3 are proved equivalent
  by `make mutant-proofs` (sign-off's own analysis does not prove them,
  and `patience = 10` did not change that). Top 17, top 23 and partition
  105 are neither caught nor proved. Top 17 and 23 (`request_q`
  without its reset in the estimate and delay-line SRAM wrappers) change
  only a read made during reset. The bench's reset checks pass on both,
  and their proofs came out UNDECIDED in run 021 (`formal/README.rst`,
  section 5). Partition 105 makes extra capture reads while the
  correlator is stopped. `make compare` (release 3.0) runs the bench's
  twelve runs on the design and on one mutant of a sign-off run and
  compares every output pin of the level in every cycle. In run 021 it
  passed for top 17, top 23 and partition 105, with no difference over
  2,608,898 cycles of `clk` each (`formal/README.rst`, section 5.4). This
  shows no difference under the bench's stimulus only, and it is no proof.
* Release 2.0 keeps its two listed misses (`tests/unit/misses.tsv`) and
  the window load that a loss of lock splits; release 2.1 mends all three,
  and its bench checks them against the model.
* ECO 4 costs functional setup 0.389 ns (+0.936 ns, on the sum into the
  new muxes of P(n)) and shift setup 14.35 ns (+0.915 ns, on the new path
  from `scan_en` to the scan outputs); both are met. Its layout stages read
  release 2.0's functional SDC, whose two constraints on the scan outputs
  match no path in release 2.1.
* The scan outputs' gates have no fault row in sign-off, since no RTL
  patch holds them; the scan output check is seen to fail on release
  2.0's netlist in `tests/gate_seeds.sh` only.
* No capture pattern exists for the scan chains, and sign-off compares the
  netlists with `scan_en` at 0 only. The scan shift check covers the shift
  path of every chain.

The bus plan is `doc/bus_plan.rst`, the pad list with positions
`doc/pads.rst`, and the hand-off views are listed in `doc/integration.rst`.

## 2 Releases

Release 2.1 is the die of run 020: release 2.0 with the metal-only ECO 4
(`make eco4`, `eco4.mk`). The ECO's plan lists each gate with its spare,
group and distance, and `flow/eco4/plan.tcl` finds every net by query on
release 2.0's database. The edit connects the spares, moves 41 pins,
reroutes only the touched nets with antennas cured by metal bridges, and
refills only Metal2 to Metal5 of the sealed GDS. The hold of P(n) needed a
mux on each of its 26 bits, so 26 of the 111 groups lend their mux, the
farthest 591 um from its register; moving those registers onto the
capture clock instead failed the clock slew limit with spare drivers
(specification, section 17.2). Against release 2.0, functional setup
fell from +1.325 to +0.936 ns on `u_feedback.sum_station[24]` to
`u_slicer.partial_sum[25]`, whose sum now passes the new mux 100 um away;
shift setup fell from +15.261 to +0.915 ns on the new path from `scan_en`
through the NAND and inverter of chain 3 to `scan_out[3]`, timed against
the 16 ns budgets of both pads; flat setup fell from +1.208 to +0.840 ns
on the same path as functional setup. Hold moved by 0.004 ns at most, and
the workload power fell from 32.35 to 31.63 mW as the scan outputs stopped
switching. Apart from the run, on its GDS and netlist, the kit's extra DRC rules passed, the stricter antenna deck found
no violation, and `make eco4-gate-seeds` passed 64 of 64 reset runs
(`runs/020-release-2.1-eco4.rst`, section 4).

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
stages are no longer on main. Release 1.4 is built from commit 7827ea9:

    git checkout 7827ea9
    make build/iloilo-eco3/8_final.def build/iloilo-eco3/8_final.gds

In run 016 this gave the ECO 3 top's DEF and GDS of run 015 again (MD5
529b7c85... and c55e7fd9...), and `make signoff` at that commit runs the
sign-off of release 1.4. Its recorded figures stand in `runs/signoff.csv`
at that commit under `iloilo-eco3` (releases 1.2 and 1.3 under
`iloilo-eco1` and `iloilo-eco2`), and main's copy holds only the three
configurations that main signs off: `training`, `iloilo` (release 2.0)
and `iloilo-eco4` (release 2.1). The releases are listed with their
commits and runs in `doc/integration.rst`, section 1.

## 3 Targets

The table gives each target of the specification against the figure
measured on release 2.1 in run 020 (records in `runs/`), made from commit
68452a8. Figures of release 2.0 stand in brackets where ECO 4 changed
them.

| Target | Limit | Measured (run 020) |
|---|---|---|
| Throughput | 10 cycles a symbol | 10, workload run of the bench |
| Decision loop | exactly 10 cycles | 10 |
| Input to output | 24 cycles or less | 22 |
| Power at the workload, typical corner | 39.5 mW at most | 31.63 mW for the die with pads, 2.73 mW of it in the partition (release 2.0: 32.35 mW, release 1.4: 46.46 mW) |
| Cells, both levels | 31,000 planned | 35,641 synthesized (31,248 top, 4,393 partition), plus 888 spare cells |
| Setup at 1.08 V, 125 C, func / shift | 0 ns or better | top +0.936 / +0.915 ns (+1.325 / +15.261), partition +2.005 / +16.158 ns |
| Hold at 1.32 V, -40 C, func / shift | 0 ns or better | top +0.136 / +0.136 ns (shift at 1.08 V +0.198, release 2.0 +0.194), partition +0.105 ns |
| Flat timing across both levels, max / min RC | 0 ns or better | setup +0.840 ns (+1.208), hold +0.105 ns (+0.277 ns at slow) |
| Port budgets, clocks, slew, load | as specified | pass in sign-off (sdc, clocks, electrical, constrained) |
| Utilization on the L | 52% | 53.8% routed, spares included (51.6% placed) |
| Signal and grid layers | Metal1 to Metal5, TopMetal1 and TopMetal2 | 0 nets above their layer, 0 signal nets in the notch |
| Pads | 46 signal, 18 supply | 46 + 18, pad list matches the layout |
| Pad and strap DC current | technology LEF limits | worst 9.53 mA of 160 mA (VDD pad strap) |
| Static IR drop per rail, both levels | 3% | VDD 0.563%, VSS 0.564% |
| DRC and LVS, both levels | kit decks, no marker | pass; on release 2.1's top the extra rules and the stricter antenna deck pass apart from the run |
| Line / branch coverage | 90% | top 99.7% / 99.2%, partition 100% / 100% |
| Mutants caught, all / control | 85% / 70% | top 86.7% / 100%, partition 96.7% / 95% (release 3.0, run 021; the same on releases 2.0 and 2.1 in run 020) |
| Clock latency at 1.08 V, own measurement | below 4 ns | clk 2.08 ns max, fec_div 2.81 ns |
| Scan chains, four on dedicated pads | every register but listed ones | 7,827 of 7,938 registers on chains, 111 spare flops listed; lengths 1,957 / 1,957 / 1,957 / 1,956 |
| Spare cells | about 1 to 2% of cell area, every cell within 100 um | 111 groups, 1.92%, farthest cell 92.9 um; 56 spares in 37 groups used by ECO 4 |
| Verdict | SIGNOFF PASS | partition PASS, release 2.0 top PASS, release 2.1 top (`iloilo-eco4`) PASS |

## 4 Layout of the repository

The folders of the repository are listed in this table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, test cases, check cases, faults |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout flow, one script per stage, and settings by level |
| `formal/` | formal proofs of the surviving mutants |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | the partition's committed LEF and Liberty views |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, pad list, bus plan |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the team tools, their versions and which tool runs each step |

## 5 Use

The test command, which CI runs, is:

    make ci

It runs the seven unit benches (`make unit`), the sign-off command's lock,
design, bench, mutant and coverage checks at both levels, the formal proofs
of the surviving mutants (`make mutant-proofs`), the four-state reset
check, the flow of both levels through placement with its constraint,
macro and supply checks, equivalence of the placed netlists with the RTL,
the early sign-off of both levels and the floorplan check. For release
2.1 it then runs the unit benches on ECO 4's copy (`make eco4-unit`) and
the sign-off command's lock, design and bench checks of `iloilo-eco4`.

`make signoff` rebuilds both levels of release 2.0 from synthesis to a
sealed, filled GDS, runs the sign-off command on `training` and then on
`iloilo` and the four-state check, then makes ECO 4 (`make eco4`) and runs
the sign-off command on `iloilo-eco4`, the four-state check on the ECO's
RTL and the project's own checks of `checks.mk` on the ECO's layout: flat timing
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
gate netlists of both levels from 32 random start states, and `make
eco4-gate-seeds` those of ECO 4's bench on its final netlist. `make
place-power` gives the flow's power report of both placed levels on the
workload's activity, and `scripts/power_breakdown.py` breaks a sign-off
run's power down by group, clock, unit, SRAM and partition. `make
power-figures` gives the power of each pad and the clock trees level by
level from the sign-off runs (specification, section 18.6). `make
boundary-slack` records the slack at the partition's pins through its
views.

`make compare LEVEL=iloilo MUTANT=17` (release 3.0) runs the bench's runs
on the design and on mutant 17 of the sign-off run in
`build/signoff-iloilo/`, and fails when any output pin of the level differs
in any cycle (`formal/README.rst`, section 5.4).

`make handoff` collects the GDS, LEF, netlist, SPEF at maximum, nominal and
minimum RC and SDC by mode of release 2.1's top and of the partition, with the
partition's Liberty of both modes by corner, the scan chain description
and the spare map, under `build/handoff/`. How each view is made and
checked is given in `doc/integration.rst`.

The flow needs the team tools named in `tools/README.rst`, the IHP SG13G2
kit in `$PDK_ROOT` with the flow scripts' platform in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.
