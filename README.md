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

The RTL is frozen at commit 85c712a. Every later change to `rtl/` carries its
reason in its commit message.

The die measures 2,431 x 2,429 um (5,904,899 um2). The core's bounding box
runs from (380.16, 381.78) to (2050.56, 2048.76) um, with its north-east
notch of 556.80 x 555.66 um left empty, and the 64 pads stand 60 um outside
the core on every side. The outline is derived in `doc/plan.rst`, section
11.1.

Both levels are signed off. In run 012, `make signoff` from a clean
checkout of commit b23252a in an empty build folder, the partition
`training` and the top `iloilo` each give `SIGNOFF PASS`, with
`signoff/pending` empty, and the four-state check and every check of
`checks.mk` pass. `make release` on a second clean checkout of the same
commit judged that layout under the release bars (`runs/012-mutant-check.rst`).
The layout is unchanged since run 010, and run 011 rebuilt it on a new
machine to the same GDS. Run 008 had left the top open on the crossing of
`spi_cs_n` into `clk`, under a bound on crossings of 9 ns that the
specification has since corrected to 31 ns.

The items below are open. No sign-off bar holds them.

* Two timings of a sample reset during a late pair give symbols that differ
  from the specification's sum (`tb/README.rst`, section 6.3). The RTL is
  frozen and was not changed.
* The gate-level seed sweep (`make gate-seeds`) is not part of CI. It last
  passed 256 of 256 runs at commit b23252a.
* Sign-off's DRC of the top leaves out the kit's extra rules. They were run
  once on the release layout, with no marker (`runs/010-release.rst`).

The bus plan is `doc/bus_plan.rst`, the pad list with positions
`doc/pads.rst`, and the hand-off views are listed in `doc/integration.rst`.

## 2 Release 1.1

Release 1.1 is commit b23252a, which keeps the layout of release 1.0
(commit 5c8a8d1, run 010) and adds the bench check that catches top mutant
7, the last mutant that was neither caught nor proved equivalent.
`make release` on a clean checkout of that commit, with the build folder of
the recorded run 012, gives `SIGNOFF PASS` at both levels under the sign-off
command's release bars, with the figures held to `runs/signoff.csv`.
`make handoff` builds the views of the release, listed in
`doc/integration.rst`. The bus plan of the release is `doc/bus_plan.rst` and
its pad list `doc/pads.rst`. The kit's extra DRC rules and the stricter
antenna deck ran once on its top GDS, which is the release 1.0 file, and
found nothing (`runs/010-release.rst`).

## 3 Targets

The table gives each target of the specification against the figure
measured, with the run that gave it (records in `runs/`) and the commit that
the run was made from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 10 cycles a symbol | 10, workload run of the bench | 012 | b23252a |
| Decision loop | exactly 10 cycles | 10 | 012 | b23252a |
| Input to output | 24 cycles or less | 22 | 012 | b23252a |
| Cells, both levels | 31,000 planned | 38,281 synthesized (33,362 top, 4,919 partition) | 012 | b23252a |
| Setup at 1.08 V, 125 C, func / shift | 0 ns or better | top +1.446 / +14.451 ns, partition +1.970 / +15.195 ns | 012 | b23252a |
| Hold at 1.32 V, -40 C, func / shift | 0 ns or better | top +0.098 / +0.131 ns (shift at 1.08 V +0.102), partition +0.094 ns | 012 | b23252a |
| Flat timing across both levels | 0 ns or better | setup +1.488 ns, hold +0.088 ns | 012 | b23252a |
| Port budgets, clocks, slew, load | as specified | pass in sign-off (sdc, clocks, electrical, constrained) | 012 | b23252a |
| Utilization on the L | 52% | 53.6% routed (51.8% placed, floorplan check of CI) | 012 | b23252a |
| Signal and grid layers | Metal1 to Metal5, TopMetal1 and TopMetal2 | 0 nets above their layer, 0 signal nets in the notch | 012 | b23252a |
| Pads | 46 signal, 18 supply | 46 + 18, pad list matches the layout | 012 | b23252a |
| Pad and strap DC current | technology LEF limits | worst 14.65 mA of 160 mA (VDD pad strap) | 012 | b23252a |
| Static IR drop per rail, both levels | 3% | VDD 0.781%, VSS 0.783% | 012 | b23252a |
| Static IR drop, top / partition share | 2% / 1% | 0.783% / 0.026% | 012 | b23252a |
| Power at the workload (estimate, typical corner) | none given | 45.6 mW for the die with pads, 8.6 mW of it in the partition | 012 | b23252a |
| DRC and LVS, both levels | kit decks, no marker | pass (top without the kit's extra rules in sign-off) | 012 | b23252a |
| Line / branch coverage | 90% | top 99.6% / 99.2%, partition 100% / 100% | 012 | b23252a |
| Mutants caught, all / control | 85% / 70% | top 93.3% / 100%, partition 100% / 90%; the four survivors (top 16, 28, partition 96, 107) proved equivalent in `formal/` | 012 | b23252a |
| Clock latency at 1.08 V, own measurement | below 4 ns | clk 2.64 ns max (mean 2.56), fec_div 3.47 ns | 012 | b23252a |
| SRAM port registers from their macro | beside it (60 um bound) | 28 um at most, every SRAM of both levels | 012 | b23252a |
| Verdict | SIGNOFF PASS | partition PASS, top PASS | 012 | b23252a |

## 4 Layout of the repository

The folders of the repository are listed in this table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, unit tests, test cases, check cases |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout flow, one script per stage, settings by level |
| `signoff/` | sign-off configuration, locked limits and open items |
| `views/` | the partition's committed LEF and Liberty views |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, pad list, bus plan |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the team tools, their versions and which tool runs each step |

## 5 Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the formal proofs of the five surviving mutants
that no test can kill (`formal/README.rst`), the four-state reset check,
the flow through
placement of both levels with its constraint, macro and supply checks,
equivalence of the placed netlists with the RTL, the early sign-off of both
levels and the floorplan check.

`make signoff` rebuilds both levels from synthesis to GDS, runs the sign-off
command on `training` and then on `iloilo`, and then the four-state check and
the project's own checks of `checks.mk`: flat timing across the hierarchy at
the slow corner with maximum RC and the fast one with minimum RC
(`FLAT_RC=nominal` reads the final SPEF files, as release 1.1 did), the
latency and skew of the top's clock tree, a scan shift through every chain, the IR drop of both levels added per rail,
pad and strap DC current, the floorplan and utilization on the L, the pad
list and the bus plan. It fails unless every level gives `SIGNOFF PASS` and
every check passes. `make release` runs the same under the sign-off
command's release bars, where nothing may be open at either level and the
main figures must lie within 2% of `runs/signoff.csv`, so it follows a run
of `make signoff SIGNOFF_FLAGS=--record` on the same layout. `make
gate-seeds` runs the reset runs of the bench on the gate netlists of both
levels from 32 random start states (about 26 minutes).

`make handoff` collects the GDS, LEF, Liberty by corner, netlist, SPEF and
SDC of each level under `build/handoff/`. How each view is made and checked
is given in `doc/integration.rst`, section 2.

The flow needs the team tools named in `tools/README.rst`, the IHP SG13G2
kit in `$PDK_ROOT` with the flow scripts' platform in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.
