Where the core clock's insertion goes, sixth pass
=================================================

The mean core clock insertion on the base's final database is 490.4 ps at SS, against the
specification's target of about 400 ps (a listed miss). This record reads the routed tree branch by
branch to find what sets that figure. Nothing was changed or rerun in the flow for it.

Run
---

``make clock-branches NUM_CORES=1`` (``flow/report_clock_branches.tcl``), added for this record, on
the base's final database of the sixth pass. Its stage inputs are those of f8819ce. The run used its
extraction (``6_final.spef``) with the slow corner loaded alone, so every arrival is the SS late
arrival. It wrote ``6_clock_branches.txt`` to the routed reports. With no density report next to that
folder, the report stopped with FLW-0063, as it should. For a branch, "own" is its mean
arrival less the balancing delay cells (``core_clk_delay_*``) just ahead of it. The delay cells
that the first balancing round puts between a gate driver and its clock gates are not taken off.
The mean over the 14,708 registers below the branches is 490.5 ps, and the routed check's mean over
all 14,729 core clock registers is 490.4 ps.

The spine
---------

Arrival at each spine buffer's output, with its place (x, y in um). The pin is at the east end, at
x = 501.9 um.

==========================  ===============  ==========
Buffer                      Place            Arrival ps
==========================  ===============  ==========
core_clk_entry              499.9, 18.6      34.1
core_clk_trunk_1            421.0, 43.2      79.0
core_clk_trunk_2            340.1, 43.2      129.8
core_clk_spine_middle       259.3, 43.2      182.7
core_clk_spine_east_1       369.3, 43.5      247.7
core_clk_spine_west_0       149.2, 42.9      258.8
core_clk_gate_tap_6         410.1, 43.5      298.3
core_clk_gate_tap_1         108.3, 43.2      310.4
core_clk_gate_tap_7         470.7, 43.2      310.8
core_clk_gate_tap_0         48.0, 43.2       317.3
core_clk_tap_0 (padded)     47.6, 43.7       401.5
==========================  ===============  ==========

The trunk takes 183 ps from the pin to the middle over about 240 um, in four stages of 30 to 53 ps.
Each stage drives 17 to 20 fF of routed wire, and the middle buffer drives 60 fF.

The branches
------------

The latest branches by their own latency, and the ungated taps for comparison:

========================  ==============  =========  =======  ===========  ======
Branch                    Place           Registers  Mean ps  Delay cells  Own ps
========================  ==============  =========  =======  ===========  ======
core_clk_gates_6_3        449.7, 62.6     384        504.1    0            504.1
core_clk_gates_6_2        421.7, 52.6     438        502.0    0            502.0
core_clk_gates_1_25       63.3, 29.4      592        499.5    0            499.5
core_clk_gates_6_1        443.1, 62.9     384        497.1    0            497.1
core_clk_gates_1_24       74.6, 22.4      296        493.2    0            493.2
core_clk_gates_6_5        453.3, 60.8     240        517.4    1            474.9
core_clk_gates_0_28       57.9, 54.8      592        500.4    1            474.4
core_clk_tap_7            472.1, 43.2     927        472.0    1            433.8
core_clk_tap_1            108.9, 43.5     392        503.8    4            409.7
core_clk_tap_0            47.6, 43.7      312        499.3    4            402.6
core_clk_tap_5            350.5, 42.9     1,383      484.5    5            365.0
core_clk_tap_2            168.8, 41.3     1,188      492.4    6            353.9
core_clk_tap_4            289.4, 42.9     916        484.9    7            331.3
========================  ==============  =========  =======  ===========  ======

The balancing brings every branch to the latest one, so the insertion is the latest own latency
(about 500 ps). Ungated taps have 331 to 434 ps of their own.

Reading
-------

* **The gated branches at both ends set the insertion.** Gate drivers 6_1 to 6_5 (the point
  table, at x = 421 to 453 um) and gate drivers 1_24, 1_25 and 0_28 (at the west end, x = 58 to
  75 um) have 493 to 504 ps of their own latency. Below its gate tap (298 to 317 ps at the ends), a
  gated branch adds about 190 ps: the gate driver (a BUFx16f with up to 16 clock gates, 78 ps on
  6_3 with 43 fF), the ICGx3 (28 to 35 ps with its wire), and one or two levels of leaf buffers.
  An ungated tap adds about 110 ps for three levels of its local tree.
* **The point table's clock travels the channel twice.** From the east pin it runs west to the
  middle at x = 259 um (183 ps), then back east along the arm to gate tap 6 at x = 410 um (298 ps).
  On the way west it passes trunk_1 at x = 421 um at 79 ps, beside the table's gates.
* **The west end is the far end of the arm.** Its gate taps are reached at 310 to 317 ps, after
  the trunk and two arm stages.

What could bring it to about 400 ps
-----------------------------------

None of the following was tried. For the insertion to reach about 400 ps, the latest own latency
must come down to about 400 ps, at both ends at once:

1. feed the east end's gate tap and taps (6 and 7) from the trunk where it passes them, so that
   the point table's branch starts at about 80 ps and not 298 ps;
2. shorten the gated branches at the west end by about 90 ps. Ways to do this are one level
   fewer (gates straight on the gate tap), fewer gates on each driver, or the arm's wire on a wider
   rule or a less resistive layer;
3. judge it at the clock tree stage. The stage's own mean (490.7 ps on the sixth pass) was within
   0.3 ps of the routed figure.

The density miss sits in the point table's window (x = 421 to 431 um, y = 56 to 66 um). The same
report breaks that window down by the cells' centres. The symbol mapper's cells take 42.65 um2
(117 cells), the cells that drive a clock net 8.00 um2 (54 cells: clock gates, gate drivers, folded
leaves and delay cells), and the unnamed cells of synthesis, repair and hold buffering 13.73 um2
(106 cells). The clock cells there belong to the same branch, so a change to the branch also moves
the density figure.
