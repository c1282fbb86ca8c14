Third pass: lower placement density, upper layers for global routing
====================================================================

The frozen RTL (commit 70611c5) with the flow scripts of commit 9dba731, which changed two things
against the second pass ("Second full pass: scan order by clock branch, routing from an empty
build"), both taken from the second pass's detailed route (46,980 violations after its first
iteration, 26,500 on M2 and 12,000 on M3, with M5 to M7 under 13% used in global routing):

* placement aims at a target density of 0.52 instead of 0.60 (``PLACE_DENSITY`` in
  ``flow/config.mk``), since the core less macros is only 46% full and the mapper's point table had
  packed into a hot spot;
* global routing takes 50%, 40% and 30% of M2, M3 and M4 away instead of the platform's 25%
  (``flow/route_pre.tcl``).

``make grt`` ran from synthesis, since the density setting sits in the synthesis inputs, on 8
threads (global routing on 14).

Placement
---------

82,321 placed cells (12,604.6 um2), 46.4% of the core less macros, with the same outline. The placed
timing estimate at SS with ideal clocks is worse than at 0.60, from ``3_place_timing.rpt``::

    worst slack max -58.1
    tns max -5252.5

against -13.5 ps and -65.9 ps in the first pass. The floorplan check passed, and
``signoff run --early`` on this placed database passed (placement, constrained, exceptions, sdc;
2.5 minutes).

Clock tree
----------

From the stage's log (``4_1_cts``, 13.7 minutes on 8 threads)::

    cts: 16235 core registers at 566.7 ps on average, SRAM clock pins aimed at 526.7 ps
    [INFO RSZ-0094] Found 1194 endpoints with setup violations.
    [INFO RSZ-0046] Found 4184 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8223 hold buffers.
    worst slack max 0.65
    worst slack min 9.75
    tns max 0.00

Setup and hold are met at placement parasitics after repair (hold with 9.75 ps of the 10 ps margin).
The SRAM clock leads on the registers' mean range from -23.6 to +50.8 ps; stream queues 0, 1 and 4
are clocked after the mean (FLW-0020).

Global routing
--------------

With the scan enable buffered first (``flow/route_pre.tcl``) and no repair in the stage, global
routing took 61 minutes (3,656 s on 14 threads), more than the second pass's 34, in three rounds of
extra iterations, and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              449411        277529           61.75%             0 /  0 /  0
    M3              737786        402382           54.54%             0 /  0 /  0
    M4              663293        347864           52.44%             0 /  0 /  0
    M5              881371        151539           17.19%             0 /  0 /  0
    M6              704530        129015           18.31%             0 /  0 /  0
    M7              707053         19604            2.77%             0 /  0 /  0
    Total          4143444       1327933           32.05%             0 /  0 /  0

Against the second pass, demand on M2 fell by 19% (342,737 to 277,529) and on M3 by 6%, and rose on
M4 to M6; the total rose by 6%, since spread cells need longer wires.

A side run on 3 threads routed the second pass's clock tree database (placed at 0.60) with the
same layer settings, to separate the two changes. It also ended with no overflow, and with less
demand than the third pass on every layer but M6::

    M2              449153        259303           57.73%             0 /  0 /  0
    M3              737786        377015           51.10%             0 /  0 /  0
    M4              663293        318626           48.04%             0 /  0 /  0
    M5              881371        145628           16.52%             0 /  0 /  0
    M6              704530        137102           19.46%             0 /  0 /  0
    M7              707053         32788            4.64%             0 /  0 /  0
    Total          4143186       1270462           30.66%             0 /  0 /  0

So the layer settings alone moved the load off M2, and the lower density added wire and cost about
45 ps of placed setup (-13.5 to -58.1 ps). Whether the lower density helps detailed routing around
the point table is known only from detailed routing, which started on this database at commit
228ddcc and had not finished when this record was written.

Detailed routing
----------------

Detailed routing of this database started on 14 threads. Its first iteration, against the second
pass's at the same points, from the two logs:

==========  ============================  ============================
Done        Second pass                   Third pass
==========  ============================  ============================
40%         10,317 violations, 9.7 min    7,514 violations, 7.5 min
70%         20,232 violations, 29.3 min   14,368 violations, 25.0 min
80%         27,427 violations, 47.0 min   19,507 violations, 43.8 min
90%         27,427 violations, 51.4 min   19,507 violations, 47.3 min
==========  ============================  ============================

The first iteration ended after 94 minutes with 35,748 violations, against 46,980 after 85 minutes
in the second pass (24% fewer). Its last tenth took 37 minutes, on one thread for most of it. By
layer and kind, from the stage's log (commit 92e2a4b, 14 threads)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    383      0    376      0     61      0     37      0
    EOL                  0   1494      0    249      0    248      0     53      0     18      0      7
    Metal Spacing      296    752      0   2130      0    978      0    363      0    217      0     38
    Recheck             34   6382      0   3923      0   1074      0    263      0     69      0     20
    Short                0   2222     92    591     28    688     34    251      9    158      6     35
    eolKeepOut           0   9519      0    895      0   1340      0    282      0    105      0     27

M2 still holds 20,370 of them (57%), mostly end-of-line keep-out (9,519) and markers left for
recheck (6,382); M3 has 7,788 (was 12,000).

The second iteration had reported 20% after 8 minutes. From then on openroad ran on one thread,
so one worker, one tile of the die, held the iteration; after 24 more minutes with no progress the
stage was stopped, as the second pass's had been at the same point. The stage was then bounded to
fewer iterations (``flow/route.mk``) and started again from ``5_1_grt.odb``. Its first bound,
``DETAILED_ROUTE_END_ITERATION = 1``, still runs the second iteration: the router's end iteration
counts from 0 and is the last one run.

With that bound (commit d42df91, ``flow/route.mk``), the first iteration ran again as before and
ended with the same 35,748 violations, and the second went on:

==========  ======================  ==========
Done        Violations              Elapsed
==========  ======================  ==========
10%         35,748                  3.2 min
20%         35,748                  8.0 min
30%         26,754                  35.5 min
50%         26,754                  49.2 min
60%         20,110                  71.7 min
70%         20,110                  76.3 min
90%         12,478                  109.5 min
==========  ======================  ==========

Between 20% and 30%, and again after 70%, openroad ran on one thread for over 20 minutes. A stack
sample (gdb, all threads) taken in the second stall showed the one busy thread in a router worker's
net set-up for maze routing (``FlexDRWorker::mazeNetInit`` under ``route_queue``), so a single tile
with many nets or shapes holds each iteration. The router writes its marker report, which would
place that tile, only when the stage ends; the stage had not ended when this record was written,
and it was stopped with the session.

