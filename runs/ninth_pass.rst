Ninth pass: a leaf of its own for a far clock sink, both revisions from an empty build
=====================================================================================

The eighth pass left both revisions unsigned on one item: the clock slew at TT was 71.6 ps, against
60 ps, at the first stages of the stream space synchronizers of streams 3 and 7, each hung by the tree
builder on a leaf whose other sinks are far off. The repair after routing now gives such a sink a leaf
buffer of its own (354e804, the specification's "Repair after routing"). This pass lays out both
revisions from synthesis on, from an empty build folder, and signs both off with SIGNOFF PASS.

Inputs
------

RTL of commit f72c29d, the freeze. The pass took two runs of ``make signoff`` in one build folder,
since on this machine the whole of it takes longer than a session.

The first run was started at 354e804 on a clean working tree,
with an empty build folder (the machine had been replaced, so no earlier result was left), and with
the pinned thread counts (8 for the stages, 14 for routing and the repair after routing), at 23:42 UTC
on 24 December. Before its clock tree stage started, 82ca3f9 changed the header comment of
``flow/cts_spine.tcl`` (a clock tree stage input), which the stage then read; the code is that of
354e804. Commits made while it ran after that changed documents and ``signoff/pending`` only, which
no stage reads. The stage inputs of this run are those of 3abee4c. It ran every stage through the
finish stage and was stopped with the session during the base's sign-off run (below).

The second run was started at 02ab749 on a clean working tree, at 09:11 UTC on 25 December, in the
same build folder. Its stage inputs are those of 3abee4c, so every stage's stamp, which is a hash of
its inputs' content, was up to date, and the run went straight to the sign-off steps: the base's
``signoff run`` beside the project's own checks and the ECO rounds, then ``make eco-limit``, the
ECO's ``signoff run`` and the own checks on the ECO's database. It ended with "signoff: 0 of 12 steps
failed" at 11:01 UTC. Round 0 of the ECO (the base timed at 0.909 ns, no change to the database) had
been made at 09:07 by ``make eco-finish`` started at 6f7871d, whose round inputs are the same, and
stopped during round 1 before the second run began; the second run found round 0 up to date and
ran rounds 1 to 3 itself.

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
60 ps of the sign-off command's clock slew check; the sign-off run below judges that.

The first run's stop
--------------------

The finish stage (7 min) wrote the base's final database at 06:25 UTC on 25 December, 6 h 43 min into
the first run, and the run went on to the base's sign-off run. The session's time ran out 11 min into
it, after it had printed PASS for lock, placement, size, structure, design, grid, crossings,
parasitics, electrical, slack (36 of 36), corners, equiv and lvs, and before the ``clocks`` check; no
verdict was written. The second run made the base's sign-off again from the start.

Clock slew before the second run
--------------------------------

At 6f7871d, with the clock slew row still in ``signoff/pending``, ``signoff run --only clocks`` (its own
``--out``) on the base's final database gave::

    FAIL  clocks       16 of 17 items passed, 572 s
            fail pending/slew/*: nothing fails under the pending row llucmajor_fec*:clocks:slew/*: remove the row

with ``slew/func/TT`` and ``slew/shift/TT`` at 54.225 ps, 0 of 15,429 pins over 60 ps, the worst at
``u_ldpc_encoder.u_readout.g_pair[43].even_row[10]``, a core clock pin. 02ab749 then removed the row.

Own checks on the base's final database
---------------------------------------

Inside the second ``make signoff``:

* ``make routed-check``: floorplan check passed, utilization 46.7%, 88,534 cells, SLVT 4.85%, 960
  buffers at SRAM inputs, 15,369 flops in 8 chains traced through up to 64 levels; mean insertion
  422.0 ps at SS and 240.1 ps at FF over 14,731 core clock registers, and 214.1 ps and 108.7 ps over
  719 ingress clock registers; at the port registers, 427.6 ps mean and 21.7 ps skew at SS (core), 213.9 ps
  and 38.7 ps (ingress), 224.9 ps and 14.2 ps, 108.5 ps and 29.8 ps at FF; 15,429 registers with a
  shift mode clock arrival and 0 without.
* ``make scan-shift``: 15,369 flops in 8 chains, 0 scan flops outside them, every chain passes (2,517
  cycles).
* ``make fourstate``: passes (no control output unknown in 1,960 samples from 64.5 to 445.5 ns).
* ``make density``: passes, densest window 62.6% at x 441 to 451 um, y 21 to 31 um. After the
  second run, ``make density`` on the clock tree database gave 61.3% in the same window.

Sign-off of the base
--------------------

``signoff run`` of the base, inside the second ``make signoff``, with ``--record``::

    PASS  clocks       16 of 16 items passed, 1918 s
    SIGNOFF PASS llucmajor_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Base at 952 ps, sign-off command (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +33.0
     - +255.5
     - +324.2
   * - setup, shift
     - +473.4
     - +598.3
     - +667.9
   * - hold, func and shift
     - +25.9
     - +14.4
     - +4.8

Clock slew at TT 54.2 ps in both modes (0 of 15,429 pins over 60 ps), clock skew 73.5 ps and port
skew 30.6 ps as the command reports them; IR drop 2.38% on VDD and 1.92% on VSS, workload power
193.7 mW, cell area 12,813.7 um2, wire 756,538 um; routing, DRC, LVS, the ``rtl`` check, bench,
gate-level simulation, coverage (99.2% of lines, 98.4% of branches) and mutants (93.3% in all, 90.0%
in control logic, the same four survivors) passed. The two far synchronizer first stages are no
longer the worst pins: the worst is a core clock pin in the LDPC readout.

ECO to 1.10 GHz
---------------

The ECO rounds ran on the base's final database (``runs/eco_rounds.rst``). At 909 ps the base had
setup -10.0 ps at SS over 10 endpoints. Round 1 swapped 143 cells to SLVT in one pass and met setup
(+9.1 ps on the flow's extraction); rounds 2 and 3 found nothing to fix. ``make eco-finish`` took
round 3's database to GDS. ``make eco-limit`` kept the bound 4,426 (5% of the 88,534 placed cells in
the base's sign-off report; its comment now names 88,534), and ``signoff run`` of the ECO, with
``--record``, gave::

    PASS  frozen       10 of 10 items passed, 490 s
    PASS  clocks       16 of 16 items passed, 2170 s
    SIGNOFF PASS llucmajor_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: ECO at 909 ps, sign-off command (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +9.1
     - +228.1
     - +298.0
   * - hold, func and shift
     - +17.9
     - +10.2
     - +4.8

0 cells added or moved of 4,426, 10 of 10 frozen items unchanged, clock slew 54.2 ps at TT, IR drop
2.42% and 1.95%, workload power 197.3 mW at 909 ps.

The own checks on the ECO's final database, inside the same run: the routed check (SLVT 5.01% of
88,534 cells, insertion 422.0 ps at SS, port skew 21.7 ps and 38.7 ps, 15,429 registers with a shift
mode arrival), scan shift (every chain), the four-state simulation and density (62.6%) passed.

Views and picture
-----------------

After the second run, ``make views-base`` and ``make views-eco`` built the views of both revisions
from these databases, and ``make routed-image`` drew the README's picture from the base's GDS. The
two LEF abstracts are identical, and the pin table (``make pin-table``) is unchanged but for its
source line. At SS the largest Liberty hold requirement is 311.5 ps on ``shaper_ready`` (314.5 ps on
the eighth pass's views) and 106.0 ps on ``s_axis_*`` (105.7 ps), and 194.3 ps and 77.3 ps at FF, as
read from the models' hold tables. The two revisions' SS models are identical, and their FF models
differ in one value, by 0.06 fs.

What failed or was not checked
------------------------------

* No single ``make signoff`` has run from an empty build folder through sign-off on this machine.
  The first run took 6 h 43 min to the end of the finish stage and the second 1 h 50 min for the
  sign-off steps, together longer than a session. The second run's stage inputs are the first run's
  by content, which the stamps check.
* Detailed routing and the repair's routing took about 1.6 times as long as in the eighth pass, with
  the same thread counts and the same violation counts.
* The mean core clock insertion, 422.0 ps at SS, meets the 490.4 ps that the open item was listed
  with, and not the specification's target of about 400 ps.
