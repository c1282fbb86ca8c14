# Llucmajor-FEC

Llucmajor-FEC is the DVB-S2X baseband framer and BCH/LDPC encoder of one carrier channel in a satellite
hub modulator. It takes eight user streams and in-band configuration packets on a 64-bit AXI4-Stream,
builds BBFRAMEs, encodes them with BCH and the 64,800-bit LDPC codes, interleaves, maps and frames them
into PLFRAMEs and superframes, and hands 12-bit I and Q symbols to the pulse shaper at one symbol every
two core cycles. It is one flat block, `llucmajor_fec`, in ASAP7 with 21 SRAM macros, to be signed off at
1.05 GHz and then taken to 1.10 GHz by a timing ECO on the routed database.

![Placed cells and macros of the 6:1 outline](doc/images/placed.png)

The picture is the placement of the fourth pass on the 6:1 outline (502.0 x 86.4 um), drawn by
`flow/place_image.py` in `make place`: stream queues (green) at the west end, the LDPC table (red)
and parity and frame buffer macros (orange) along the north and south edges, the standard cells in
the channel between them, the gap after the queues and the east region without macros. The routed
picture of the third pass, on the old outline, is `doc/images/routed.png` (`runs/third_pass.rst`).

## Status

The design is **not signed off**. The RTL was frozen again at commit **8c97475**, after the fixes of
the design review's rows R9, R12, R13 and R14, the one-bank point table, and a BCH register held
without its constant bit. The fourth pass of the flow built that RTL on the revised outline of about
6:1 with the flow inputs of commit 40d9f48 (`runs/fourth_pass.rst`):

- global routing with no overflow;
- detailed routing without an iteration bound, to **no violation** after seven iterations in 2 hours
  53 minutes (14 threads);
- the repair after routing (`make eco`) took setup at SS from -12.8 ps to +13.6 ps and hold at FF
  from -80.9 ps to +10.0 ps by its own figures, with 2,237 hold buffers, but its detailed route over
  the die was stopped in its second iteration (3,784 violations at 40%) when the session's time ran
  short. So the fourth pass has no final database, GDS or sign-off run.

The fourth pass found two causes, each fixed in the flow since (commits f9ab431 and e836bf6, merged
for the next pass, which starts again from placement):
- the scan stitch cut each clock gate's flops by window and band, so that 597 hold buffers sat on
  scan hops between point table entries in the densest windows. Stitched by clock gate, a trial had
  1,681 hold buffers instead of 3,559 after the clock tree, and its densest window fell from 72.4% to
  67.0% (`runs/stitch_by_gate.rst`);
- global routing put clock nets on M2 and M3, because the platform sets their layer range in the
  floorplan session only. One point table gate driver's wire then had 85 ps of delay and 256 ps of
  slew at FF, and the table's clock came 148 ps after its loading registers, which is where the
  repair's hold buffers went. The range is now set before global routing; the trial's clock nets
  reach M2 and M3 only at their pins.

The last `make signoff` is that of the third pass (commit 667f334, sign-off command 1.6d), on the old
outline of 4.2:1 and the RTL of 70611c5. Its verdict was **SIGNOFF OPEN**: 21 checks pass, and rtl,
routing, drc, lvs, slack, clocks and electrical fail, each failing item listed in `signoff/pending`
with its figure (`runs/third_pass.rst`, `runs/signoff.csv`). The `rtl` check, run alone on the fourth
pass's clock tree database, proves all 15,447 registers (`runs/rtl_check.rst`).

| Target | Specification | Fourth pass (6:1, RTL of 8c97475, flow of 40d9f48) | Last sign-off (third pass) |
|---|---|---|---|
| Core clock, base | 1.05 GHz (0.952 ns) | routed and extracted, SS: -12.8 ps over 3 endpoints before the repair; +13.6 ps after it by the repair's own figure, before its reroute | routed and extracted, SS: -42.9 ps over 17 endpoints |
| Core clock after the ECO | 1.10 GHz (0.909 ns) | not started | not started |
| Hold | met at SS and FF | routed, before the repair: SS -42.1 ps, TT -59.1 ps, FF -80.9 ps (scan enable free); +10.0 ps after it by the repair's own figure | SS -27.8 ps, TT -42.5 ps, FF -50.0 ps |
| Detailed routing | no violation | 0 after seven iterations (2 h 53 min) | 21,509 after one iteration |
| Encode time x lanes | at most 720,000 | 6,064 x 60 = 363,840 (bench at 8c97475) | the same |
| Output cycles per symbol | at most 2.0 | 290,015 / 145,008 = 1.99999 (bench at 8c97475) | the same |
| Outline | about 6:1, pins west and east only, die at most 45,000 um2 | core 499.824 x 84.24 um (5.93:1), die 502.0 x 86.4 um (43,371 um2), pins west and east | core 423.414 x 98.82 um (4.3:1) |
| Utilization of the core less macros | 48% routed | 43.6% placed, 43.6% in the channel and in the east region | 51.2% routed |
| Cell area in any 10 x 10 um window | at most about 65% after the clock tree | 72.4% at the point table, 8 windows over 65%; the stitch trial 67.0%, 2 over | 93.4% at the point table, 49 windows over |
| Cells | the measured size (specification, Size) | 85,365 at synthesis, 86,890 routed before the repair | 94,702 in the final database |
| Clock insertion, core | about 400 ps at SS | 495.3 ps mean at placement parasitics | 550.8 ps routed |
| Clock slew | at most 60 ps at TT | not measured at TT; 256 ps at FF at one point table clock gate, routed (cause fixed since) | 204.5 ps at the point table |
| SRAM clock taps | 20 to 60 ps ahead of their registers | all 21 at 32.9 to 44.8 ps ahead of their own registers at placement parasitics | 3 of 21 late |
| SLVT share | at most 25% of cells | 5.25% routed, 5.14% after the repair | 5.09% |
| Static IR drop | 3% per rail | not run | VDD 2.18%, VSS 2.59% |
| Coverage, mutants | bars of the sign-off command | RTL of 8c97475, bench of f5012ed: coverage 99.2% of lines and 98.4% of branches; mutants 28 of 30 caught in all and 18 of 20 in control logic, which pass the bars | 98.7% / 98.1%; 96.7% / 90.0% |

