Sixth pass: the point table gate spread and timing repair around global routing
================================================================================

Inputs
------

RTL of commit 8c97475 (the freeze). Synthesis, the floorplan and placement are the fifth pass's,
whose inputs have the same content ("Fifth pass: the scan stitch by clock gate and the clock layer
range"). The clock tree stage adds the spread of the point table's clock gates
(``flow/cts_gates.tcl``, "Point table clock gates after the tree, trial on the fifth pass's
placement") and up to six rounds of SRAM clock taps. Global routing adds the timing repairs
described below (``flow/route_pre.tcl``, ``flow/grt_post.tcl``). The flow inputs of the routed
database are those of commit 9fe4d04.

Clock tree
----------

``make cts`` (8 threads) from the fifth pass's placement, the same inputs as the gate spread trial
and the same figures: setup/hold +1.62/+9.99 ps at placement parasitics (slow and fast corners),
1,748 hold buffers, mean core register insertion 490.7 ps at SS (14,708 registers), all 21 SRAM
clock pins 32.0 to 57.5 ps ahead of their own registers' mean. ``make density`` on the clock tree
database: densest 10 x 10 um window 62.7%, none over 65%.

Global routing: what the fifth pass showed, and three attempts
--------------------------------------------------------------

The fifth pass met setup and hold after its clock tree (0 and 10 ps margins at placement
parasitics) and lost them in routing: setup at SS -27.3 ps, hold at FF -15.8 ps, and 105 pins over
the 320 ps slew limit, all on the point table's write data bus (``u_point_copy.write_data``). A
session on this pass's clock tree database shows why the bus passed before routing: bit 3 is one
INVx3 driving 36 flip-flops over 77 x 10 um, estimated at 284 ps at SS from placement, against
387 ps routed in the fifth pass (about 35% more).

1. **Repair before global routing on placement estimates** (7edada6). ``flow/route_pre.tcl``
   repairs design rules 30% under the limits (50 nets buffered beside the scan enable's tree), setup
   to 35 ps, and hold to 10 ps, with 40 ps of hold uncertainty on the point table's registers for
   the fifth pass's FF misses. Global routing had no overflow. A session that times the global
   route on its own parasitics (``estimate_parasitics -global_routing``, SS, TT and FF, scan enable
   free) showed setup at SS -36.6 ps over 27 endpoints and hold -23.9, -22.3 and -20.2 ps at SS, TT
   and FF. The worst setup path, ``u_mode_adapter.queue_flush[3]`` to ``g_queue[3]`` residue data,
   carried two hold buffers (126 and 49 ps): the hold repair had been run without a setup margin, so
   it spent the setup margin of the paths that share their nets. Detailed routing was stopped in
   its first iteration.
2. **Repair after global routing on its parasitics** (98ad216). ``flow/grt_post.tcl`` repairs setup
   to 20 ps and hold to 10 ps on global route parasitics, with the router's incremental mode, and
   the hold repair before global routing keeps the setup margin. Timing came out at setup +20.5 ps
   and hold +10.0 ps at FF, with no overflow, but ``make density`` on the global route database
   found 27 windows over 65%, the worst at 80.3%. A session that lists the cells of the table's
   window (x = 411 to 456 um, y = 51 to 66 um) found 852 hold buffers (86.8 um2) among 789 of the
   table's cells (287.6 um2): the 40 ps uncertainty on 1,600 registers. Detailed routing was stopped
   after a minute.
3. **The pass** (9fe4d04): the table's extra uncertainty is dropped and the repair on global route
   parasitics covers the table's hold.

.. list-table:: Global routing stage of the pass (14 threads, 19.8 minutes)
   :header-rows: 1
   :widths: 44 56

   * - Step
     - Figures
   * - Design rules before routing, 30% margin
     - 64 slew and 1 capacitance violations found; 1,756 buffers in 51 nets (1,156 of them the
       scan enable's tree, as in the fifth pass), 15 cells resized, +0.8% area
   * - Setup before routing, 35 ps margin (placement)
     - 100 endpoints; 36 cells resized (31 threshold swaps); worst 35.1 ps
   * - Hold before routing, 10 ps margin, setup kept
     - 2,316 endpoints (scan enable free, so the shift paths count); 1,495 hold buffers
   * - Global routing
     - no overflow; M2 60.6%, M3 47.7%, M4 55.2%, M5 11.3%, M6 32.0%, M7 0.6%
   * - Global route parasitics before the repair
     - setup at SS -15.8 ps, hold at FF -11.0 ps
   * - Repair on global route parasitics
     - 266 setup endpoints, 29 threshold swaps; 109 hold endpoints, 114 hold buffers
   * - After it
     - setup at SS +21.0 ps, hold at SS +26.2 ps and at FF +10.0 ps, no slew or capacitance
       violation, no overflow
   * - ``make density`` on the global route database
     - densest window 64.6%, none over 65%

The typical corner is not loaded in the global routing session (the flow's corners are SS and FF);
it is timed after detailed routing.

Detailed routing, first attempt
-------------------------------

``make route`` (14 threads, no iteration bound) on the global route above. Iteration 0 left 27,522
violations (the fifth pass 28,352). Iteration 1 stood at 8,176 at 90%, when the machine was shut
down and the run ended with it. No routed database and no marker report of this attempt exist.

The grt stage's stamp was once rewritten by hand after an edit that only sorted two report lines of
``flow/route_pre.tcl`` by slack, so that the stage did not run again for a report.

Rebuild on a new machine
------------------------

The build folder was lost with the machine. ``make route`` from an empty build folder at commit
457aae6 (8 threads to the clock tree, 14 for global routing) gave the same figures as above at every
stage: clock tree setup/hold +1.62/+9.99 ps, 1,748 hold buffers, mean core insertion 490.7 ps, SRAM
taps 32.0 to 57.5 ps ahead; global routing M2 60.6% to M7 0.6% with no overflow, and the repair on
its parasitics from -15.8 ps setup and -11.0 ps hold at FF to +21.0 and +10.0 ps. The detailed route
was stopped in its first iteration, since it could not end within the session.

Cells over the core less macros (standard cells without taps and fill, as the floorplan check
counts them), from a session that reads each database: 45.03% on the clock tree database and
**46.61%** on the global route database (87,795 cells, 12,772.6 um2), inside the routed band of 46
to 50%, against 45.6% on the fifth pass's final database.

Outline shrink trial
--------------------

Before that figure was known, a trial in a build folder of its own sized the core for 49.5% in
place of 48% (``STRIP_UTILIZATION=49.5`` on the command line, 6 threads): core 496.314 x 83.160 um
(5.97:1), die 42,530 um2, channel 46.11 um, gap 24.41 um. After its clock tree: setup/hold
+1.39/+9.72 ps, 1,678 hold buffers, mean core insertion 505.5 ps (14.8 ps more), SRAM taps 28.6 to
50.1 ps ahead, densest 10 x 10 um window 63.6% (none over 65%), 46.46% of the core less macros.
Its global routing stage did not converge: the hold repair before global routing stood at -5.4 ps
on the LDPC table SRAM's ``addr_in[4]`` for over 2,000 iterations and was stopped. The outline is
kept, since the sixth pass already reaches the band.

Repair after routing, changed for the next run
----------------------------------------------

``flow/eco_repair.tcl`` now repairs setup by threshold voltage swaps first, which keep every wire,
and the repair's margins are 5 ps for setup and 4 ps for hold (``flow/eco.mk`` gives the reason).
A session on this pass's global route database, at placement estimates with a 60 ps target, made
23 swaps and no other change and took the worst setup slack from 33.7 to 51.4 ps. The repair has
not run on a routed database.

Detailed routing to its end
---------------------------

The build folder was lost a second time with a new machine. ``make route`` from an empty build
folder at commit e8421b6 (8 threads to the clock tree, 14 for routing) repeated every figure above
to the global route (clock tree +1.62/+9.99 ps and 1,748 hold buffers; the repair on global route
parasitics -15.8 → +21.0 ps setup and -11.0 → +10.0 ps hold at FF, 114 hold buffers), in 55 minutes
to the start of detailed routing. Detailed routing then ran to its end with no iteration bound
(log ``5_2_route.log``), in 57 minutes with a peak of 35.7 GB:

=========  ==========  ==================
Iteration  Violations  Elapsed (minutes)
=========  ==========  ==================
0          27,522      14.4
1          3,414       19.5
2          1,973       13.4
3          49          6.8
4          3           2.5
5          3           0.0
6          0           0.8
=========  ==========  ==================

Routed wire 745,089 um and 978,608 vias (the fourth pass: 725,206 um and 971,832 vias).

Density of the routed database, before the repair (``make density`` with ``DENSITY_DB`` the routing
stage's ``5_route.odb``): densest 10 x 10 um window **64.6%** at x 421 to 431 um, y 56 to 66 um
(the point table), none of 1,051 over 65%; on the clock tree database of this build 62.7% at the
same window.

Repair after routing
--------------------

``make eco`` (8 threads for the timing sessions, 14 for the repair) on the detailed-routed database.

Before the repair, at the flow's own extraction of the routed database with ``scan_en`` free
(``5_4_eco_before.txt``): setup at SS **+41.1 ps** with no failing endpoint; hold +24.4 ps at SS,
+15.0 ps at TT and **+3.8 ps** at FF, none failing; 5 slew violations and no capacitance violation;
87,795 cells, 5.27% of them SLVT. The repair before and after global routing had left the fifth
pass's routed misses behind (-27.3 ps setup, -15.8 ps hold at FF, 105 slew violations).

The repair itself (``5_5_eco_repair.log``): ``repair_design`` found 15 slew violations at its 10%
margin and resized 3 cells and added 12 buffers on 14 nets; neither setup step found a path under
the 5 ps margin; one endpoint was short of the 4 ps hold margin, on a path with no cell to swap
(setup or slew would suffer), and got one hold buffer. SLVT stayed at 5.27%. 32 nets lost their
wires for the incremental detailed route.

Its incremental detailed route (the 32 nets without wires, every other wire kept) did not hold.
Its first iteration stood at 602 violations at 30% of the die, and 11 minutes in it stopped with
DRT-1231 on pin ``SE`` of ``u_ldpc_encoder.u_readout.g_pair[31].even_row[1]``, the same pin as the
fifth pass's first stop, whose net the repair had not changed. After that net's wires were taken
off, the second attempt stopped 10 minutes in on pin ``D`` of
``u_symbol_mapper.u_point_table.g_entry[53].value[16]``, again on an unchanged net, with 1,561
violations at 70% of its first iteration. Each attempt began with the last one's violations, so it
was stopped. The pin access step of each attempt had found an access point for every pin
(``#stdCellPinNoAp = 0``). The routing stage had routed the whole block from its guides to no
violation in 57 minutes, so the repair now does the same (``ECO_ROUTE_MODE`` full in
``flow/eco.mk``) and ``make eco`` ran again.

The second ``make eco`` made the same repair (12 buffers and 3 resized cells for slew, one hold
buffer, no threshold voltage swap) and then took every signal wire off (89,172 nets) and routed the
block again from its guides (``5_5_eco_repair.log``): 27,660, 3,470, 2,092, 53, 4, 4 and **0**
violations after its seven iterations, in 64 minutes on 14 threads with a peak of 40.1 GB; routed
wire 744,918 um and 979,746 vias.

After the repair, at the flow's extraction of the repaired database (``5_6_eco_after.txt``):

=======  ===========  ===========
Corner   Setup (ps)   Hold (ps)
=======  ===========  ===========
SS       **+40.1**    +25.5
TT       +267.1       +15.4
FF       +347.7       **+6.5**
=======  ===========  ===========

No failing endpoint at any corner, no slew or capacitance violation, 87,808 cells, 5.27% SLVT.

The same database at the ECO's clock of 0.909 ns (``5_7_eco_slack_909.txt``, SS): worst setup
slack **-2.9 ps**, -10.4 ps in all over 6 endpoints; no endpoint under -10 ps; 95 cells on paths
under 0 ps, none under -10 ps. This is what the first ECO round starts from.

Sign-off
--------

``make finish`` took the repaired database to GDS (8 threads), and ``make signoff`` ran the sign-off
command (1.6d) and the project's own checks on it.

The first run (``signoff/pending`` still holding the fifth pass's three rows) gave SIGNOFF FAIL with
26 checks passed: the only failed items were those three rows, each with "nothing fails under the
pending row: remove the row". Its figures:

- setup +40.1 ps at SS and hold +6.5 ps at FF in both modes (func: SS +40.1/+25.5, TT
  +267.1/+15.4, FF +343.4/+6.5 ps setup/hold); no slew or capacitance item fails;
- routing 0 violations, drc 0, lvs, rtl (every register proved), equivalence, crossings, gate-level
  simulation, clock slew 57.1 ps, port buffers;
- IR drop 2.38% (16.6 mV), power 193.3 mW (175.1 mW in the SRAMs);
- 87,808 placed cells, 12,774.6 um2 of cells, 744,919 um of wire;
- coverage 99.2% of lines and 98.4% of branches, mutants 93.3% in all and 90.0% in control logic.

The project's own checks on the same final database:

- ``make routed-check`` passes: 46.6% of the core less macros in cells (channel region 46.6%, east
  region 46.5%), inside the 46 to 50% band; outline 5.93:1, pins west and east; SLVT 5.27% of
  87,808 cells; 986 buffers at SRAM inputs. Port registers: core clock skew 11.6 ps at SS and
  16.0 ps at FF, ingress clock 37.7 and 26.2 ps. Mean insertion of the core clock 490.4 ps at SS
  (14,729 registers), of the ingress clock 210.1 ps;
- ``make scan-shift`` passes all 8 chains (15,359 flip-flops, 2,414 cycles);
- ``make fourstate`` passes (no control output unknown in 1,960 samples after reset);
- ``make density`` fails: the densest window is **65.0%** (x 421 to 431 um, y 56 to 66 um, the
  point table), the only one of 1,051 over 65%. It was 64.6% before the repair after routing and
  62.7% on the clock tree database, where the specification sets the target.

With the three rows removed and ``signoff/pending`` empty, a second ``signoff run --record`` (commit
a2455bc) gave **SIGNOFF PASS**, 28 checks passed, with the same figures (``runs/signoff.csv``).
While it ran, another ``make`` target, started after an edit of ``flow/eco_common.tcl`` (an input
of the repair stage), ran the repair stage again and with it removed the finish stage's files. The
sign-off command had written its own copy of the final database at its start and cut its DRC
windows from the GDS before the removal, so its checks read the database of the first run; the own
checks of that second ``make signoff`` found no database and failed, so the own checks' figures
above are those of the first run. The repair stage ran again from the same inputs.

The repair stage's second run, from the same inputs, wrote a final database whose SHA-256 equals
that of the copy that the sign-off command had exported at its start
(``build/signoff/full/layout/final.odb``), so the database in the build folder is the one signed
off.

ECO round 1 at 0.909 ns, tried
------------------------------

``make eco-base`` and ``make eco-round1`` ran on the signed-off final database (8 threads; the
record is ``runs/eco_rounds.rst``, written by ``make eco-record``). Round 0, the base at 0.909 ns:
-2.9 ps over 6 endpoints at SS, hold +25.5 ps at SS and +6.5 ps at FF. Round 1 swapped 62 cells on
the paths of the 12 endpoints short of its 5 ps margin to SLVT, with no cell added or moved, and
reached **+6.7 ps** of setup at SS with no failing endpoint, SLVT 5.34%, but hold at SS fell to
**-11.7 ps**: a launch flip-flop swapped from RVT to SLVT,
``u_mode_adapter.queue_flush[4]``, drives a scan hop into the SI pin of
``u_config_unit.u_regs.stage1_stream[12]``, and its clock to QN fell to 52.0 ps.

A first try of the round had no hold guard. The second, with the guard that undoes a swap which
takes the worst hold slack at the cell's pins under the 4 ps margin, made the same 62 swaps and
undid none. A session that loads the round's inputs and makes that one swap shows why: there the
path times at +47.4 ps of hold after the swap, with 87.2 ps from clock to QN, against 52.0 ps at
the extraction of the round's database. The cause was found later: the global router's incremental
mode had taken the wires off the 169 nets at the swapped cells' pins, so the round's database was
open on those nets and their extraction had no wire. "Timing ECO to 1.10 GHz on the signed-off base"
records the diagnosis, the fix and the rounds that followed.
