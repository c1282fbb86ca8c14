Ninth pass: a leaf of its own for a far clock sink, both revisions from an empty build
=====================================================================================

The eighth pass left both revisions unsigned on one item: the clock slew at TT was 71.6 ps, against
60 ps, at the first stages of the stream space synchronizers of streams 3 and 7, each hung by the tree
builder on a leaf whose other sinks are far off. The repair after routing now gives such a sink a leaf
buffer of its own (354e804, the specification's "Repair after routing"). This pass is one run of
``make signoff`` from an empty build folder, which lays out both revisions from synthesis on.

Inputs
------

RTL of commit f72c29d, the freeze. ``make signoff`` was started at 354e804 on a clean working tree,
with an empty build folder (the machine had been replaced, so no earlier result was left), and with
the pinned thread counts (8 for the stages, 14 for routing and the repair after routing), at 23:42 UTC
on 24 December. Before its clock tree stage started, 82ca3f9 changed the header comment of
``flow/cts_spine.tcl`` (a clock tree stage input), which the stage then read; the code is that of
354e804. Commits made while it ran after that changed documents and ``signoff/pending`` only, which
no stage reads. The stage inputs of this run are those of 3abee4c.

Flow
----

Every stage up to detailed routing gave the eighth pass's figures (``runs/eighth_pass.rst``), and the
placement gave the seventh pass's, so this run also shows that the flow repeats from an empty build
at the pinned thread counts.

.. list-table:: Base, stage by stage (setup at SS, hold at FF, in ps)
   :header-rows: 1
   :widths: 26 12 12 50

   * - Stage
     - Setup
     - Hold
     - Notes
   * - synthesis
     - n/a
     - n/a
     - 85,802 cells, as in the seventh and eighth passes; 7 min with the floorplan
   * - placement
     - -17.4
     - n/a
     - 80,931 cells, 11,983.5 um2, 15,369 scan flip-flops; the seventh pass's figures; 22 min
   * - clock tree
     - +0.80
     - +9.96
     - at placement parasitics; 1,942 hold buffers, as in the eighth pass; 9 min
   * - global route
     - +20.3
     - +10.1
     - after the repair on its own parasitics; 138 hold buffers; no overflow, 928,343 um of wire, as in
       the eighth pass; 18 min
   * - detailed route
     - +27.3
     - +4.7
     - 0 violations (28,236, 3,513, 2,186, 55, 3, 2, 2, 0), as in the eighth pass; 2 h 47 min (1 h 44 min
       in the eighth pass on the earlier machine, with the same 14 threads); hold +26.6 / +15.3 at SS / TT;
       25 slew misses
   * - repair after routing
     - +33.0
     - +4.8
     - port buffer at ``scan_en``, 142 leaf resizes, 2 far-sink leaf buffers, 6 slew buffers; the block
       routed again from its guides to 0 violations (27,924, 3,471, 2,277, 76, 2, 2, 0); hold +25.9 /
       +14.4 at SS / TT and setup +254.6 / +318.7 at TT / FF; 0 slew and 0 capacitance violations; 88,534
       cells, SLVT 4.85%; 2 h 52 min for the stage, 2 h 37 min of it the repair session

The repair's layout fixes, from ``5_5_eco_clock_far.txt`` and ``5_5_eco_clock_leaves.txt`` of this run:
the port buffer at ``scan_en``, 142 leaf resizes with three leaf drivers still over 55 ps at SS (the
same three as in the eighth pass, all BUFx16f), and two far sinks given a leaf buffer of their own:

::

    clkbuf_leaf_59_ingress_clk 68.7 ps: u_stream_space_sync.g_stream\[7\].u_sync.stage1$_DFF_P_/CLK is 124.5 um from the median of its 4 sinks; clkbuf_far_0_ingress_clk at (146.23, 18.90) um fed from clknet_3_7__leaf_ingress_clk, the input of clkbuf_leaf_58_ingress_clk 17.7 um away
    clkbuf_leaf_52_ingress_clk 78.4 ps: u_stream_space_sync.g_stream\[3\].u_sync.stage1$_DFF_P_/CLK is 94.3 um from the median of its 7 sinks; clkbuf_far_1_ingress_clk at (67.12, 66.96) um fed from clknet_3_3__leaf_ingress_clk, the input of clkbuf_leaf_51_ingress_clk 44.1 um away

The timing repair then inserted 6 slew buffers and found no setup or hold path short of its margins;
no cell was swapped for hold, and SLVT stayed at 4.85%. 228 nets were to be routed again, and the
whole block was routed again from its guides.

The repair's figures are from ``5_6_eco_after.txt``, the flow's own extraction of the repaired
database at 952 ps. The flow's slew check there counts every pin against the Liberty limits, not the
60 ps of the sign-off command's clock slew check, so it does not show whether the two pins are now
under 60 ps at TT.

Where the run stopped
---------------------

The finish stage (7 min) wrote the base's final database at 06:25 UTC, 6 h 43 min into the run, and
``make signoff`` went on to the base's sign-off run beside the project's own checks and the ECO rounds.
The session's time ran out there: the run was stopped with the session, before the base's sign-off
run had finished. The checks that it had printed by then:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 78 s
    PASS  size         2 of 2 items passed, 79 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  crossings    7 of 7 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 345 s
    PASS  electrical   13 of 13 items passed, 346 s
    PASS  slack        36 of 36 items passed, 350 s
    PASS  corners      11 of 11 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 495 s

The lines are those that ``signoff run`` of the base had printed by 06:36 UTC, 11 min into it; the
clock slew is judged by the ``clocks`` check, which had not printed, and no verdict line was written.
The routed check (``make routed-check``) had printed its figures before its shift mode arrival step:
floorplan check passed, utilization 46.7%, 88,534 cells, SLVT 4.85%, 960 buffers at SRAM inputs,
15,369 flops in 8 chains traced through up to 64 levels; mean insertion 422.0 ps at SS and 240.1 ps
at FF over 14,731 core clock registers (423.3 ps and 241.2 ps on the eighth pass), 214.1 ps and
108.7 ps over 719 ingress clock registers; port skew at SS 21.7 ps (core) and 38.7 ps (ingress, 45.2 ps
on the eighth pass). Scan shift, the four-state simulation and density had not run.

The stages' stamps were written through the finish stage, so a ``make signoff`` in the same build
folder starts at the sign-off steps, if the build folder is still there.

What failed or was not checked
------------------------------

* No sign-off run of this layout has finished, so whether the far-sink leaf buffers mend the clock
  slew at TT is not known from the sign-off command. The miss stays in ``signoff/pending`` with the
  eighth pass's 71.6 ps.
* The ECO rounds had started beside the base's sign-off and had not finished; the ECO's finish and
  sign-off, the project's own checks but for the routed check's figures above, and the views of both
  revisions were not run on this layout. The layout picture in the README is still the eighth
  pass's.
* Detailed routing and the repair's routing took about 1.6 times as long as in the eighth pass, with
  the same thread counts and the same violation counts, so the whole of ``make signoff`` from an empty
  build would take over eight hours on this machine by these stage times (an estimate; the sign-off steps did not run), more than one session.

