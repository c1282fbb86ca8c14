Scan stitch by clock gate, trial on the fourth pass
===================================================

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
point table again; the next is 64.1%. ``make check`` (floorplan check) passes on the trial's
placement. ``make scan-shift`` on the trial's clock tree database passes every chain (15,359 flops
in 8 chains, 0 scan flops outside them, 2,414 cycles, 310 s). The trial was not routed: its global
and detailed routes, and the repair after routing, belong to the next pass.
