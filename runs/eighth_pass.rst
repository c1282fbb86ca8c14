Eighth pass: the spine from the pin, laid out again from the clock tree
========================================================================

The seventh pass's base had a mean core clock insertion of 528.0 ps at SS (``make routed-check`` at
ae7e32b), over the 490.4 ps that the sixth pass had when the target of about 400 ps was listed as
open. This pass lays both revisions out again from the clock tree stage with the tree of run 4 of
"Core clock insertion, spine trial on the seventh pass's placement": one trunk from the pin, no
gate driver for a lone clock gate and no gate tap for a lone gate, the stream queues' data gates'
roots folded, an SLVT spine and ICGx5 gates. Run 5's layer settings (``CTS_CLOCK_LAYERS='M6 M5'``,
``MIN_CLK_ROUTING_LAYER=M5``) were left out, since with them the trial's global route left up to
167.1 ps of clock slew at TT at the point table for a cause that was not found.

Inputs
------

RTL of commit f72c29d, the freeze. The flow's stage inputs are those of 25b35de, which set the
defaults in ``flow/backend.mk`` to run 4's settings; synthesis, floorplan and placement are the
seventh pass's, unchanged (``make`` reported them up to date).

``make signoff`` ran at 25b35de on a clean working tree, in the build folder of the earlier passes,
with the pinned thread counts (8 for the stages, 14 for routing and the repair after routing), from
14:33 to 20:01 UTC. It ran the clock tree stage and everything after it. Commits made while it
ran changed documents only, until ``flow/report_routed.tcl`` and the new
``flow/scan_chains_routed.tcl`` (below), which no stage reads.

Flow
----

