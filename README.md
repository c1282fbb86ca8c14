# Llucmajor-FEC

Llucmajor-FEC is the DVB-S2X baseband framer and BCH/LDPC encoder of one carrier channel in a satellite
hub modulator. It takes eight user streams and in-band configuration packets on a 64-bit AXI4-Stream,
builds BBFRAMEs, encodes them with BCH and the 64,800-bit LDPC codes, interleaves, maps and frames them
into PLFRAMEs and superframes, and hands 12-bit I and Q symbols to the pulse shaper at one symbol every
two core cycles. It is one flat block, `llucmajor_fec`, in ASAP7 with 21 SRAM macros, in two revisions:
the base for 1.05 GHz, and a 1.10 GHz revision made from the base's routed database by timing
ECO.

![Routed block, signal layers M2 to M7](doc/images/routed.png)

The picture shows the signal layers M2 (blue) to M7 (black) of the base's final GDS (502.0 x 86.4 um),
drawn by `make routed-image` from the database that passed sign-off at a2455bc: stream queue macros at the west
end, the LDPC table, parity and frame buffer macros along the north and south edges, the standard cells
in the channel between them, and the east region with the mapper, point table and PL framer. The ECO
revision has the same layout, since it only swapped 62 cells to a faster threshold voltage.

## Status

Both revisions have **SIGNOFF PASS** from the sign-off command (1.6d), each in a run of its own, in both
modes at SS, TT and FF, with `signoff/pending` empty:

- base, 1.05 GHz: **SIGNOFF PASS** at commit **a2455bc** (28 checks passed), on the final database of
  the sixth pass (`runs/sixth_pass.rst`);
- ECO, 1.10 GHz: **SIGNOFF PASS** at commit **ee11826** (29 checks passed, the frozen items and the
  change bound among them), on the final database of ECO round 3 (`runs/eco_to_1100.rst`).

The RTL is frozen at commit **8c97475**. The ECO reached 1.10 GHz in its first round with 62 threshold
voltage swaps and no cell added or moved. Rounds 2 and 3 found nothing left to fix
(`runs/eco_rounds.rst`).

**Release 1.0** (tag `v1.0`): `make signoff` for both revisions from a clean clone of **f8819ce**, with an
empty build folder, ran to its end in one piece (3 h 55 min). It gave SIGNOFF PASS for both
revisions, with 2 of its 11 steps failed: the two density checks, a listed miss. Every figure in the
table below that comes from those runs was compared with the release run's reports, and none differed.
`signoff run --release` on each configuration in the release build folder also gave SIGNOFF PASS:
29 checks for the base, 30 for the ECO. The views of both revisions were built from the release
databases. The commits after f8819ce up to the tag change no stage input: a report script, the views'
TT SPEF, documents and records (`runs/release.rst`).

Both revisions are signed off by the command. Not every own check passes, though. The density check
fails on both final databases by one window, and the clock insertion is over its target. Both stay
open in the list below. Each figure below names the commits of its runs, and the release run
repeated every one of them.

