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

The design is **not signed off**. The RTL is frozen at commit **8c97475**. The last sign-off run is
that of the fifth pass (sign-off command 1.6d, commit 44b15f6, `runs/fifth_pass.rst`): the 6:1
outline with the scan chains stitched by clock gate and the clock nets held to M4 and above at
global routing, detailed-routed to **no violation** in five iterations, and finished to GDS
**without** the repair after routing, whose detailed route stopped twice on a pin without an access
point (DRT-1231). Its verdict was SIGNOFF FAIL with 21 checks passing:

- routing (0 violations), drc (0), lvs, rtl (every register proved), clock slew (55.5 ps at most),
  port buffers, IR drop (2.38%) and power pass; the rows of `signoff/pending` for them were removed;
- still missed: setup at SS **-27.3 ps** over 26 endpoints, hold at FF **-15.8 ps** over 37
  endpoints (SS and TT pass), and data slew over 320 ps on 105 point table D inputs at SS; these are
  the rows of `signoff/pending`. The repair's own figures, before its detailed route stopped, were
  +20.2 ps of setup and +10.0 ps of hold with 670 hold buffers.

The project's own checks on that final database: scan shift through all 8 chains and the four-state
reset simulation pass; the densest 10 x 10 um window (68.5%) and the routed utilization of the core
less macros (45.6%, under the 46 to 50% band) fail. The fifth pass's databases were later removed
by a rebuild in the build folder (`runs/fifth_pass.rst`), so no routed picture of it exists.

Since that run the flow spreads the point table's clock gates after the clock tree and moves each
gate driver to its gates (the tree builder had stacked all 64 table gates on one spot, 40 um from
their drivers; `runs/gate_spread.rst`). On the fifth pass's placement that took the densest window
after the clock tree from 67.0% to 62.7% (none over 65%) and the mean core insertion from 499.0 to
490.7 ps. The sixth pass (`runs/sixth_pass.rst`) repairs timing before and after global routing: on its
global route parasitics setup is +21.0 ps at SS and hold +10.0 ps at FF, with no overflow and
46.61% of the core less macros in cells (inside the 46 to 50% band). Its figures repeated exactly
in a rebuild from an empty build folder at 457aae6. It has not been detailed-routed to its end: the
first attempt ended with the machine, the second could not end inside its session. After a second DRT-1231 stop the repair after
routing now routes the whole block again from its guides; this has not run.

| Target | Specification | Fifth pass (6:1, RTL of 8c97475, sign-off at 44b15f6) | Fourth pass (flow of 40d9f48) |
|---|---|---|---|
| Core clock, base | 1.05 GHz (0.952 ns) | sign-off, routed without the repair: -27.3 ps at SS over 26 endpoints | routed, flow's extraction: -12.8 ps over 3 endpoints |
| Core clock after the ECO | 1.10 GHz (0.909 ns) | not started | not started |
| Hold | met at SS, TT and FF | sign-off: SS +18.9 ps, TT +6.5 ps, FF -15.8 ps over 37 endpoints | flow: SS -42.1, TT -59.1, FF -80.9 ps |
| Detailed routing | no violation | 0 after five iterations (2 h 31 min); sign-off routing and drc 0 | 0 after seven iterations |
| LVS | clean | pass (sign-off) | not run |
| Encode time x lanes | at most 720,000 | 6,064 x 60 = 363,840 (sign-off bench) | the same |
| Output cycles per symbol | at most 2.0 | 290,015 / 145,008 = 1.99999 (sign-off bench) | the same |
| Outline | about 6:1, pins west and east only, die at most 45,000 um2 | core 499.824 x 84.24 um (5.93:1), die 502.0 x 86.4 um (43,371 um2), pins west and east | the same |
| Utilization of the core less macros | 46 to 50% routed | 45.6% routed (`make routed-check`, fails) | 43.6% placed |
| Cell area in any 10 x 10 um window | at most about 65% after the clock tree | 67.0% after the clock tree, 68.5% final; the gate spread trial 62.7% after the clock tree | 72.4% |
| Cells | the measured size (specification, Size) | 85,344 at synthesis, 85,031 final | 86,890 routed |
| Clock insertion, core | about 400 ps at SS | 501.3 ps mean routed (`make routed-check`); the gate spread trial 490.7 ps at placement parasitics | 495.3 ps at placement parasitics |
| Clock slew | at most 60 ps at TT | 55.5 ps (sign-off) | 256 ps at FF at one gate |
| SRAM clock taps | 20 to 60 ps ahead of their registers | all 21 at 32.9 to 44.8 ps at placement parasitics | the same method |
| SLVT share | at most 25% of cells | 5.37% | 5.25% |
| Static IR drop | 3% per rail | 2.38% (16.6 mV, sign-off) | not run |
| Power | reported | 193.3 mW on the workload run, 175.1 mW in the SRAMs (sign-off) | not run |
| Coverage, mutants | bars of the sign-off command | 99.2% of lines, 98.4% of branches; mutants 93.3% in all, 90.0% in control logic (sign-off) | 99.2% / 98.4%; 28 of 30 / 18 of 20 |

The SRAM views are typical only, so timing figures through them are estimates. Figures marked
sign-off are the sign-off command's; the others are the flow's own, at placement parasitics before
routing and at its extraction after it. Every run that decided something is in `runs/`, whose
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
- Detailed routing of the 6:1 outline to no violation (fourth and fifth passes), and with it the
  sign-off command's routing, drc, lvs, rtl, clock slew, port buffer and IR drop checks (fifth pass,
  `runs/fifth_pass.rst`).
- The point table's clock gates spread after the clock tree (`flow/cts_gates.tcl`), tried on the
  clock tree stage (`runs/gate_spread.rst`), where no window is over 65%.
- The repair after detailed routing (`make eco`), which on the fifth pass repaired but did not
  finish its detailed route, and the three ECO rounds to 1.10 GHz
  (`make eco-round1` to `eco-round3`), tried on a small stock block only
  (`runs/route_repair_trial.rst`), and the 1.10 GHz revision's SDC and sign-off configuration
  (`signoff/llucmajor_fec_eco.toml`).
- Hand-off views of each revision (`make views`), tried on a small routed block; none has been built
  from a final database of this block.

Open:
- The repair after routing on a routed database of this block: on the fifth pass its detailed route
  stopped with DRT-1231 in its first and, after the named net's wires were taken off, in its third
  iteration. Setup at SS (-27.3 ps), hold at FF (-15.8 ps) and data slew at the point table's write
  data inputs wait for it. The repair now routes the whole block again after a second stop.
- Routed utilization of 45.6%, under the 46 to 50% band: the core is to shrink by about 1%, which
  starts a pass from the floorplan.
- The sixth pass (gate spread, repair around global routing): its clock tree and global route are
  built; detailed routing, the repair (now threshold voltage swaps first, margins 5 ps setup and
  4 ps hold), the finish and `make signoff` are to run.
- Density on a routed database (68.5% final on the fifth pass; 62.7% on the gate spread's clock
  tree database).
- Clock insertion of 501.3 ps routed (490.7 ps with the gate spread) against about 400 ps.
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