.. list-table:: Base, stage by stage (setup at SS, hold at FF, in ps)
   :header-rows: 1
   :widths: 26 12 12 50

   * - Stage
     - Setup
     - Hold
     - Notes
   * - clock tree
     - +0.80
     - +9.96
     - at placement parasitics; 1,942 hold buffers; trunk of 464.3 um with 4 repeaters, 20 gate drivers,
       13 gates without one; 61 delay cells at gates and 254 at taps and gate drivers; mean core
       insertion 425.3 ps over 14,710 registers (``make clock-branches-cts``), no core clock pin over
       60 ps at TT; SRAM clock pins 26.7 to 45.7 ps ahead of their registers; densest window 61.3%;
       5 min
   * - global route
     - +20.3
     - +10.1
     - after the repair on its own parasitics; 52 hold buffers before global routing and 138 after; no
       overflow, 928,343 um of wire (M2 61.8%, M3 47.7%, M4 57.2%, M5 12.3%, M6 31.0%, M7 0.6%);
       mean core insertion 432.5 ps at SS; 31 core clock pins over 60 ps at TT (77.1 ps at the LDPC
       readout's ``g_pair[43]``) and 2 ingress pins (85.5 ps); 10 min
   * - detailed route
     - +27.3
     - +4.7
     - 0 violations (28,236, 3,513, 2,186, 55, 3, 2, 2, 0), 1 h 44 min; 25 slew misses; hold
       +26.6 / +15.3 at SS / TT
   * - repair after routing
     - +28.4
     - +5.2
     - port buffer at ``scan_en``, 142 leaf resizes, 6 slew buffers; the block routed again from its
       guides to 0 violations (28,015, 3,435, 2,069, 46, 6, 6, 0), 1 h 43 min for the session; hold
       +24.3 / +14.4 at SS / TT; 0 slew violations; 88,532 cells, SLVT 4.85%

The tree stage's figures are those of the trial's run 4 (425.3 ps, 1,942 hold buffers, +0.80 /
+9.96 ps). The repair before global routing added 52 hold buffers (42 in the seventh pass). Detailed
routing took 1 h 44 min against 83 min in the seventh pass, with nothing else running beside it.

The repair's leaf sizing left three leaf drivers over 55 ps at SS, all already BUFx16f:

::

    over after resizing: clkbuf_leaf_59_ingress_clk 68.7 ps
    over after resizing: clkbuf_1_1_0_u_ldpc_encoder.u_readout.g_pair[43].pair_clk 56.4 ps
    over after resizing: clkbuf_leaf_52_ingress_clk 78.4 ps

Own checks on the base's final database
---------------------------------------

* ``make routed-check``: floorplan check passed, utilization 46.7%, 88,532 cells, SLVT 4.85%, 960
  buffers at SRAM inputs; mean insertion 423.3 ps at SS and 241.2 ps at FF over 14,731 core clock
  registers, and 214.3 ps and 108.9 ps over 719 ingress clock registers; port skew at SS 21.2 ps (core)
  and 45.2 ps (ingress); 15,429 registers with a shift mode clock arrival and 0 without. Inside
  ``make signoff`` this step failed (below); the figures are from the run by hand after the fix.
* ``make clock-branches`` (SS): 423.4 ps mean, from 393.0 to 470.2 ps; the latest branches are the
  stream queues' data gates (414.6 to 416.4 ps of their own), then the taps, the last of which
  (tap 0, at the west end) has the clock at 328.9 ps.
* ``make scan-shift``: 15,369 flops in 8 chains, every chain passes.
* ``make fourstate``: passes (no control output unknown in 1,960 samples).
* ``make density``: passes, densest window 62.6% at x 441 to 451 um, y 21 to 31 um (the LDPC readout).

The routed check's chain trace
------------------------------

Inside ``make signoff`` the routed check failed::

    FAIL scan_in[3] starts no chain
    FAIL scan_in[4] starts no chain
    FAIL scan_in[5] starts no chain
    FAIL the chains hold 9153 of 15369 scan flops

``make scan-shift`` on the same database shifted every chain, so the chains were whole. The facts
that the check reads come from the placement report's tracer (``flow/report_place.tcl``), which
follows at most 8 buffers and inverters from one chain member to the next. On this database each of
the three scan inputs reaches its first flop through eight: a BUFx4 port buffer, one HB4xp67 hold
buffer and six BUFx2 delay buffers from hold repair. The routed check now traces the chains again
through up to 64 levels (``flow/scan_chains_routed.tcl``, sourced by ``flow/report_routed.tcl``),
and writes them into the routed facts. With ``ROUTED_SCAN_DEPTH=8`` it fails as above; with the
default it passes. ``flow/report_place.tcl`` keeps its own tracer, which is a placement stage input.

Sign-off of the base
--------------------

``signoff run`` of the base, inside ``make signoff``, with ``--record``::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 71.571 ps (at most 60), u_stream_space_sync.g_stream[3].u_sync.stage1$_DFF_P_/CLK; 2 of 15429 pins over
            fail slew/shift/TT: 71.571 ps (at most 60), u_stream_space_sync.g_stream[3].u_sync.stage1$_DFF_P_/CLK; 2 of 15429 pins over
    SIGNOFF FAIL llucmajor_fec (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Base at 952 ps, sign-off command (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +28.4
     - +255.5
     - +323.5
   * - setup, shift
     - +470.8
     - +600.5
     - +669.8
   * - hold, func and shift
     - +24.3
     - +14.4
     - +5.2

IR drop 2.38% on VDD and 1.92% on VSS, workload power 193.7 mW, cell area 12,813.5 um2, routing,
DRC, LVS, the ``rtl`` check, coverage and mutants passed. Clock skew 73.6 ps and port skew 35.1 ps as
the command reports them.

Cause of the clock slew miss. The two pins are the first stages of the stream space synchronizers
``g_stream[3]`` and ``g_stream[7]``, ingress clock flip-flops whose D comes from the core clock
register ``space`` of their stream queue. The placer put each beside that register, away from the
other ingress registers, and the tree builder clustered each into a leaf whose other sinks are far
off: leaf 52 (BUFx16f at x = 135.5 um) drives six ``u_reply_cdc`` registers at x = 143 to 149 um and
``g_stream[3]``'s first stage at x = 67.2 um; leaf 59 (BUFx16f at x = 49.5 um) drives three registers
at x = 11 to 22 um and ``g_stream[7]``'s first stage at x = 146.3 um. The wire sets the slew, so the
repair's leaf sizing, which stops at BUFx16f, cannot mend it. On a session of its own on the final database at TT
(``flow/report_clock_branches.tcl``, typical libraries, the final SPEF) the worst ingress pin read
71.6 ps and the worst core clock pin 54.4 ps. The item is listed in ``signoff/pending``.

ECO to 1.10 GHz
---------------

The ECO rounds ran on the base's final database inside ``make signoff`` (``runs/eco_rounds.rst``).
At 909 ps the base had setup -14.6 ps at SS over 29 endpoints. Round 1 swapped 219 cells to SLVT and
met setup (+6.0 ps), and rounds 2 and 3 found nothing to fix. ``make eco-limit`` wrote the bound
4,426 (5% of 88,532 placed cells) into the ECO's configuration, and ``signoff run`` of the ECO, inside
``make signoff`` and after the clock slew miss was listed in ``signoff/pending``, with ``--record``::

    SIGNOFF OPEN llucmajor_fec_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

with setup +6.0 ps at SS (+227.8 ps at TT, +297.3 ps at FF), hold +18.9 / +10.4 / +5.2 ps, 0 cells
added or moved of 4,426 and 219 resized, 10 of 10 frozen items unchanged, IR drop 2.42% and 1.95%, and
197.3 mW. The clock slew item is the base's, on the same pins. The project's own checks passed on the
ECO's final database inside ``make signoff``: the routed check (SLVT 5.10%, insertion 423.3 ps, 15,429
registers with a shift mode arrival; the chain trace of ``flow/scan_chains_routed.tcl`` was in place
by then), scan shift, the four-state simulation and density (62.6%).

``make views-base`` and ``make views-eco`` built the views of both revisions from these databases.
The two LEF abstracts are identical to each other and to those of ae7e32b, so the pin table is
unchanged but for its source line. At SS the largest Liberty hold requirement is 314.5 ps on
``shaper_ready`` (400.3 ps on the views of ae7e32b) and 105.7 ps on ``s_axis_*`` (107.1 ps). The two
revisions' models have the same value in every table at SS and FF.

What failed or was not checked
------------------------------

* ``make signoff`` ended with "signoff: 2 of 12 steps failed": the routed check on the base (the
  chain trace, above) and the base's sign-off run (clock slew at TT). The ECO's run was OPEN, which
  the step counts as passed.
* The clock slew at TT at two ingress synchronizer pins (71.6 ps) is open on both revisions. It
  needs the far first stages moved to a leaf near them, or a leaf of their own, before or after
  routing; no run has tried either.
* The mean core clock insertion is 423.3 ps at SS, under the 490.4 ps listed for it, and over the
  target of about 400 ps, which the trial's run 5 reached only with the layer settings left out here.
* The routed check's tracer fix is in ``flow/scan_chains_routed.tcl`` beside the placement report's own
  tracer, so the two hold near copies of the same walk; the placement report is a placement stage
  input, and changing it would lay the block out again from placement.
* The header comment of ``flow/cts_spine.tcl`` still describes the trunk to the middle and two arms as
  the tree; the comments further down describe both settings. It is a clock tree stage input, left as
  it is so that the stage's stamp stays that of this run.
* ``make signoff`` did not start from an empty build folder: synthesis, floorplan and placement are
  the seventh pass's.
