# Iloilo-EQ

Iloilo-EQ is an 8-VSB decision-feedback equalizer die for single-frequency
networks. It takes 10-bit baseband at two samples per symbol from a
tuner-demodulator, removes the echoes of a second transmitter up to 0 dB, and
delivers a 3-bit decision, an 8-bit soft value and the sync flags of every
symbol to an FEC decoder, at one symbol per 10 cycles of a 107.62 MHz core
clock. It is built in IHP SG13G2 with six SRAMs in an L-shaped core inside a
64-pad ring, on two levels: the chip top `iloilo` and the hardened partition
`training`, which holds the channel estimator.

![Routed top, Metal2, Metal3 and the two top metals](doc/layout.png)

## 1 Status

The RTL of release 1.1 is frozen at commit 85c712a, and `rtl/` and its
bench `tb/` stay as released. Release 1.2 changes them only through the
patches of ECO 1 in `eco/`, which `make eco1-sources` applies to a copy.

The die measures 2,431 x 2,429 um (5,904,899 um2). The core's bounding box
runs from (380.16, 381.78) to (2050.56, 2048.76) um, with its north-east
notch of 556.80 x 555.66 um left empty, and the 64 pads stand 60 um outside
the core on every side. The outline is derived in `doc/plan.rst`, section
11.1.

Release 1.2 is signed off at both levels. In run 013, `make signoff` from a
clean checkout of commit 7bab378 in an empty build folder, the partition
`training` and the top of ECO 1 (`signoff/iloilo-eco1.toml`) each give
`SIGNOFF PASS`, with `signoff/pending` empty, and the four-state check and
every check of `checks.mk` pass (`runs/013-eco1.rst`). The same run rebuilt
the routed top of release 1.1 from the frozen scripts, byte for byte, as the
ECO's start. `make release` on a second clean checkout (commit 2a6083a) with
that build folder judged the same layout under the release bars, with both
levels' figures held to `runs/signoff.csv`.

The items below are open. No sign-off bar holds them.

* The checks of ECO 1 drive slot 3 and slot 2 held after a strobe and slot
  0 held during a relock. The other holds that can occur rest on the reading
  in `tb/README.rst`, section 8, without a check.
* The 55 registers that ECO 1 added are not on a scan chain.
* The partition's Liberty views are written in the functional mode, so the
  top's shift timing through them leaves `scan_en` into the partition
  untimed. The flat check times it (15.9 ns of setup).
* The gate-level seed sweeps are not part of CI. `make eco1-gate-seeds`
  passed 128 of 128 reset runs of the bench of release 1.2 on the ECO top's
  netlists (run 013, 10 minutes), and `make gate-seeds` last passed on the
  netlists of release 1.1 at commit b23252a.
* Sign-off's DRC of the top leaves out the kit's extra rules. They ran
  apart from the run on the ECO top's GDS of run 013, as did the stricter
  antenna deck, and neither found anything (`runs/013-eco1.rst`, section 6).

The bus plan is `doc/bus_plan.rst`, the pad list with positions
`doc/pads.rst`, and the hand-off views are listed in `doc/integration.rst`.

## 2 Releases

Release 1.2 is the die of run 013. ECO 1 fixes what a held slot did in the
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
Liberty views are now written at each corner's RC. `make handoff` builds
the views of release 1.2, listed with their release in
`doc/integration.rst`.

Release 1.1 is commit b23252a (run 012), the layout of release 1.0 (commit
5c8a8d1, run 010) with the bench check that catches top mutant 7 on its
RTL. `make signoff-iloilo` judges its top again, and `TOP_LEVEL=iloilo`
runs the checks of `checks.mk` on it.

## 3 Targets

