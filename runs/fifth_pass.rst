Fifth pass: the scan stitch by clock gate and the clock layer range
===================================================================

Inputs
------

RTL of commit 8c97475 (the freeze), flow inputs of commit c4df716: the fourth pass's flow with the
scan stitch by clock gate (``flow/scan_stitch.tcl``, f9ab431) and the clock layer range set before
global routing (``flow/route_pre.tcl``, e836bf6). Synthesis and the floorplan are the fourth
pass's, whose inputs have the same content. Placement and the clock tree stage are those of the
trial in "Scan stitch by clock gate and clock layers, trial on the fourth pass" (8 threads, the same
input content as c4df716), where their figures are: 80,265 cells placed, hold buffers 1,681 after
the clock tree, setup/hold +1.46/+9.84 ps at placement parasitics, densest 10 x 10 um window 67.0%
(2 windows over 65%), mean core register insertion 499.0 ps, all 21 SRAM clocks 32.9 to 44.8 ps
ahead of their own registers, ``make scan-shift`` passing all 8 chains (15,359 flops).

Global routing
--------------

``make grt`` with 14 threads in the pass's build folder: no overflow, 12.6 minutes. Usage M2 60.5%,
M3 47.7%, M4 55.5%, M5 11.6%, M6 31.3%, M7 0.7%; 914,949 um of guides. The same database as the
trial's 6-thread run (its SHA-1 begins 337becfd93608533d66f in both stage logs).

Detailed routing
----------------

``make route`` (14 threads, no iteration bound): **no violation** after five iterations, 2 hours 31
minutes of detailed routing (2 hours 38 minutes for the stage), peak 36.7 GB.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16

   * - Iteration
     - Violations after it
     - Minutes
     - Fourth pass
   * - 0
     - 28,352
     - 37.1
     - 27,764
   * - 1
     - 3,639
     - 49.4
     - 3,345
   * - 2
     - 2,221
     - 39.1
     - 2,082
   * - 3
     - 34
     - 22.6
     - 41
   * - 4 (guide tiles)
     - 0
     - 3.1
     - 3, then 3 and 0 in two more

Routed wire: 745,831 um (M2 147,963, M3 216,536, M4 195,885, M5 56,833, M6 125,667, M7 2,944 um),
968,550 vias. The fourth pass had 725,206 um; the clock nets, now held to M4 and above, account for
part of the rise on M3, M5 and M7.

Repair after routing
--------------------

