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
