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
picture of the signed-off sixth pass (signal layers M2 to M7 of its final GDS, drawn by
`make routed-image` from the database of a2455bc) is `doc/images/routed.png`.

## Status

The base revision is **signed off at 1.05 GHz**: `signoff run signoff/llucmajor_fec.toml --record`
gave **SIGNOFF PASS** (sign-off command 1.6d, 28 checks passed, none pending) on the final database
of the sixth pass, at commit **a2455bc** (`runs/sixth_pass.rst`, `runs/signoff.csv`). The RTL is
frozen at commit **8c97475**. That pass is the 6:1 outline with the point table's clock gates spread
after the clock tree, timing repaired before and after global routing, detailed routing to no
violation in seven iterations, and the repair after routing (12 slew buffers, 3 resized cells, one
hold buffer), which routed the whole block again from its guides to no violation. `signoff/pending`
is empty.

The project's own checks on that final database (the first `make signoff` run of the same database,
whose only failed sign-off items were the three stale pending rows): the routed floorplan check
(utilization 46.6% of the core less macros, inside the 46 to 50% band), scan shift through all 8
chains and the four-state reset simulation pass; the density check fails by one window, **65.0%**
at the point table against its limit of 65% (62.7% on the clock tree database, where the
specification sets the target, and 64.6% before the repair after routing). The mean core clock
insertion is 490.4 ps at SS against about 400 ps (open).

The 1.10 GHz revision is **not signed off**. The repaired base times at -2.9 ps over 6 endpoints at
0.909 ns (the flow's extraction at SS). The first ECO round (threshold voltage swaps, no cell
added or moved) reached +6.7 ps of setup at SS with 62 swaps, but took a scan hop to -11.7 ps of
hold at SS (`runs/eco_rounds.rst`). Its guard against swaps that cost hold did not act, because the
round's own session times that net unlike the extraction (`runs/sixth_pass.rst`, "ECO round 1 at
0.909 ns, tried"). The ECO database, its sign-off and the views of both revisions are still to run.

| Target | Specification | Sixth pass (RTL of 8c97475, sign-off at a2455bc) | Fifth pass (sign-off at 44b15f6) |
|---|---|---|---|
| Core clock, base | 1.05 GHz (0.952 ns) | **SIGNOFF PASS**: setup +40.1 ps at SS (sign-off) | -27.3 ps at SS over 26 endpoints (sign-off, no repair) |
| Core clock after the ECO | 1.10 GHz (0.909 ns) | base at 0.909 ns: -2.9 ps over 6 endpoints (flow's extraction); ECO database not built | not started |
| Hold | met at SS, TT and FF | SS +25.5, TT +15.4, FF +6.5 ps in both modes (sign-off) | FF -15.8 ps over 37 endpoints |
| Detailed routing | no violation | 0 after seven iterations (57 min), and 0 after the repair's full route (64 min); sign-off routing and drc 0 | 0 after five iterations |
| LVS | clean | pass (sign-off) | pass |
| Encode time x lanes | at most 720,000 | 6,064 x 60 = 363,840 (sign-off bench) | the same |
| Output cycles per symbol | at most 2.0 | 290,015 / 145,008 = 1.99999 (sign-off bench) | the same |
| Outline | about 6:1, pins west and east only, die at most 45,000 um2 | core 499.824 x 84.24 um (5.93:1), die 502.0 x 86.4 um (43,371 um2), pins west and east (sign-off, `make routed-check`) | the same |
| Utilization of the core less macros | 46 to 50% routed | **46.6%** (`make routed-check`, passes) | 45.6% (fails) |
| Cell area in any 10 x 10 um window | at most about 65% after the clock tree | 62.7% after the clock tree; 65.0% on the final database, one window over (`make density`, fails) | 67.0% / 68.5% |
| Cells | the measured size (specification, Size) | 85,344 at synthesis, 87,808 placed (sign-off) | 85,344 / 85,031 |
| Clock insertion, core | about 400 ps at SS | 490.4 ps mean over 14,729 registers (`make routed-check`) | 501.3 ps |
| Port skew | reported | core clock 11.6 ps, ingress clock 37.7 ps at SS (`make routed-check`) | 23.0 / 32.0 ps |
| Clock slew | at most 60 ps at TT | 57.1 ps (sign-off) | 55.5 ps |
| SRAM clock taps | 20 to 60 ps ahead of their registers | all 21 at 32.0 to 57.5 ps (clock tree stage) | 32.9 to 44.8 ps |
| SLVT share | at most 25% of cells | 5.27% (`make routed-check`) | 5.37% |
| Static IR drop | 3% per rail | 2.38% (16.6 mV, sign-off) | 2.38% |
| Power | reported | 193.3 mW on the workload run, 175.1 mW in the SRAMs (sign-off) | 193.3 mW |
| Coverage, mutants | bars of the sign-off command | 99.2% of lines, 98.4% of branches; mutants 93.3% in all, 90.0% in control logic (sign-off) | the same |

The SRAM views are typical only, so timing figures through them are estimates. Figures marked
sign-off are the sign-off command's at a2455bc; those marked with a make target come from the
project's own scripts on the same final database, in the first `make signoff` run of the sixth pass
(`runs/sixth_pass.rst`, "Sign-off"). Every run that decided something is in `runs/`, whose table
lists them.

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
  fourth pass's clock tree database (`runs/rtl_check.rst`); the sign-off run of the fifth pass's
  final database proves every register, and the pending row was removed.
- The 6:1 outline is sized at the floorplan from the netlist, with the east region sized from its
  contents and a gap after the queue macros; the floorplan check holds the ratio, the pin sides and
  the utilization over the core and in each region (`flow/check_floorplan.py`), and the density check
  (`make density`) holds every 10 x 10 um window.
- The core clock spine with sized leaves and the flow's own balancing (`flow/cts_spine.tcl`,
  `runs/clock_tree_spine.rst`), the SRAM clock taps 20 to 60 ps ahead of their own registers, which
  the clock tree stage checks (`flow/cts_sram.tcl`, R8), and a buffer at every scan output after
  stitching.
