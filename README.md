# Llucmajor-FEC

Llucmajor-FEC is the DVB-S2X baseband framer and BCH/LDPC encoder of one carrier channel in a satellite
hub modulator. It takes eight user streams and in-band configuration packets on a 64-bit AXI4-Stream,
builds BBFRAMEs, encodes them with BCH and the 64,800-bit LDPC codes, interleaves, maps and frames them
into PLFRAMEs and superframes, and hands 12-bit I and Q symbols to the pulse shaper at one symbol every
two core cycles. It is one flat block, `llucmajor_fec`, in ASAP7 with 21 SRAM macros, to be signed off at
1.05 GHz and then taken to 1.10 GHz by a timing ECO on the routed database.

![Placement of the full design](doc/images/placement.png)

The picture is the placed design of the frozen RTL (SRAMs north and south, standard cells in the
central channel, data flowing west to east), drawn by `flow/place_image.py` from the first full pass.

## Status

The design is **not signed off**. The RTL is frozen at commit 70611c5 for the base implementation. Its
first full pass reached global routing (`runs/first_full_pass.rst`). A second pass from an empty
build, with the scan chains stitched by clock branch, went through the clock tree and global routing,
and its detailed route was stopped in its second iteration after the first had left 46,980
violations (`runs/second_full_pass.rst`). A third pass, placed at a lower density and globally routed
with more of M2 to M4 kept free, met setup and hold after its clock tree at placement parasitics,
routed globally with no overflow, and left 35,748 violations after the first detailed routing
iteration (94 minutes on 14 threads). In each pass the second iteration stalled on one router
worker, one tile of the die, for over 20 minutes at a time (`runs/third_pass.rst`). No detailed
route has yet run to its end, so no GDS, no sign-off run of a routed database and no power or
IR-drop figure exist, and the timing figures below are estimates before detailed routing. The
ECO to 1.10 GHz has not started.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.05 GHz (0.952 ns) | after global routing, SS: WNS -60.6 ps, TNS -322 ps over 8 endpoints (mapper FIFO and frame-buffer addresses); after the clock tree at placement parasitics: -1.3 ps (second pass), +0.7 ps (third pass) | first, second and third pass |
| Core clock after the ECO | 1.10 GHz (0.909 ns) | not started | |
| Hold | met at SS and FF | after the clock tree at placement parasitics, FF: +8.8 ps with 7,865 hold buffers (second pass; 16,160 in the first), +9.8 ps with 8,223 (third pass) | second and third pass |
| Encode time x lanes | at most 720,000 | 6,064 x 60 = 363,840 | bench, workload (70611c5) |
| Output cycles per symbol | at most 2.0 | 290,015 / 145,008 = 1.99999 | bench, workload (70611c5) |
| Cells | about 50,000 planned | 87,848 at synthesis, 82,151 placed; 104,688 after the clock tree, hold repair and global routing in the first pass; 92,944 (13,689 um2) after the clock tree of the second pass | first and second pass |
| Utilization of the core less macros | 48% | 46.4% placed, 54.0% after global routing | first full pass |
| Outline | about 6:1, pins west and east only | die 425.6 x 101.0 um (4.2:1), core 423.4 x 98.8 um, pins west and east | first full pass |
| SLVT share | at most 25% of cells | 4.0% after global routing (first pass), 4.5% after the clock tree (second pass) | first and second pass |
| Mutants | bars of the sign-off command | 96.7% of all, 90.0% of control logic; survivors 29 and 95 change no output, 91 has no test | CI steps on a clean clone of 9ff5c7b |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.1% of branches | CI steps on a clean clone of 9ff5c7b |
| Signal layers | M1 to M7 | globally routed on M2 to M7 with no overflow | first and second pass |
| Static IR drop | 3% per rail | not run yet | |