| Target | Specification | Base, 1.05 GHz | ECO, 1.10 GHz |
|---|---|---|---|
| Core clock | 0.952 ns base, 0.909 ns ECO | **SIGNOFF PASS**, setup +40.1 ps at SS | **SIGNOFF PASS**, setup +5.8 ps at SS |
| Hold | met at SS, TT and FF | +25.5 / +15.4 / +6.5 ps in both modes | +25.5 / +15.4 / +6.5 ps |
| Ingress clock, scan shift | 500 MHz, 100 MHz | met in the `func` and `shift` modes | met |
| Port budgets | ingress 900 ps, shaper 40% of the period | 900 ps, 380.8 ps, met | 900 ps, 364 ps, met |
| ECO change | at most 5% of instances added or moved | n/a | 0 added, 0 moved of the bound 4,390; 62 swapped |
| Frozen in the ECO | RTL, logic, outline, pins, macros, grid, clock tree | n/a | 10 of 10 frozen items unchanged |
| Routing, DRC, LVS | clean | routing and DRC 0, LVS pass | the same |
| Encode time x lanes | at most 720,000 | 6,064 x 60 = 363,840 | the same netlist |
| Output cycles per symbol | at most 2.0 | 290,015 / 145,008 = 1.99999 | the same |
| Outline | about 6:1, long edges free of pins, die at most 45,000 um2 | core 499.824 x 84.24 um (5.93:1), die 43,371 um2, pins west and east | the same |
| Utilization of the core less macros | 48% (46 to 50% held by the flow) | 46.6% | 46.6% |
| Cell area in any 10 x 10 um window | at most about 65% after the clock tree | 62.7% after the clock tree; **65.0%** on the final database (fails by one window) | **65.0%** (fails, the same window) |
| Cells | the measured size (specification, Size) | 85,344 at synthesis, 87,808 placed | 87,808 |
| SLVT share | at most 25% of cells | 5.27% | 5.34% |
| Clock insertion, core | about 400 ps at SS | **490.4 ps** mean over 14,729 registers (open) | 490.4 ps |
| Port skew at SS | reported | core 11.6 ps, ingress 37.7 ps | the same |
| Clock slew | at most 60 ps at TT | 57.1 ps | 57.1 ps |
| SRAM clock taps | 20 to 60 ps ahead of their registers | all 21 at 32.0 to 57.5 ps | clock tree frozen |
| Static IR drop | 3% per rail | VDD 2.38%, VSS 1.92% | VDD 2.42%, VSS 1.95% |
| Power, workload | reported | 193.3 mW, 175.1 mW of it in SRAMs | 196.9 mW, 177.9 mW in SRAMs |
| Coverage, mutants | bars of the sign-off command | 99.2% of lines, 98.4% of branches; mutants 93.3% in all, 90.0% in control logic | pass |