``make eco`` on the routed database (14 threads). Its first session extracted the routed database
and timed it with the scan enable free, at SS, TT and FF (flow's own extraction):

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 23

   * - Before the repair
     - SS
     - TT
     - FF
   * - setup WNS / TNS / endpoints
     - -27.3 / -195.5 ps / 26
     - +231.8 ps / 0 / 0
     - +353.9 ps / 0 / 0
   * - hold WNS / TNS / endpoints
     - +18.9 ps / 0 / 0
     - +6.5 ps / 0 / 0
     - -15.8 / -191.4 ps / 37

It counted 105 slew violations, no capacitance violation, 85,031 cells and 5.37% SLVT. Against the
fourth pass (hold -42.1, -59.1 and -80.9 ps over 87, 340 and 861 endpoints), hold at SS and TT is
met before any repair, and at FF it misses on 37 endpoints instead of 861: the clock layer range
removed the late point table clock that the fourth pass's hold buffers had been for.

The repair session fixed 27 slew violations with 36 buffers; took setup at SS from -27.3 ps (83
endpoints under its 20 ps margin; the worst a stream queue's residue register) to +20.2 ps with 12
buffers and 7 threshold voltage swaps; and hold at FF from -15.8 ps (696 endpoints under its 10 ps
margin) to +10.0 ps with 670 hold buffers (the fourth pass needed 2,237). SLVT ended at 5.34%. These
are the repair's own figures at the first extraction's parasitics. It legalised the 718 new cells
with all others locked and took the wires off 1,406 nets (3,974 in the fourth pass).

The first repair session's detailed route stopped 11 minutes into its first iteration with
DRT-1231: pin ``SE`` of ``u_ldpc_encoder.u_readout.g_pair[31].even_row[1]`` had no access point.
That pin's net (a scan enable buffer's net of 14 pins) was not among those that the repair changed.
The session ended without a database. ``flow/eco_common.tcl`` now pads the new cells by a site on
each side when it legalises them, and when the router stops with DRT-1231 it takes the wires off
the net of each pin so named in the session's log and routes again, up to ``ECO_ROUTE_ATTEMPTS``
(4) times (commit d5985a9). The repair session ran again with it, by hand with the same commands as
``make eco`` (the first session's extraction was kept), and made the same repair: 718 new cells,
1,406 nets to route. The padding did not prevent the stop: the router stopped on the same pin at
the same point, took the wires off that net, and went on past it in its second attempt.

That attempt's first iteration took 46 minutes and left 4,001 violations (716 of them M1 spacing,
1,269 shorts, mostly on M2 to M4), and its second 38 minutes and left 2,280. Then, 35 seconds into
the third iteration, it stopped with DRT-1231 again, on pin ``SI`` of
``u_ldpc_encoder.u_readout.g_pair[15].g_odd.odd_row[10]``, whose net ``_013520_`` is a scan hop.
The pin access step at the start of that attempt had found an access point for every pin
(``#stdCellPinNoAp = 0``). A new attempt starts the detailed route again from its first iteration,
so a third attempt could not end inside this session's time. It was stopped, and the repair after
routing has again no database. The cause is not known. A session that made the same repair and wrote its database
before detailed routing shows that neither net is among the 1,406 whose wires the repair took off,
and that no new cell stands within 1 um of either flip-flop in its row; both were routed without a
violation in the detailed routing stage.

``flow/eco_common.tcl`` now takes every signal wire off after a second DRT-1231 stop, so that the
router's last attempt routes the whole block again from its guides as the routing stage does
(``ECO_ROUTE_MODE`` full starts that way). This has not run.

Finish and sign-off without the repair
--------------------------------------

With no repaired database, the routed database as the routing stage wrote it (``5_route.odb``) was
taken to GDS with the finish stage's ORFS targets (``do-finish``, ``do-gds``, 8 threads), by hand
because the clock tree stage's inputs in the checkout had changed by then (the gate spread of
"Point table clock gates after the tree, trial on the fifth pass's placement"); it took 7 minutes.
``signoff run signoff/llucmajor_fec.toml --record`` (sign-off command 1.6d) then ran on it at
commit 44b15f6 with ``signoff/pending`` as of that commit, in 33 minutes. Its verdict was SIGNOFF
FAIL, 21 checks passing; every item that failed was either a timing or slew miss below, or a pending
row under which nothing failed any more:

- ``routing``: 0 router violations, 745,832 um of wire, 968,550 vias;
- ``drc``: 0 violations of the deck;
- ``lvs``, ``rtl`` (registers), ``clocks`` (slew, worst 55.5 ps), ``electrical`` (port buffers):
  pass;
- ``slack``: setup at SS -27.3 ps over 26 of 32,459 endpoints (-195.5 ps in all), from the
  configuration unit's queue write keep to stream queue 0's residue register; hold at FF -15.8 ps
  over 37 endpoints (-191.4 ps in all) in both modes, from the point copy's write data into the
  point table; SS +18.9 ps and TT +6.5 ps;
- ``electrical``: data slew over 320 ps on 105 pins at SS (worst 387.5 ps), 32 at TT and 32 at FF,
  all of them point table D inputs on the write data bus;
- ``ir``: 2.38% (16.6 mV) of static drop, within 3%; ``power``: 193.3 mW on the workload run, 175.1
  mW of it in the SRAMs;
- clock latency at SS 466.8 ps, skew 64.1 ps, port skew 22.0 ps;
- coverage 99.2% of lines and 98.4% of branches; mutants 93.3% in all and 90.0% in control logic;
- 85,031 cells, 12,500.8 um2 of cell area, die 43,371.4 um2.

Its figures are in ``runs/signoff.csv``. The rows of ``signoff/pending`` under which nothing failed
(routing, drc, lvs, rtl registers, clock slew, port buffers) were removed, and the setup, hold and
slew rows hold these figures.

The project's own checks on the same final database:

- ``make scan-shift``: all 8 chains (15,359 flops, 2,414 cycles) pass;
- ``make fourstate``: no control output unknown in 1,960 samples (pass);
- ``make density``: 68.5% in the densest window, 3 windows over 65%, at the point table (fail;
  the gate spread is the fix for the next pass);
- ``make routed-check``: utilization of the core less macros 45.6% over the core, 45.6% in the
  channel and 45.7% in the east region, under the 46 to 50% band (fail); SLVT 5.37%, 916 buffers at
  SRAM inputs; mean core register insertion 501.3 ps at SS and 281.1 ps at FF, ingress 208.0 and
  105.7 ps; port register skew core 23.0 / 6.9 ps, ingress 32.0 / 20.7 ps (slow / fast).

A second ``signoff run`` was started after the rows were removed. At the same time ``make
routed-image``, whose target depends on the finish stage, found the clock tree stage's inputs
changed and rebuilt from the clock tree stage: it removed this pass's routed and final databases a
minute into the sign-off run, and built the clock tree and global route of the next pass in the
build folder before it was stopped in detailed routing. That second sign-off run is void (it
failed drc and lvs on the removed files). Its 19 recorded figures are the same as the first run's,
figure for figure, which is what ``runs/signoff.csv`` holds. There is no routed picture of the
fifth pass, and its databases are gone; the fourth pass's are kept outside the repository.

Not done
--------

- The repair after routing on this pass (stopped twice by DRT-1231, see above), so setup, hold and
  data slew stay open.
- Routed utilization is 0.4 points under the band: the next outline needs a core about 1% smaller.
- Density: the gate spread brings the clock tree database to 62.7% (trial), not yet routed.
- Insertion: 501.3 ps mean at SS against about 400 ps.
