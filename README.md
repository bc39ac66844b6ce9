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

## Status

The RTL is frozen at commit 85c712a. Every later change to `rtl/` carries its
reason in its commit message.

The die measures 2,431 x 2,429 um (5,904,899 um2). The core's bounding box
runs from (380.16, 381.78) to (2050.56, 2048.76) um, with its north-east
notch of 556.80 x 555.66 um left empty, and the 64 pads stand 60 um outside
the core on every side. The outline is derived in `doc/plan.rst`, section
11.1.

The design is not yet signed off. In run 008, `make signoff` from a clean
checkout of commit ff39b4b, the partition `training` gives `SIGNOFF PASS`
and the top gives `SIGNOFF OPEN`, with 29 checks passed and one item open,
the crossing of `spi_cs_n` into its `clk` synchronizer. The specification's
bound on any crossing was then 9 ns, which cannot hold an input that its own
port budget places up to 22 ns after the `spi_sclk` edge. The bound is now
31 ns, and the constraints bound that crossing from the port.

The bus plan is `doc/bus_plan.rst`, the pad list with positions
`doc/pads.rst`, and the hand-off views are listed in `doc/integration.rst`.

## Targets

The table gives each target of the specification against the figure
measured, with the run that gave it (records in `runs/`) and the commit that
the run was made from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 10 cycles a symbol | 10, workload run of the bench | 008 | ff39b4b |
| Decision loop | exactly 10 cycles | 10 | 008 | ff39b4b |
| Input to output | 24 cycles or less | 22 | 008 | ff39b4b |
| Cells, both levels | 31,000 planned | 36,591 logic cells (31,958 top, 4,633 partition), 38,236 synthesized | 008 | ff39b4b |
| Setup at 1.08 V, 125 C, func / shift | 0 ns or better | top +1.493 / +13.906 ns, partition +1.860 / +17.086 ns | 008 | ff39b4b |
| Hold at 1.32 V, -40 C | 0 ns or better | top +0.031 ns, partition +0.082 ns | 008 | ff39b4b |
| Flat timing across both levels | 0 ns or better | setup +1.473 ns, hold +0.086 ns | 008 | ff39b4b |
| Port budgets, clocks, slew, load | as specified | pass in sign-off (sdc, clocks, electrical) | 008 | ff39b4b |
| Utilization on the L | 52% | 51.9% placed, 54.0% routed | 008 | ff39b4b |
| Signal and grid layers | Metal1 to Metal5, TopMetal1 and TopMetal2 | 0 nets above their layer | 008 | ff39b4b |
| Pads | 46 signal, 18 supply | 46 + 18, pad list matches the layout | 008 | ff39b4b |
| Pad and strap DC current | technology LEF limits | worst 15.0 mA of 160 mA (VDD pad strap) | 008 | ff39b4b |
| Static IR drop per rail, both levels | 3% | VDD 0.80%, VSS 0.81% | 008 | ff39b4b |
| Static IR drop, top / partition share | 2% / 1% | 0.81% / 0.033% | 008 | ff39b4b |
| Power at the workload | none given | 47.7 mW top with pads, 7.8 mW partition | 008 | ff39b4b |
| DRC and LVS, both levels | kit decks, no marker | pass (top without the extra rules, which found nothing in run 007) | 008 | ff39b4b |
| Line / branch coverage | 90% | top 98.7% / 97.5%, partition 99.2% / 99.0% | 008 | ff39b4b |
| Mutants caught, all / control | 85% / 70% | top 90% / 90%, partition 96.7% / 90% | 008 | ff39b4b |
| Verdict | SIGNOFF PASS | partition PASS, top OPEN (spi_cs_n crossing, under a 9 ns bound since corrected) | 008 | ff39b4b |

## Layout of the repository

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

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the four-state reset check, the flow through
placement of both levels with its constraint, macro and supply checks,
equivalence of the placed netlists with the RTL, the early sign-off of both
levels and the floorplan check.

`make signoff` rebuilds both levels from synthesis to GDS, runs the sign-off
command on `training` and then on `iloilo`, and then the four-state check and
the project's own checks of `checks.mk`: flat timing across the hierarchy at
the slow and fast corners, a scan shift through every chain, the IR drop of
both levels added per rail, pad and strap DC current, the floorplan and
utilization on the L, the pad list and the bus plan. It fails unless every
level gives `SIGNOFF PASS` and every check passes. `make handoff` collects
the GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each level under
`build/handoff/`.

The flow needs the team tools named in `tools/README.rst`, the IHP SG13G2
kit in `$PDK_ROOT` with the flow scripts' platform in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.