Where the sources are: timing, routing, DRC, LVS, goals, IR drop, power and clock slew are the sign-off
command's (base at a2455bc, ECO at ee11826, figures in `runs/signoff.csv`); utilization, SLVT share,
insertion and port skew are `make routed-check` and `make routed-check-eco`; the density is
`make density` on each final database; the SRAM taps are the clock tree stage's own check. The base's
own-check figures come from the first `make signoff` run of the sixth pass, the ECO's from the runs
recorded in `runs/eco_to_1100.rst`. The release run at f8819ce gave each of them again. The SRAM views are typical only, so timing and power figures through
them are estimates. Every run that decided something is in `runs/`, whose table lists them.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`), design review (`doc/design_review.rst`,
  rows R1 to R32, each with its test or run or its settled text) and integration notes for both
  revisions (`doc/integration.rst`).
- Reference model (`model/`), which checks itself and writes the test cases in `tests/cases/`.
- RTL (`rtl/`), frozen at 8c97475, and the self-checking testbench (`tb/`), which passes all 16 runs
  on it, among them a directed run for every review row that the RTL fixes. The R13 test `countstop`
  runs as `make countstop`.
- The flow to GDS: the 6:1 outline sized from the netlist, the floorplan check (`flow/check_floorplan.py`),
  the core clock spine with sized leaves and SRAM clock taps 20 to 60 ps ahead of their registers, scan
  chains stitched by clock gate, the point table's clock gates spread after the tree, timing repair
  before and after global routing, detailed routing to no violation and the repair after routing
  (`make eco`), which routes the whole block again from its guides.
- **Base at 1.05 GHz: SIGNOFF PASS** from the command at a2455bc, with scan shift through all 8 chains, the four-state reset
  simulation and the routed floorplan check passing on its final database.
- **ECO to 1.10 GHz: SIGNOFF PASS** from the command at ee11826. Round 1 swapped 62 cells to SLVT and took setup at SS from
  -2.9 ps to +5.8 ps with hold unchanged; rounds 2 and 3 changed nothing. Each round fails when a net of
  two or more pins is left without a wire (`flow/eco_wires.tcl`), which caught the open nets of the
  round's first try. Scan shift, the four-state simulation and the routed floorplan check pass on the ECO
  database too.
- Hand-off views of both revisions (`make views`): GDS, LEF abstract, Liberty models at SS and FF,
  netlist, SPEF at SS, TT and FF, and the SDC of each mode, built from the release run's databases at
  cfaf3f0.
- Release 1.0: `make signoff` from a clean checkout of f8819ce, SIGNOFF PASS for both revisions, the
  README compared with its output, `signoff run --release` PASS on both configurations
  (`runs/release.rst`), tag `v1.0`.

Open:
- Density on the final databases: 65.0% in one window at the point table, over the check's 65% (62.7%
  after the clock tree, where the specification sets the target), in both revisions.
- Clock insertion of 490.4 ps mean at SS against about 400 ps. `make clock-branches` shows that the
  gated branches at both ends of the strip set it, about 500 ps each before balancing
  (`runs/clock_branches.rst`). Bringing it down needs a new base pass, which was not started.
- Four mutants survive at 8c97475 (`runs/bench_mutants_coverage.rst`). Three were shown equivalent by
  reading the RTL and the mutated netlist, not by a proof (`mode_adapter` empty-cycle bit 9,
  `framer_sf_header` bound, a column reader's skip bit 5). The `ldpc_encoder` `counting` mutant adds a
  constant 4 cycles to ENCODE_CYCLES_MAX, which only a cycle-exact encode time in the model would catch.

## Use

The project needs the machine's tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, Python 3 and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, bench, the countstop test, coverage and mutants, the flow through placement, `signoff run --early` and the floorplan check; ends with a line of passed and failed steps |
| `make model` | the reference model's self-test |
| `make cases` | writes the test cases again and fails if they differ from the committed ones |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow stages to GDS, each rerun only when its inputs' content changes; `eco` is the repair after routing |
| `make size` | a second synthesis that keeps each top-level instance whole and gives cells, flip-flops, clock gates and area by unit, with the flat netlist's flip-flops by unit |
| `make eco-base`, `make eco-round1`, `make eco-round2`, `make eco-round3` | the timing ECO to 1.10 GHz: the base timed at 0.909 ns, then each round on the previous round's database, each with its record line |
| `make eco-finish` | takes the last ECO round's database to GDS in the flow's eco variant, with the 1.10 GHz SDC, for the ECO's sign-off and views |
| `make eco-record` | collects the rounds' record lines into `runs/eco_rounds.rst` |
| `make signoff` | both revisions: the flow to GDS, `signoff run` of the base in both modes at every corner and the project's own checks on its final database, then the ECO rounds, `make signoff-eco` and the own checks on the ECO database; ends with a count of failed steps |
| `make views` | the hand-off views of both revisions (`make views-base`, `make views-eco`), in `build/views/` |
| `make pin-table` | writes the pin table of the integration notes (`doc/pins.rst`) from the base's LEF abstract |
| `make signoff-eco` | `signoff run` of the 1.10 GHz revision, after checking its bound on added and moved cells (`make eco-limit` writes it) |
| `make routed-image` | draws the signal layers of the final GDS to `doc/images/routed.png` |
| `make routed-check`, `make routed-check-eco` | the floorplan check again on the base's or the ECO's final database, with skew and insertion delay at the port registers, the threshold voltage mix and the buffers at SRAM inputs |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make clock-branches` | the core clock's arrival at each spine buffer and the registers' arrival below each tap and gate driver on the base's final database at SS, with the densest window's cells by kind (a report, not a check) |
| `make density` | cell area in every 10 x 10 um window of the clock tree database (`DENSITY_DB=` another, `DENSITY_REPORTS=` its report folder), with the densest windows listed; fails over 65% |
| `make countstop` | the R13 counter test, whose bench writes two counters in the RTL, built with Verilator apart from the sign-off bench |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist (`SCAN_DB=` another database) |
| `make fourstate` | four-state reset simulation of the placed netlist in Icarus |

Results go to `build/`, which is made on first use.
