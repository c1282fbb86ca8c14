# Llucmajor-FEC

Llucmajor-FEC is the DVB-S2X baseband framer and BCH/LDPC encoder of one carrier channel in a satellite
hub modulator. It takes eight user streams and in-band configuration packets on a 64-bit AXI4-Stream,
builds BBFRAMEs, encodes them with BCH and the 64,800-bit LDPC codes, interleaves, maps and frames them
into PLFRAMEs and superframes, and hands 12-bit I and Q symbols to the pulse shaper at one symbol every
two core cycles. It is one flat block, `llucmajor_fec`, in ASAP7 with 21 SRAM macros, in two revisions:
the base for 1.05 GHz, and a 1.10 GHz revision made from the base's routed database by timing
ECO.

![Routed block, signal layers M2 to M7](doc/images/routed.png)

The picture shows the signal layers M2 (blue) to M7 (black) of the base's final GDS (502.5 x 86.4 um),
drawn by `make routed-image` from the ninth pass's final database: stream queue macros at the west
end, the LDPC table, parity and frame buffer macros along the north and south edges, the standard cells
in the channel between them, and the east region with the mapper, point table and PL framer. The ECO
revision has the same layout, since it only swaps cells to a faster threshold voltage.

## Status

The RTL is frozen at commit **f72c29d**. Both revisions are signed off with SIGNOFF PASS on the ninth
pass's layout (`runs/ninth_pass.rst`): the base at 1.05 GHz (28 checks passed) and the ECO revision at
1.10 GHz (29 checks passed), both modes at SS, TT and FF, and the project's own checks pass on both
final databases. The figures below come from `make signoff` at **02ab749** on a clean working tree,
which ended with "signoff: 0 of 12 steps failed". It ran in the build folder of an earlier
`make signoff` that had laid out both revisions from an empty build folder with the same stage
inputs (those of 3abee4c), so every stage was up to date and the run made the sign-off steps: both
`signoff run`s, the ECO rounds and the own checks. The mean core clock insertion is 422.0 ps at SS.

Release 1.0 (tag `v1.0`) is the earlier layout of the RTL of 8c97475, signed off with SIGNOFF PASS
(`runs/release.rst`). That RTL had the two defects that the freeze at f72c29d mends, and its shift
mode left every register behind a clock gate untimed. No release has been made of the current layout.

| Target | Specification | Base, 1.05 GHz | ECO, 1.10 GHz |
|---|---|---|---|
| Core clock | 0.952 ns base, 0.909 ns ECO | setup +33.0 ps at SS | setup +9.1 ps at SS |
| Hold | met at SS, TT and FF | +25.9 / +14.4 / +4.8 ps in both modes | +17.9 / +10.2 / +4.8 ps |
| Ingress clock, scan shift | 500 MHz, 100 MHz | met in the `func` and `shift` modes, with all 15,429 registers clocked in `shift` | met |
| Port budgets | ingress 900 ps, shaper 40% of the period | 900 ps, 380.8 ps, met; `scan_en` 900 ps in `shift` | 900 ps, 364 ps, met |
| ECO change | at most 5% of instances added or moved | n/a | 0 added, 0 moved of the bound 4,426; 143 swapped |
| Frozen in the ECO | RTL, logic, outline, pins, macros, grid, clock tree | n/a | 10 of 10 frozen items unchanged |
| Routing, DRC, LVS | clean | routing and DRC 0, LVS pass | the same |
| Encode time x lanes | at most 720,000 | 6,064 x 60 = 363,840 | the same netlist |
| Output cycles per symbol | at most 2.0 | 290,015 / 145,008 = 1.99999 | the same |
| Outline | about 6:1, long edges free of pins, die at most 45,000 um2 | core 500.31 x 84.24 um (5.94:1), die 43,413 um2, pins west and east | the same |
| Utilization of the core less macros | 48% (46 to 50% held by the flow) | 46.7% | 46.7% |
| Cell area in any 10 x 10 um window | at most about 65% after the clock tree | 61.3% after the clock tree, 62.6% on the final database | 62.6% on the final database |
| Cells | the measured size (specification, Size) | 85,802 at synthesis, 88,534 placed | 88,534 |
| SLVT share | at most 25% of cells | 4.85% | 5.01% |
| Clock insertion, core | about 400 ps at SS | 422.0 ps mean over 14,731 registers | 422.0 ps |
| Port skew at SS | reported | core 21.7 ps, ingress 38.7 ps | the same |
| Clock slew | at most 60 ps at TT | 54.2 ps, 0 of 15,429 pins over | 54.2 ps |
| SRAM clock taps | 20 to 60 ps ahead of their registers | all 21 at 26.7 to 45.7 ps | clock tree frozen |
| Static IR drop | 3% per rail | VDD 2.38%, VSS 1.92% | VDD 2.42%, VSS 1.95% |
| Power, workload | reported | 193.7 mW | 197.3 mW |
| Coverage, mutants | bars of the sign-off command | 99.2% of lines, 98.4% of branches; mutants 93.3% in all, 90.0% in control logic | pass |