The SRAM views are typical only, so timing figures through them are estimates. Figures of the fourth
pass before routing are the flow's own at placement parasitics; routed figures are the flow's own at
its extraction, not the sign-off command's. Every run that decided something is in `runs/`, whose
table lists them.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`), with the outline, the point bank, the
  clock tree and the size by unit, the design review (`doc/design_review.rst`, rows R1 to R32, each with
  its test or run or its settled text) and the integration notes (`doc/integration.rst`).
- Reference model (`model/`), which checks itself and writes the test cases in `tests/cases/`.
- RTL (`rtl/`), frozen at 8c97475, and the self-checking testbench (`tb/`), which passes all 16 runs
  on it, among them a directed run for every review row that the RTL fixes (R9 `stuckstream` and
  `stuckframer`, R11 `shortreset`, R12 `plheader`, R14 `slowfast`, R19 to R24). The R13 test
  `countstop` writes two counters from a bench of its own and runs as `make countstop`.
- Synthesis keeps every flip-flop and the RTL state encoding (`flow/synth.tcl`), which takes the
  `rtl` check's unproved registers from 2,196 to 1 on a placed database and to 0 of 15,447 on the
  fourth pass's clock tree database (`runs/rtl_check.rst`); the pending row stays until a sign-off
  run of a final database.
- The 6:1 outline is sized at the floorplan from the netlist, with the east region sized from its
  contents and a gap after the queue macros; the floorplan check holds the ratio, the pin sides and
  the utilization over the core and in each region (`flow/check_floorplan.py`), and the density check
  (`make density`) holds every 10 x 10 um window.
- The core clock spine with sized leaves and the flow's own balancing (`flow/cts_spine.tcl`,
  `runs/clock_tree_spine.rst`), the SRAM clock taps 20 to 60 ps ahead of their own registers, which
  the clock tree stage checks (`flow/cts_sram.tcl`, R8), and a buffer at every scan output after
  stitching.
- Scan chains stitched by clock gate (`flow/scan_stitch.tcl`) and clock nets held to M4 and above at
  global routing (`flow/route_pre.tcl`); tried through global routing (`runs/stitch_by_gate.rst`),
  where scan shift passes all 8 chains on the clock tree database.
- Detailed routing of the 6:1 outline to no violation (fourth pass).
- The repair after detailed routing (`make eco`) and the three ECO rounds to 1.10 GHz
  (`make eco-round1` to `eco-round3`), tried on a small stock block only
  (`runs/route_repair_trial.rst`), and the 1.10 GHz revision's SDC and sign-off configuration
  (`signoff/llucmajor_fec_eco.toml`).
- Hand-off views of each revision (`make views`), tried on a small routed block; none has been built
  from a final database of this block.

Open:
- The next pass with the two fixes above: its placement, clock tree and global route are those of
  the trial (the same input content, commit 56c18cf onward); detailed routing, the repair after
  routing, the finish and `make signoff` are to run. Every row of `signoff/pending` holds the third
  pass's figure until that run.
- The point table's density: the stitch trial's densest window is 67.0%, two windows over 65%.
- Clock insertion of 495.3 ps (trial 499.0 ps) against about 400 ps.
- The repair after routing has not finished on this design: on the fourth pass its detailed route
  over the die took 63 minutes for its first iteration and was stopped in its second.
- The ECO to 1.10 GHz, the views from final databases and the release.
- Four mutants survive at 8c97475 (`runs/bench_mutants_coverage.rst`). Three were shown equivalent by
  reading the RTL and the mutated netlist, not by a proof (`mode_adapter` empty-cycle bit 9,
  `framer_sf_header` bound, a column reader's skip bit 5). The `ldpc_encoder` `counting` mutant adds a
  constant 4 cycles to ENCODE_CYCLES_MAX, which only a cycle-exact encode time in the model would
  catch. The fifth, `reset_control`'s restart after an ingress reset, is now caught by a step of the
  `stoppedclock` test.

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
| `make eco-record` | collects the rounds' record lines into `runs/eco_rounds.rst` |
| `make signoff` | the flow to GDS, then `signoff run` in both modes at every corner and the project's own checks on the final database |
| `make views` | the hand-off views of both revisions (`make views-base`, `make views-eco`), in `build/views/` |
| `make signoff-eco` | `signoff run` of the 1.10 GHz revision, after checking its bound on added and moved cells (`make eco-limit` writes it) |
| `make routed-image` | draws the signal layers of the final GDS to `doc/images/routed.png` |
| `make routed-check` | the floorplan check again on the routed database, with skew and insertion delay at the port registers, the threshold voltage mix and the buffers at SRAM inputs |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make density` | cell area in every 10 x 10 um window of the clock tree database (`DENSITY_DB=` another), with the densest windows listed; fails over 65% |
| `make countstop` | the R13 counter test, whose bench writes two counters in the RTL, built with Verilator apart from the sign-off bench |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist (`SCAN_DB=` another database) |
| `make fourstate` | four-state reset simulation of the placed netlist in Icarus |

Results go to `build/`, which is made on first use.
