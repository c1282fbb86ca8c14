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