The table gives each target of the specification against the figure
measured on release 1.2, with the run that gave it (records in `runs/`) and
the commit that the run was made from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 10 cycles a symbol | 10, workload run of the bench | 013 | 7bab378 |
| Decision loop | exactly 10 cycles | 10 | 013 | 7bab378 |
| Input to output | 24 cycles or less | 22 | 013 | 7bab378 |
| Cells, both levels | 31,000 planned | 38,469 synthesized (33,550 top, 4,919 partition) | 013 | 7bab378 |
| Setup at 1.08 V, 125 C, func / shift | 0 ns or better | top +0.626 / +14.439 ns, partition +1.970 / +15.195 ns | 013 | 7bab378 |
| Hold at 1.32 V, -40 C, func / shift | 0 ns or better | top +0.102 / +0.113 ns (shift at 1.08 V +0.101), partition +0.094 ns | 013 | 7bab378 |
| Flat timing across both levels, max / min RC | 0 ns or better | setup +0.486 ns, hold +0.097 ns | 013 | 7bab378 |
| Port budgets, clocks, slew, load | as specified | pass in sign-off (sdc, clocks, electrical, constrained) | 013 | 7bab378 |
| Utilization on the L | 52% | 53.8% routed (51.8% placed, floorplan check of CI) | 013 | 7bab378 |
| Signal and grid layers | Metal1 to Metal5, TopMetal1 and TopMetal2 | 0 nets above their layer, 0 signal nets in the notch | 013 | 7bab378 |
| Pads | 46 signal, 18 supply | 46 + 18, pad list matches the layout | 013 | 7bab378 |
| Pad and strap DC current | technology LEF limits | worst 14.95 mA of 160 mA (VDD pad strap) | 013 | 7bab378 |
| Static IR drop per rail, both levels | 3% | VDD 0.799%, VSS 0.800% | 013 | 7bab378 |
| Static IR drop, top / partition share | 2% / 1% | 0.800% / 0.026% | 013 | 7bab378 |
| Power at the workload (estimate, typical corner) | none given | 46.5 mW for the die with pads, 8.6 mW of it in the partition | 013 | 7bab378 |
| DRC and LVS, both levels | kit decks, no marker | pass (top without the kit's extra rules in sign-off) | 013 | 7bab378 |
| Line / branch coverage | 90% | top 99.6% / 99.2%, partition 100% / 100% | 013 | 7bab378 |
| Mutants caught, all / control | 85% / 70% | top 90% / 100%, partition 100% / 90%; the five survivors (top 7, 16, 28, partition 96, 107) proved equivalent in `formal/` | 013 | 7bab378 |
| Clock latency at 1.08 V, own measurement | below 4 ns | clk 2.64 ns max, fec_div 3.47 ns | 013 | 7bab378 |
| SRAM port registers from their macro | beside it (60 um bound) | 28 um at most, every SRAM of both levels | 013 | 7bab378 |
| ECO 1: cells added / removed, nets rerouted | its own targets 1,461 / 963 / 3,094 | 1,202 / 963 / 2,773, no start cell moved | 013 | 7bab378 |
| Verdict | SIGNOFF PASS | partition PASS, ECO top PASS | 013 | 7bab378 |

## 4 Layout of the repository

The folders of the repository are listed in this table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, unit tests, test cases, check cases |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `eco/` | patches of ECO 1 to the RTL and the bench, applied to a copy |
| `flow/` | the layout flow, one script per stage, settings by level, and the ECO stage (`flow/eco/`) |
| `formal/` | formal proofs of the surviving mutants |
| `signoff/` | sign-off configuration, locked limits and open items |
| `views/` | the partition's committed LEF and Liberty views |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, pad list, bus plan |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the team tools, their versions and which tool runs each step |

## 5 Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels and on the patched copy of ECO 1, the formal proofs
of the surviving mutants that no test can kill, on the release RTL and on
the patched copy (`formal/README.rst`), the four-state reset check on the
patched copy, the flow through placement of both levels with its
constraint, macro and supply checks, equivalence of the placed netlists
with the RTL, the early sign-off of both levels and the floorplan check.

`make signoff` rebuilds both levels from synthesis to GDS, makes ECO 1 on
the routed top, runs the sign-off command on `training` and then on the
ECO top, and then the four-state check and the project's own checks of
`checks.mk` on the die of release 1.2: flat timing across the hierarchy at
the slow corner with maximum RC and the fast one with minimum RC
(`FLAT_RC=nominal` reads the final SPEF files, as release 1.1 did), the
latency and skew of the top's clock tree, a scan shift through every
chain, the IR drop of both levels added per rail, pad and strap DC
current, the floorplan and utilization on the L, the pad list and the bus
plan. It fails unless every level gives `SIGNOFF PASS` and
every check passes. `make release` runs the same under the sign-off
command's release bars, where nothing may be open at either level and the
main figures must lie within 2% of `runs/signoff.csv`, so it follows a run
of `make signoff SIGNOFF_FLAGS=--record` on the same layout. `make
gate-seeds` runs the reset runs of the bench on the gate netlists of both
levels from 32 random start states (about 26 minutes), and `make
eco1-gate-seeds` the same with the bench of release 1.2 on the ECO top's
netlists.

`make eco1` makes ECO 1 alone, from the routed top of release 1.1 and the
patched netlist (`make eco1-synth`), and `make eco1-except` writes the
frozen check's exceptions from its reports into
`signoff/iloilo-eco1.frozen.toml`.

`make handoff` collects the GDS, LEF, netlist, SPEF at maximum, nominal and
minimum RC and SDC by mode of the ECO top and of the partition, with the
partition's Liberty by corner, under `build/handoff/`. How each view is
made and checked is given in `doc/integration.rst`, section 2.

The flow needs the team tools named in `tools/README.rst`, the IHP SG13G2
kit in `$PDK_ROOT` with the flow scripts' platform in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.
