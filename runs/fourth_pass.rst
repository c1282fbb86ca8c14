Fourth pass: the frozen RTL of 8c97475 on the 6:1 outline
=========================================================

The RTL was frozen again at commit 8c97475, with the fixes of review rows R9, R12, R13 and R14, the
one-bank point table and the BCH parity count held without its constant bit. Synthesis runs the
project's own script (``flow/synth.tcl``), which keeps every flip-flop and the state machines' encoding
for the sign-off command's register check. Placement and the clock tree ran three times, each time
after reading the density of the point table. All stages ran on 8 threads, global routing on 14.

Synthesis and floorplan
-----------------------

.. code-block:: text

   85365 2.55E+04 cells
   strip: cells 11109.3 um2 and 1124.0 um2 more as scan flops, macros 14703.1 um2
   strip: core 499.824 x 84.240 um (5.93:1), die area 43371 um2, channel 47.19 um, gap 27.06 um, east region 49.36 um
   strip: cells over free area 44.6% placed, 48.0% with growth

The die is 502.0 x 86.4 um (43,371 um2, within the 45,000 um2 of the limits). The core height is
rounded up to whole rows, which takes the ratio from 6.0 to 5.93.

Placement and clock tree
------------------------

The first attempt (commit 5051660, so the RTL of edb961e and the platform's synthesis, placement density
0.52, the flow's stock clock tree) placed the
mapper's point table at up to 60.9% in a 10 x 10 um window. After the clock tree the same place held
83.0%: 125 table flip-flops, 49 of the table's 64 clock gates, 31 clock buffers and 52 hold buffers in
one window. Twenty windows were over 65%.

The second attempt held global placement to 42% in the east region by a partial blockage of 42%. Global
placement multiplies the two, so the region was held to 20.4%, the mapper was pushed out of it, and
placed setup fell to -133.3 ps. The floorplan check failed on the region's utilization and the run went
no further.

The third attempt (placement of commit dc6c755 on the RTL of 8c97475, clock tree inputs of 878da5a) sets
the blockage at 42% over the placement density of 0.48 (87.5%)
and builds the core clock as the spine of ``flow/cts_spine.tcl`` with sized leaves and the flow's own
balancing. Every region of the strip placed at 43.6%:

.. code-block:: text

   core 499.824 x 84.240 um (5.93:1), channel region 43.6%, east region 43.6%
   utilization 43.6%, 21 macros, 171 signal pins, 15359 flops in 8 chains
   floorplan check passed

The point table moved west out of the east region, to x = 405 to 455 um under the frame buffer rows.
Its densest window fell to 72.1% after the clock tree, and nine windows remain over 65%, all of them on
the table:

.. code-block:: text

   density: 1051 windows of 10 x 10 um every 5 um, 9 over 65%
      72.1% at x  441.08 to  451.08 um, y  56.08 to  66.08 um
      69.9% at x  426.08 to  436.08 um, y  56.08 to  66.08 um
      69.0% at x  426.08 to  436.08 um, y  51.08 to  61.08 um

.. list-table:: Placement and clock tree of the fourth pass (SS setup, FF hold, placement parasitics)
   :header-rows: 1

   * - Attempt
     - Placed setup (ps)
     - Clock tree setup / hold (ps)
     - Hold buffers
     - Mean insertion (ps)
     - Densest window after the tree
   * - 0.52, stock tree
     - +40.6
     - +0.8 / +9.9
     - 5,994
     - 574.7
     - 83.0% (20 over 65%)
   * - 0.48, 42% blockage
     - -133.3
     - not run
     - n/a
     - n/a
     - n/a
   * - 0.48, 87.5% blockage, spine
     - -12.7
     - +3.7 / +9.7
     - 4,851
     - 495.3
     - 72.1% (9 over 65%)

The third pass, on the old outline and RTL, needed 8,039 hold buffers. The mean insertion is the
clock tree stage's own figure at placement parasitics; the 400 ps target at SS is not met.

The clock tree stage ran once more after the SRAM tap step of ``flow/cts_sram.tcl`` was merged
(clock tree inputs of f0af50a). It joins each SRAM 40 ps ahead of the mean of its own registers, and
all 21 came out 32.9 to 44.8 ps ahead. Setup after the stage's repair is +1.3 ps and hold +9.4 ps, with
3,559 hold buffers, and the densest window holds 72.4% (eight windows over 65%). Global and detailed
routing below ran on this database.

SRAM clock taps before the tap step
-----------------------------------

Thirteen of the 21 SRAM clock pins join the tree 17 to 47 ps ahead of the mean of all core registers,
six join after it (stream queues 0, 1, 2, 4 and 5 by 35 to 42 ps, parity macro 1 by 15 ps) and two
more than 60 ps ahead (queues 3 and 6). The tap search of ``flow/cts_post.tcl`` picks among the buffer
inputs nearest each SRAM, which on the spine sit behind the balancing delay cells, so R8 stays open.

Global routing
--------------

Global routing of the clock tree database with the SRAM tap step (14 threads) ended with no overflow
in 9.3 minutes, against 33 minutes in the third pass. M4 keeps 40% of its capacity free (30% before),
and the long lengthwise nets went up to M6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              464383        282228           60.77%             0 /  0 /  0
   M3              747825        339836           45.44%             0 /  0 /  0
   M4              586166        321993           54.93%             0 /  0 /  0
   M5              889920         91929           10.33%             0 /  0 /  0
   M6              711983        220948           31.03%             0 /  0 /  0
   M7              709520          3573            0.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 897228 um

An earlier global route of the clock tree before the tap step (commit 47ff387) gave the same picture
(M6 31.8%, no overflow, 12.9 minutes). The guides by layer and 50 um column (``flow/guide_usage.py``)
against the third pass with the clock buffer fold, in um of guide length:

.. list-table::
   :header-rows: 1

   * - Layer
     - Third pass
     - Fourth pass
     - Fourth pass, x = 450 to 500 um
   * - M2
     - 394,725
     - 386,424
     - 55,280
   * - M3
     - 345,422
     - 304,502
     - 46,487
   * - M4
     - 225,949
     - 205,561
     - 22,428
   * - M5
     - 101,224
     - 61,315
     - 5,728
   * - M6
     - 85,004
     - 127,882
     - 5,395
   * - M7
     - 14,032
     - 2,017
     - 82

In the third pass M5 and M7 carried most of their length at x = 300 to 400 um, around the point
table. In this pass every column from x = 50 to 450 um carries 8,059 to 22,782 um of M6, and the
column of the east region (x = 450 to 500 um) carries the most M2 and M3 of any, about 1.5 times the
channel's average.

Detailed routing
----------------

Detailed routing ran without an iteration bound (commit 5ad1d7e onward, 14 threads) on the global route
above. An earlier start on the global route before the tap step stood at 5,607 violations at 40% of the
first iteration after 9 minutes and was stopped to lift the bound. The first iteration took 42 minutes
and left 27,764 violations, against 94 minutes and 35,748 in the third pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    249      0    210      0     53      0     12      0
   EOL                  0   1379      0    135      0     96      0     11      0      7      0      1
   Metal Spacing      169    566      0   1172      0    412      0     85      0     78      0      3
   Recheck             17   5775      0   3378      0    833      0    158      0     29      0      3
   Short                0   1925     62    326     18    351     30     85      7    109      1      1
   eolKeepOut           0   8802      0    513      0    594      0     75      0     31      0      3

As in the third pass, two thirds of the violations are on M2, most of them end-of-line keep-out and
recheck markers, and M3 has the next most. The second iteration stood at 20,415 violations at 30% after
13.2 minutes (the third pass's second iteration had 26,754 at 30% after 36 minutes), and was stopped at
40% after 16.8 minutes because the session's time ran out:

.. code-block:: text

   Completing 30% with 20415 violations.
   elapsed time = 00:13:12, memory = 34978.23 (MB).
   Completing 40% with 20415 violations.
   elapsed time = 00:16:50, memory = 34595.07 (MB).

No marker report was written, so the places of the violations are not known. The next run starts again
from the same global route, which the build folder keeps.

Detailed routing to its end
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make route`` ran again on the same global route (inputs of commit 40d9f48, 14 threads, no
iteration bound) and ended with no violation after seven iterations, in 2 hours 53 minutes, with a
peak of 36.8 GB:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 27,764
     - 40.3
   * - 1
     - 3,345
     - 52.6
   * - 2
     - 2,082
     - 34.0
   * - 3
     - 41
     - 18.2
   * - 4 (guide tiles)
     - 3
     - 7.8
   * - 5 (guide tiles)
     - 3
     - 6.2
   * - 6 (stubborn tiles)
     - 0
     - 13.8

The first iteration repeated the earlier run's 27,764 exactly, at the same thread count. After the
second, 1,275 of the 3,345 were end-of-line keep-out markers on M2 and 423 recheck markers on M2.
Routed wire: 725,206 um (M2 147,886, M3 206,432, M4 194,506, M5 50,040, M6 124,386, M7 1,955 um),
971,832 vias. The third pass's first iteration alone took 94 minutes, and its second was still at
12,478 violations at 90% after 110 minutes.

Point table windows after the clock tree
----------------------------------------

The eight windows over 65% on the clock tree database lie at x = 406 to 456 um, y = 51 to 66 um. The
cells whose centres fall in x = 405 to 456 um, y = 50 to 67 um (867 um2) were counted by module on
``4_cts.odb`` (one OpenROAD session, one thread):

.. list-table::
   :header-rows: 1
   :widths: 50 12 12

   * - Cells
     - Count
     - um2
   * - point table (``u_symbol_mapper.u_point_table``)
     - 990
     - 356.2
   * - OAI22 (the table's read multiplexer)
     - 471
     - 68.7
   * - BUFx2
     - 619
     - 45.1
   * - OR4
     - 135
     - 13.8
   * - the rest
     - 
     - about 56

Of the 619 BUFx2, 566 are hold buffers on scan paths (393 drive a scan input, 173 the next hold
buffer). Every scan input of the table was traced back through its buffers to the flop that drives
it: 866 come from a flop of the same table entry (one clock gate), none of them buffered, and 656
from another entry, 597 of them buffered. The chains cross between entries that often because the
stitch cut each clock gate's flops by 20 um window and by band. The entries' gated clocks spread by
up to 60 ps at the fast corner at placement parasitics with the clock wires on M5 (for example
276 ps at ``g_entry[58]`` and 338 ps at ``g_entry[0]``), and each such hop then needs hold buffers.

The stitch now keeps each clock gate's flops together, in one band and one run (commit
f9ab431). Stitched again on the fourth pass's ``3_place.odb``, the chains cross between entries 61
times instead of 656, and the chains hold 1,976 to 2,208 flops (673 on the ingress clock). The
placement and clock tree have not run with it, so its effect on hold buffers and density is not
measured; at most the 45 um2 of BUFx2 (5 points of the 867 um2) can go from these windows.

Repair after routing
--------------------

``make eco`` ran on the routed database (inputs of commit 40d9f48, 8 threads). Its first session
extracted the routed database (88,302 nets) and timed it with the scan enable free, at SS, TT and
FF:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 23

   * - Before the repair
     - SS
     - TT
     - FF
   * - setup WNS / TNS / endpoints
     - -12.8 / -18.9 ps / 3
     - +242.9 ps / 0 / 0
     - +327.0 ps / 0 / 0
   * - hold WNS / TNS / endpoints
     - -42.1 / -1,185 ps / 87
     - -59.1 / -5,770 ps / 340
     - -80.9 / -18,616 ps / 861

It also counted 74 slew violations, no capacitance violation, 86,890 cells and 5.25% SLVT. The repair
session then fixed 9 slew violations with 14 buffers, took setup at SS from -12.8 ps to +13.6 ps (79
endpoints under its 20 ps margin; 8 buffers and 13 threshold voltage swaps), and hold from -80.9 ps
to +10.0 ps (1,888 endpoints under its 10 ps margin) with 2,237 hold buffers, leaving SLVT at 5.14%.
These are the repair's own figures at the first extraction's parasitics. The worst hold endpoints
were the point table's data and scan inputs (next section).

The repair legalised the new cells with all others locked and took the wires off 3,974 nets. Its
detailed route over the die then took 63 minutes for the first iteration, which left 4,621
violations, and stood at 3,784 at 40% of the second after 22 more minutes. It was stopped there,
when the session's time ran short, so there is no repaired database, no timing after it and no
final database of the fourth pass. The repair now runs with the routing stage's 14 threads.

Routed clock wires at the point table
-------------------------------------

Before the repair after routing, the routed and extracted database (``5_2_route.odb`` with the
repair's own extraction, ``5_4_eco_before.spef``) misses hold by up to 80.9 ps at FF with the scan
enable free, 861 endpoints at FF, 340 at TT and 87 at SS; the worst are the point table's data
inputs. The worst path was read in one OpenROAD session (SS and FF loaded, one thread), with input
pins shown:

.. code-block:: text

   launch  u_symbol_mapper.u_point_copy.write_data[23]/CLK   263.1 ps   (tap 5, four tree levels)
   capture core_clk_gates_6_4/Y                               267.4 ps   slew   7.2 ps, 42.8 fF, 9 loads
           g_entry[14].u_clock_gate.u_icg/CLK                352.2 ps   slew 255.6 ps, wire 84.8 ps
           g_entry[14].u_clock_gate.u_icg/GCLK               378.7 ps
           g_entry[14].value[23]/CLK                         411.4 ps
   slack (hold, FF)                                          -80.9 ps

The table's clock arrives 148 ps after that of the registers that load it, and 85 ps of it is the
wire from one gate driver to one of its clock gates. At the clock tree stage, with clock wires
estimated on M5, the same gates sat within about 60 ps of each other and hold was met. The global
route guides of that net (``route.guide``) are 62 boxes on M2, 50 on M3, 15 on M4 and 2 on M5; a
driver of 16 gates nearby (``core_clk_gates_6_1_out``) has 16, 16, 105 and 40. The global routing
log names no clock layer range: the platform sets clock nets to M4 and above in the floorplan
session only (its ``fastroute.tcl``), and the global routing session does not read it again. Clock
nets were therefore free to use M2 and M3, whose resistance is far above the M5 estimate that the
tree was balanced on. Other clock wires read in the same path show the same, at lower levels: the
spine's middle buffer to a tap's delay cell has 87 ps of slew at FF.

Fix: ``flow/route_pre.tcl`` sets the clock layer range again before global routing (commit
e836bf6).

Not done
--------

The repair after routing did not finish, so the fourth pass has no final database, GDS or sign-off
run, and no routed figures for clock slew, insertion, power or IR drop. The point table's windows
over 65% (72.4%) and the insertion target (495.3 ps against about 400 ps) are open. The two fixes
found in this pass, the stitch by clock gate and the clock layer range, are merged for the next
pass, which starts again from placement; their trial reached global routing only ("Scan stitch by
clock gate and clock layers, trial on the fourth pass").