Where the sources are: timing, routing, DRC, LVS, goals, IR drop, power, clock slew and coverage are the
sign-off command's, from the ninth pass's `make signoff` at 02ab749 (figures in `runs/signoff.csv`);
utilization, SLVT share, insertion, port skew and the shift mode's register count are
`make routed-check` and `make routed-check-eco` in the same run; the density is `make density` on
each final database in that run and on the clock tree database after it; the SRAM taps are the clock
tree stage's own check. The SRAM views are typical only, so timing and power figures through them are
estimates. Every run that decided something is in `runs/`, whose table lists them.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`), design review (`doc/design_review.rst`,
  rows R1 to R32, each with its test or run or its settled text) and integration notes for both
  revisions (`doc/integration.rst`).
- Reference model (`model/`), which checks itself and writes the test cases in `tests/cases/`.
- RTL (`rtl/`), frozen at f72c29d, and the self-checking testbench (`tb/`), which passes all its runs
  on it (12 sign-off runs holding 22 tests), among them a directed run for every review row that the
  RTL fixes and the runs `cutrestart`, `residueidle` and `ingressstop`. The first two fail on the RTL
  of 8c97475. The R13 test `countstop` runs as `make countstop`.
- The flow to GDS: the 6:1 outline sized from the netlist, the floorplan check (`flow/check_floorplan.py`),
  the core clock spine as one trunk from the pin with an SLVT spine and ICGx5 clock gates, sized
  leaves and SRAM clock taps 20 to 60 ps ahead of their registers, scan
  chains stitched by clock gate, the point table's clock gates spread after the tree, timing repair
  before and after global routing, detailed routing to no violation and the repair after routing
  (`make eco`), which buffers the scan enable's port, strengthens clock leaves whose routed pins are over
  55 ps at SS, gives a far register clock pin of a leaf still over that a leaf buffer of its own,
  repairs timing and routes the whole block again from its guides.
- Sign-off of both revisions with SIGNOFF PASS on the ninth pass's layout, with the clock slew at TT
  at 54.2 ps (`runs/ninth_pass.rst`); `signoff/pending` is empty.
- The mean core clock insertion at SS is 422.0 ps on the ninth pass's base, under the 490.4 ps that
  the open item was listed with, with the spine from the pin; the trial that chose it is
  `runs/spine_trial.rst`.
- The timing ECO to 1.10 GHz as scripted rounds on the base's routed database (`make eco-round1` to
  `make eco-round3`). Each round fails when a net of two or more pins is left without a wire
  (`flow/eco_wires.tcl`). No ECO or metal-change script of the earlier layout is left unused: the
  rounds are the same scripts.
- The shift mode times every register: the scan enable is held at the scan flops' SE pins, not at the
  port, and `make routed-check` fails if any register has no clock arrival in that mode (15,429 of
  15,429 have one on both final databases).
- Scan shift through all 8 chains, the four-state reset simulation, the routed floorplan check and the
  density check pass on both final databases of the ninth pass. The routed check traces the chains
  through any hold buffers that routing added ahead of a chain (`flow/scan_chains_routed.tcl`).
  Hand-off views of both revisions (`make views`): GDS, LEF abstract, Liberty models at SS and FF,
  netlist, SPEF at SS, TT and FF, and the SDC of each mode, built from the ninth pass's signed-off
  databases.

Open:
- The insertion target of about 400 ps: 422.0 ps at SS. The spine trial reached 399.8 ps at global
  route only with the inner clock nets on M5 to M7, whose global route left point table clock pins
  up to 167.1 ps at TT for a cause not found, so the flow leaves those settings out.
- No single `make signoff` has run from an empty build folder through sign-off on the current flow:
  on this machine it takes about 8.5 hours, longer than a session. The signed-off figures come from a
  run that found every stage up to date, made by an earlier run from an empty build folder with the
  same stage inputs by content (`runs/ninth_pass.rst`).
- Four mutants survive at f72c29d, the same four as at 8c97475 (`runs/bench_mutants_coverage.rst`).
  Three were shown equivalent by reading the RTL and the mutated netlist, not by a proof
  (`mode_adapter` empty-cycle bit 9, `framer_sf_header` bound, a column reader's skip bit 5). The
  `ldpc_encoder` `counting` mutant adds a constant 4 cycles to ENCODE_CYCLES_MAX, which only a
  cycle-exact encode time in the model would catch.
- Known behaviours at the edge of the reset rules, stated in the specification and not changed: an
  ingress reset pulse that finds the ingress clock stopped counts a packet that the ingress side had
  open twice in DROPPED_PACKETS; a cut packet whose TLAST is taken at the restart edges while the core
  reset is still applied is not counted; a frame started by residue bytes carries no data (DFL 0) if a
  packet of its stream is still open when it closes.
- The scan chain tracer stands twice, in `flow/report_place.tcl` (a placement stage input) and in
  `flow/scan_chains_routed.tcl`, with a deeper search in the second.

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
| `make signoff` | both revisions: the flow to GDS, `signoff run` of the base in both modes at every corner and the project's own checks on its final database, then the ECO rounds, `make eco-limit`, `make signoff-eco` and the own checks on the ECO database; ends with a count of failed steps |
| `make views` | the hand-off views of both revisions (`make views-base`, `make views-eco`), in `build/views/` |
| `make pin-table` | writes the pin table of the integration notes (`doc/pins.rst`) from the base's LEF abstract |
| `make signoff-eco` | `signoff run` of the 1.10 GHz revision, after checking its bound on added and moved cells |
| `make eco-limit` | writes the ECO's bound on added and moved cells, 5% of the base's placed cells in its last sign-off report, into the ECO's sign-off configuration |
| `make routed-image` | draws the signal layers of the final GDS to `doc/images/routed.png` |
| `make routed-check`, `make routed-check-eco` | the floorplan check again on the base's or the ECO's final database, with skew and insertion delay at the port registers, the threshold voltage mix, the buffers at SRAM inputs and the shift mode's clock arrival at every register |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make clock-branches` | the core clock's arrival at each spine buffer and the registers' arrival below each tap and gate driver on the base's final database at SS, with the densest window's cells by kind (a report, not a check) |
| `make clock-branches-cts` | the same on the clock tree database (`BRANCH_STAGE=5_1_grt` for the global route's), at SS for the arrivals and at TT for the clock slew |
| `make density` | cell area in every 10 x 10 um window of the clock tree database (`DENSITY_DB=` another, `DENSITY_REPORTS=` its report folder), with the densest windows listed; fails over 65% |
| `make countstop` | the R13 counter test, whose bench writes two counters in the RTL, built with Verilator apart from the sign-off bench |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist (`SCAN_DB=` another database) |
| `make fourstate` | four-state reset simulation of the placed netlist in Icarus |

Results go to `build/`, which is made on first use.
