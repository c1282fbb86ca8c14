Second full pass: scan order by clock branch, routing from an empty build
=========================================================================

The frozen RTL (commit 70611c5) was taken through the flow again from an empty ``build/``, by
``make signoff`` in one working checkout. The run was started at commit 5f48fab and stopped twice
between stages to change what came next (below); each restart took up the stages whose inputs had not
changed from their content-hashed stamps, so synthesis, floorplan, placement and the clock tree each
ran once. Synthesis, floorplan, placement and the clock tree ran on 8 threads, routing on 14.

=====================  ========  =============================================================
Stage                  Minutes   Commit of its scripts, and what changed from the first pass
=====================  ========  =============================================================
synthesis, floorplan   7.3       5f48fab; unchanged
placement              15.8      5f48fab; scan flops of one clock net and 20 um window stitched
                                 one after the other (``flow/scan_stitch.tcl``)
clock tree             13.4      5f48fab; unchanged
global route           34.4      4fd0304; the stage's own repair_design and repair_timing
                                 skipped (``flow/route.mk``)
detailed route         below     4fd0304; 12 iterations at most, 14 threads
=====================  ========  =============================================================

Placement
---------

Placement gave the same cell count, area and outline as the first pass (82,151 placed cells,
12,590 um2, 46.4% of the core less macros); the scan order differs. The netlists were not
compared. The floorplan check passed, and ``signoff run --early`` on the placed database passed
(sdc, constrained, exceptions, placement), in 3.0 minutes::

    PASS  sdc          23 of 23 items passed, 178 s
    figures: timed_endpoints=71302 exceptions=14 excepted_endpoints=564 max_delays_ns=0.9

The scan shift simulation (``make scan-shift``) on the clock tree database passed all eight chains
(16,884 flops, 2,517 cycles, 309 s).

Clock tree
----------

See "Clock tree and SRAM clock taps", section "With scan chains stitched by clock branch": 3,866
hold endpoints before repair against nearly every scan input before, 7,865 hold buffers against
16,160, and hold met at placement parasitics (+8.8 ps, 10 ps margin asked). Four SRAMs are clocked
24 to 36 ps after the registers' mean.

The routed-database report (``flow/report_routed.tcl``) was run once on this database, with
placement parasitics in place of the final SPEF, to prove the script; it had never run before, and
called a procedure that did not exist. Its figures at that stage::

    clock corner port_registers min_ps mean_ps max_ps skew_ps
    core_clk slow 29 601.9 618.5 644.9 43.0
    core_clk fast 29 351.5 368.1 390.7 39.2
    ingress_clk slow 680 220.0 234.0 261.7 41.7
    ingress_clk fast 680 121.7 129.8 149.4 27.7
    cells 92944 lvt 23526 rvt 65228 slvt 4190 slvt_pct 4.51
    sram_input_buffers 1067

Global routing
--------------

The first attempt of this pass (commit 57e153e) routed with no overflow, then spent its time in the
stage's own repair_design with global-route parasitics: each net it touched sent the incremental
global router back over the congested channel around the mapper's point table, at about 4 minutes
for every 1,000 of the 96,000 nets (about 130 minutes projected). It was stopped after 25 minutes of
repair. The stage now skips its own repair (``SKIP_INCREMENTAL_REPAIR``): setup and hold were
repaired after the tree, the scan enable is still buffered before global routing (1,255 buffers),
and setup is repaired again after detailed routing by the ECO stage. The second attempt (commit
4fd0304) took 34.4 minutes, of which 6.1 were pin access and 24.6 the global route itself::

    [INFO GRT-0096] Final congestion report:
    Total          4675304       1248417           26.70%             0 /  0 /  0

Detailed routing
----------------

Detailed routing started on 14 threads. Its first iteration was 90% done after 51 minutes with
27,427 violations, at 34 GB resident::

    Completing 80% with 27427 violations.
        elapsed time = 00:46:59, memory = 34008.07 (MB).
    Completing 90% with 27427 violations.
        elapsed time = 00:51:21, memory = 33686.44 (MB).
    [INFO DRT-0199]   Number of violations = 46980.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    543      0    334      0     66      0     32      0
    EOL                  0      0   2271      0    649      0    348      0     51      0     12      0      9
    Metal Spacing      277      0   1103      0   3310      0   1043      0    342      0    179      0     35
    Recheck             32      0   6989      0   4542      0   1106      0    175      0     46      0     10
    Short                0      1   4203    211   1382     39    876     48    164      7    126      1     14
    eolKeepOut           0      0  11946      0   2174      0   1837      0    327      0     93      0     27
    [INFO DRT-0267] cpu time = 12:54:43, elapsed time = 01:24:36, memory = 33090.82 (MB), peak = 36349.67 (MB)

The first iteration took 85 minutes. The second had done 20% after 11 minutes and had not reported
30% after 28, so at this rate the stage would have run for many hours more, and it was stopped.
Global routing had left the upper layers nearly empty::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              677402        342737           50.60%             0 /  0 /  0
    M3              962839        427911           44.44%             0 /  0 /  0
    M4              742109        285392           38.46%             0 /  0 /  0
    M5              881371         87179            9.89%             0 /  0 /  0
    M6              704530         88003           12.49%             0 /  0 /  0
    M7              707053         17195            2.43%             0 /  0 /  0

More than half of the violations (26,500) are on M2 and 12,000 on M3. The next pass (commit
9dba731) places at a target density of 0.52 instead of 0.60, since the point table packed into a hot
spot while the core less macros is only 46% full, and global routing takes 50%, 40% and 30% of M2,
M3 and M4 away instead of the platform's 25%, to send longer nets to M5 to M7. Global and detailed
routing became stages of their own, so that a stopped detailed route starts again from the saved
global route.