- Scan chains stitched by clock gate (`flow/scan_stitch.tcl`) and clock nets held to M4 and above at
  global routing (`flow/route_pre.tcl`), used by the fifth pass: scan shift passes all 8 chains on
  its final database, and hold at SS and TT is met before any repair.
- Detailed routing of the 6:1 outline to no violation (fourth, fifth and sixth passes).
- The point table's clock gates spread after the clock tree (`flow/cts_gates.tcl`,
  `runs/gate_spread.rst`), and timing repaired before and after global routing: 62.7% in the densest
  window after the clock tree, and the sixth pass's routed database met setup (+41.1 ps) and hold
  (+3.8 ps at FF) before any repair after routing.
- The repair after detailed routing (`make eco`): slew and capacitance, setup by threshold voltage
  swaps and then the other moves, hold by swaps to slower cells and then buffers, and a detailed
  route of the whole block from its guides, since its incremental route stopped on DRT-1231 on
  unchanged nets on the fifth and sixth passes (`flow/eco.mk` gives the figures).
- **Sign-off of the base at 1.05 GHz: SIGNOFF PASS** at a2455bc on the sixth pass (both modes, SS,
  TT and FF), with `signoff/pending` empty; routed utilization 46.6%, scan shift and the four-state
  reset simulation pass on its final database.
- The three ECO rounds to 1.10 GHz (`make eco-round1` to `eco-round3`), the step that takes the last
  round to GDS (`make eco-finish`), the 1.10 GHz revision's SDC and sign-off configuration
  (`signoff/llucmajor_fec_eco.toml`) and the hand-off views (`make views`) are written; of them only
  the base timing at 0.909 ns and one try of round 1 have run on this block.

Open:
- Density on the final database: 65.0% in one window at the point table, over the check's 65%
  (62.7% after the clock tree, where the specification sets the target). The twelve slew buffers and
  the full reroute of the repair after routing added 0.4 points there.
- Clock insertion of 490.4 ps mean at SS (routed) against about 400 ps.
- The ECO to 1.10 GHz: the base times at -2.9 ps over 6 endpoints at 0.909 ns; round 1 reaches
  +6.7 ps of setup but costs hold on a scan hop (-11.7 ps at SS), which its hold guard misses since
  the round's session times that net unlike the extraction (cause not established). The ECO
  database, its sign-off, the views of both revisions and the release are to run.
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
| `make eco-finish` | takes the last ECO round's database to GDS in the flow's eco variant, with the 1.10 GHz SDC, for the ECO's sign-off and views |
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
