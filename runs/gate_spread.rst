Point table clock gates after the tree, trial on the fifth pass's placement
===========================================================================

Why
---

After the stitch by clock gate, two 10 x 10 um windows of the clock tree database were still over
65% cell area (67.0% and 66.8%), both in the point table ("Scan stitch by clock gate and clock
layers, trial on the fourth pass"). That trial's placement is the fifth pass's. The window at
x = 436 to 446 um, y = 56 to 66 um was read cell by cell on the clock tree database: 42.3 um2 of the
table's flip-flops (116), 13.4 um2 of the table's clock gates (46 ICGx3), 8.2 um2 of OAI22 of its
read multiplexer and 2 um2 of buffers. The clock gates were not there when placed: in the placed
database all 64 table gates stand at x = 396 to 401 um.

A session that loads the placed database, runs ``flow/cts_pre.tcl`` and then the tree builder with
the flow's arguments shows the move: table entry 0's gate is at (397.44, 58.05) um after the spine
script and at (442.22, 63.72) um after ``clock_tree_synthesis``. The tree builder moves each clock
gate whose gated net it is given as a root (``-clk_nets``) to the middle of that net's sinks. Each
table entry has its flip-flops in every bit column of the table, next to the read multiplexer, so
all 64 gates have nearly the same middle. The spine's gate drivers stay where the gates were before
the tree, about 40 um to the west; that is the kind of wire that in the fourth pass's routed
database gave one gate driver 85 ps of wire delay and 256 ps of slew at FF ("Fourth pass: the
frozen RTL of 8c97475 on the 6:1 outline", section "Routed clock wires").

Change
------

``flow/cts_gates.tcl``, sourced first by ``flow/cts_post.tcl``:

- the table's gates are set on an even grid (16 x 4) over the middle CTS_GATE_SPREAD of the box
  that holds the central 80% of the table's flip-flops in x and in y, with the gates of each gate
  driver next to each other, and detailed placement legalizes them;
- every gate driver of the spine (``core_clk_gates_*``) is moved to the middle of the gates that
  it drives.

``flow/cts_sram.tcl`` joins the SRAM clock pins in up to SRAM_TAP_ROUNDS rounds (6; it was 3) and
keeps the join of an SRAM that came within half a delay cell of its aim. In a trial with the gates
spread at placement (below), the three rounds left queue 0 at 18.0 ps ahead of its registers,
outside the 20 to 60 ps window, and the stage stopped with FLW-0028 as it should.

Runs
----

Each run is the clock tree stage (``do-cts``, 8 threads, at the lowest priority beside the fifth
pass's detailed routing), followed by ``make density`` on its database. All start from the fifth
pass's placement, except the second.

1. Padding of the table's flip-flops by one site each side in detailed placement and in the clock
   tree stage: densest window 68.2%, 2 windows over 65%, 1,764 hold buffers. The padding does not
   reach the cause, so it was dropped.
2. The gates spread over the table before detailed placement: the clock tree stage then moved them
   back, and it stopped on the SRAM window above. Dropped for the change after the tree.
3. The change, with CTS_GATE_SPREAD 0.5 (x = 427.4 to 459.5 um, y = 57.8 to 65.6 um).
4. The change, with CTS_GATE_SPREAD 1.0 (x = 411.4 to 475.5 um, y = 53.9 to 69.5 um), which the
   branch keeps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (clock tree stage, placement parasitics)
     - Fifth pass
     - Padding
     - Spread 0.5
     - Spread 1.0
   * - densest window after the clock tree
     - 67.0%
     - 68.2%
     - 66.3%
     - 62.7%
   * - windows over 65%
     - 2
     - 2
     - 1
     - 0
   * - setup / hold after the stage, ps
     - +1.46 / +9.84
     - +2.08 / +9.70
     - +2.81 / +9.99
     - +1.62 / +9.99
   * - hold buffers inserted
     - 1,681
     - 1,764
     - 1,617
     - 1,748
   * - gate drivers moved, mean distance
     - none
     - none
     - 29, 25.7 um
     - 29, 25.5 um
   * - latest branch before balancing, ps
     - 508.9
     - 507.6
     - 500.3
     - 501.4
   * - mean core register insertion, ps
     - 499.0
     - 495.1
     - 489.5
     - 490.7
   * - SRAM clocks ahead of their registers, ps
     - 32.9 to 44.8
     - 31.5 to 50.0
     - 31.7 to 56.8
     - 32.0 to 57.5

In run 4 the window at x = 421 to 431 um, y = 56 to 66 um is the densest. ``make scan-shift`` on
its database passes all 8 chains (15,359 flops, 227 s).

Not done
--------

- No global or detailed route of it. The fifth pass was routed from the clock tree database before
  this change, so the change waits for the next pass from the clock tree stage; the placement stays.
- Clock slew at TT was not measured (the flow times SS and FF only).
- The SRAM rounds in run 4 still swung for one frame buffer SRAM (18.6 to 25.3 ps from its aim over
  rounds 4 to 6); the best round is kept, and it ended inside the window.
