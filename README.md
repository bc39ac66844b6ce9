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

The design is not signed off. The partition `training` gives SIGNOFF PASS.
The top has been routed and streamed to GDS with its pads, seal ring and
fill; its sign-off is open on two items that stand in `signoff/pending` as
faults of the sign-off command (a crossing bound that starts at the pad's
core pin, and the pads' own bond pins on TopMetal2), and its DRC and LVS
have not yet been seen to finish.

## Targets

The table gives each target of the specification against the figure
measured so far, with the run that gave it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 10 cycles a symbol | 10 | bench, workload run (003) |
| Decision loop | exactly 10 cycles | 10 | bench, workload run (003) |
| Input to output | 24 cycles or less | 22 | bench, workload run (003) |
| Cells, both levels | 31,000 planned | 30,865 logic cells at 96 taps before the LMS fraction bits | 001 |
| Setup at 1.08 V, 125 C, top | 0 ns or better | +1.272 ns, sign-off | 006 |
| Setup at 1.08 V, 125 C, partition | 0 ns or better | +1.860 ns, SIGNOFF PASS | 006 |
| Hold at 1.32 V, -40 C, partition | 0 ns or better | +0.082 ns, sign-off | 005 |
| Hold at 1.32 V, -40 C, top | 0 ns or better | +0.064 ns, sign-off | 006 |
| Utilization on the L | 52% | 51.9% after routing | 006 |
| Router markers, top / partition | 0 | 0 / 0 | 006 |
| DRC and LVS, partition | kit decks, no marker | pass | 006 |
| DRC and LVS, top | kit decks, no marker | not yet finished | |
| Static IR drop, partition | 1% | 0.033% at 7.8 mW, sign-off | 005 |
| Static IR drop, top | 2% | 0.72% on VDD, sign-off | 006 |
| Mutants caught, top / partition | 85% of 30 | 27 / 29 of 30 | bench |
| Line and branch coverage | 90% | passes at both levels | bench |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, unit tests, test cases, check cases |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout flow, one script per stage, settings by level |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, pad list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the team tools, their versions and which tool runs each step |

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the four-state reset check, the flow through
placement of both levels with its constraint, macro and supply checks,
equivalence of the placed netlists with the RTL, the early sign-off of both
levels and the floorplan check. `make signoff` rebuilds every level to GDS
and runs the sign-off command and the project's own checks (`checks.mk`).

The flow needs the team tools named in `tools/README.rst`, the IHP SG13G2
kit in `$PDK_ROOT` with the flow scripts' platform in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.