The bench figures come from commit 70611c5, and the mutant and coverage figures from the model, case,
bench, coverage and mutant steps of CI run on a clean clone of commit 9ff5c7b, whose RTL is the frozen
one. The layout figures come from the first full pass of the same RTL with the flow scripts of commit
28ffe77, from the second pass with those of commits 5f48fab (to the clock tree) and 4fd0304
(routing), and from the third pass with those of commit 9dba731 (detailed routing bounded at commits 92e2a4b and d42df91). The runs are described in `runs/`, whose table lists every run that decided something.
The SRAM views are typical only, so their timing figures are estimates.

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`), design review (`doc/design_review.rst`,
  rows R1 to R24) and integration notes (`doc/integration.rst`).
- Reference model (`model/`), which checks itself and writes the test cases in `tests/cases/`.
- Full RTL (`rtl/`), frozen at 70611c5, and the self-checking testbench (`tb/`), which passes all its
  runs on it, including a directed run for each case of the second review (R19 to R24).
- Coverage and mutants pass, and coverage runs in CI.
- The four-state reset simulation passes on the synthesized netlist (`make fourstate`).
- Gate-level simulation: every bench run passes on the synthesized netlist of the third pass from
  three random starts and from all ones (`signoff run --only gatesim`, at commit 92e2a4b, 1,222 s on
  one core). Its half on the final netlist has not run, since there is no final database.
- Flow stages from synthesis to GDS are written (`flow/`), each rerun only when its inputs' content
  changes, with a timing ECO stage between detailed routing and fill (`make eco`). The ECO finds
  threshold voltage swaps on the extracted database and applies them to a fresh copy of the routed
  database, since extraction drops the router's patches; that was tried on a small routed block,
  not yet on this design. The first, second and third passes of the frozen RTL ran through global
  routing.
- Scan chains are stitched by location and clock branch; the scan shift simulation passes all eight
  chains on the clock tree database of the second pass.

Open:
- Detailed routing to its end, the ECO stage, fill, the GDS, the sign-off run of the routed database,
  `signoff/pending`, power and IR drop, the routed picture and the hand-off views.
- `make signoff` has not yet run to its end. The second pass ran it from an empty build in one
  checkout, restarted between stages to change what came next (`runs/second_full_pass.rst`).
- Detailed routing is the obstacle. In the second pass its first iteration took 85 minutes on 14
  threads and left 46,980 violations, 26,500 of them on M2 and 12,000 on M3, while global routing
  had left M5 to M7 under 13% used. The third pass places at a target density of 0.52 instead of
  0.60 and keeps 50%, 40% and 30% of M2, M3 and M4 free in global routing; its first iteration took
  94 minutes and left 35,748 violations (20,370 on M2). Its placed setup estimate at SS with ideal
  clocks is -58.1 ps (TNS -5,253 ps), against -13.5 ps (TNS -66 ps) at 0.60 in the first pass, so the
  spreading costs timing. In both passes the second iteration ran on one thread for over 20 minutes
  at a time: in the third pass it reached 30% after 36 minutes (26,754 violations), 60% after 72
  (20,110) and 70% after 76, stalled again, and reached 90% after 110 minutes (12,478). A stack sample of the stalled router showed one
  worker in its net set-up for maze routing. The tile is not yet known; the router's marker report,
  written only at the end of the stage, would show it.
- The flow's routing stage is bounded (`flow/route.mk`) to two iterations so that a session reaches
  GDS; the violations left would then show in sign-off's routing, DRC and LVS checks.
- Setup at global route of the first pass missed by 60.6 ps in the mapper, and the second pass no
  longer repairs at global route; setup is left to the ECO stage after detailed routing, which swaps
  threshold voltages only (`flow/eco.tcl`), since repairs that change wires failed on a routed test
  block.
- Four SRAMs (stream queues 0, 1 and 7 and LDPC parity memory 2) are clocked 24 to 36 ps after the
  registers' mean in the second pass instead of 40 ps ahead (R8).
- The cell count is 1.6 times the plan's 50,000, so the strip is 98.8 um tall (4.2:1) where the plan
  had 70 um (6:1) (design review R17).
- The design review's proposed rows (R9 to R16), among them the 8-bit DVB-S2X PLS code (R12), which the
  block does not yet send.
- The hand-off views (LEF, Liberty, SPEF) and the ECO to 1.10 GHz.

## Use

The project needs the machine's tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, Python 3 and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, bench, coverage and mutants, the flow through placement, `signoff run --early` and the floorplan check; ends with a line of passed and failed steps |
| `make model` | the reference model's self-test |
| `make cases` | writes the test cases again and fails if they differ from the committed ones |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow stages to GDS, each rerun only when its inputs' content changes |
| `make signoff` | the flow to GDS, then `signoff run` in both modes at every corner and the project's own checks on the final database |
| `make routed-check` | the floorplan check again on the routed database, with skew and insertion delay at the port registers, the threshold voltage mix and the buffers at SRAM inputs |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist |
| `make fourstate` | four-state reset simulation of the placed netlist in Icarus |

Results go to `build/`, which is made on first use.
