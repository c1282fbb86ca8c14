Scan stitch by clock gate and clock layers, trial on the fourth pass
====================================================================

Why
---

The fourth pass's clock tree database had eight 10 x 10 um windows over 65% cell area, all at the
point table, and 566 of the 619 BUFx2 in those windows were hold buffers on scan paths. Every scan
input of the table was traced back to the flop that drives it: 656 come from a flop of another
table entry (another clock gate), and 597 of those were buffered, while none of the 866 inputs
driven from the same entry were ("Fourth pass: the frozen RTL of 8c97475 on the 6:1 outline",
section "Point table windows after the clock tree"). The stitch had cut each clock gate's flops by
20 um window and by band.

Change
------

``flow/scan_stitch.tcl`` (commit f9ab431) keeps the flops of each clock gate in one band and
stitches them in one run; the free clock's flops are still grouped by 20 um window. Bands end
only between units (one clock gate's flops, or one free flop), at about equal counts.

Run
---

``make place`` and ``make cts`` (8 threads) in a build folder of its own, on the fourth pass's
synthesis and floorplan (the same input content, RTL 8c97475), alongside the fourth pass's repair
after routing. Then ``make density`` on its clock tree database. Placement took 21 minutes and the
clock tree stage 13.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Fourth pass
     - Stitch by gate
   * - placed setup at SS (ideal clocks), ps
     - -12.7
     - -16.0
   * - scan chain lengths, core clock
     - 2,098 to 2,099 (7 chains)
     - 1,982 to 2,214
   * - hold endpoints before repair (clock tree stage)
     - 2,946
     - 1,553
   * - hold buffers inserted
     - 3,559
     - 1,681
   * - setup / hold after the clock tree stage, ps
     - +1.34 / +9.38
     - +1.46 / +9.84
   * - mean core register insertion (placement parasitics), ps
     - 495.3
     - 499.0
   * - densest window after the clock tree
     - 72.4%
     - 67.0%
   * - windows over 65%
     - 8
     - 2

The two windows left over 65% are at x = 436 to 451 um, y = 56 to 66 um (67.0% and 66.8%), the
point table again; the next is 64.1%. In x = 436 to 451 um, y = 56 to 66 um (150 um2), the cells
whose centres lie inside hold 99 um2: 79.5 um2 of point table cells (229, nearly all its flops),
12.4 um2 of OAI22 of its read multiplexer, and 16 BUFx2 (1.2 um2). The table's own flops fill 53%
of that window, so what is left over 65% is the table's packing, not its buffers. ``make check`` (floorplan check) passes on the trial's
placement. ``make scan-shift`` on the trial's clock tree database passes every chain (15,359 flops
in 8 chains, 0 scan flops outside them, 2,414 cycles, 310 s).

Clock layers at global routing
------------------------------

The fourth pass's routed point table clock was slow because global routing put clock nets on M2
and M3 ("Fourth pass: the frozen RTL of 8c97475 on the 6:1 outline", section "Routed clock wires at
the point table"). ``flow/route_pre.tcl`` now sets the clock layer range to M4 and above (commit
e836bf6), and ``make grt`` ran on the trial's clock tree database with 6 threads: no overflow, 18
minutes in all, 2 minutes 10 s of it in global routing. It ran again with the pass's 14 threads in
the next pass's build folder (12.6 minutes) and wrote the same database (the stage log's SHA-1 of
``5_1_grt.odb`` begins 337becfd93608533d66f in both).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Fourth pass
     - Trial
   * - usage M2 / M3 / M4
     - 60.8 / 45.4 / 54.9%
     - 60.5 / 47.7 / 55.5%
   * - usage M5 / M6 / M7
     - 10.3 / 31.0 / 0.5%
     - 11.6 / 31.3 / 0.7%
   * - routed nets, total wire length
     - 88,286, 897,228 um
     - 86,427, 914,949 um
   * - guide boxes of the gate driver nets (``core_clk_gates_*``), M1 / M2 / M3
     - 199 / 251 / 239
     - 201 / 201 / 201
   * - guide boxes of the spine and tap nets, M1 / M2 / M3
     - 88 / 91 / 91
     - 93 / 100 / 100

With the range set, the gate driver nets have as many boxes on M2 and on M3 as on M1, where each
pin has one, so they reach their pins from above and run on M4 and higher; the fourth pass had 52
more M2 boxes and 40 more M3 boxes on them. The spine and tap nets still have 7 boxes more on M2
and M3 than on M1, which were not traced. The trial was not detailed-routed, so its routed clock delays and slews are not
measured: its detailed route, the repair after routing and the sign-off run belong to the next
pass.
