Clock tree and SRAM clock taps
==============================

The clock tree stage was worked out on the placed database of commit 9d1f34e (60 lanes, 77,875
cells after the tree), before the second review's RTL changes, with the tree builder's output
timed at SS with placement parasitics. The deciding runs are below. The stage then ran on the
frozen RTL (see "First full pass to GDS").

Gated branches
--------------

The stock call clustered the 237 clock gates on a tree of their own and gave each gate its own
subtree. Registers behind the large gates (LDPC readout, group buffer) came out about 310 ps after
the free ones::

    335.13  646.59 latency
            311.46 skew

With ``-balance_levels`` the core clock's registers lay between 530 and 586 ps, with the mean
near 545 ps. The ingress clock's registers are at about 210 ps. The insertion delay is long
because the clock enters at the east end of a 425 um strip.

SRAM clock taps
---------------

The SRAM clock pins are taken off the net before the tree is built and joined to the free part
of the register tree afterwards, aimed 40 ps ahead of the registers' mean arrival (design review
R8). Three ways of joining were tried.

==================================================  ==================================================
Joining                                             Result
==================================================  ==================================================
SRAM pin on the nearest buffer output, by arrival   up to 237 ps late: far taps bring long, loaded wires
SRAM pin on a buffer input net, nearest 12 taps     up to 126 ps late, and the correction rounds diverge
Own BUFx12 beside each SRAM, tap on a buffer input  leads from -34 to +70 ps (15 of 21 ahead of the mean)
==================================================  ==================================================

The free tree hardly reaches the west end of the strip, where the stream queues' registers are
all behind clock gates, so queues 0 to 2 find no early tap nearby and come out 4 to 15 ps after
the registers' mean. The flow keeps the best of three rounds for each SRAM, warns for each SRAM
clocked after the mean, and leaves the rest of their hold to repair.

Repair after the tree
---------------------

With the SDC read again (port budgets from the registers' mean), setup repair resized 10 cells
and hold repair inserted 9,346 buffers (3.5% more area) for 9,418 endpoints, most of them scan
inputs of neighbouring flops and SRAM inputs. Slack at placement parasitics then was +0.4 ps
setup at SS and +7.1 ps hold (10 ps margin asked).

On the frozen RTL
-----------------

The same stage on the placed database of commit 70611c5 (82,151 cells) gave these figures, from
its log (``4_1_cts``, 16.5 minutes on 8 threads)::

    cts: 16235 core registers at 565.0 ps on average, SRAM clock pins aimed at 525.0 ps
    cts: round 3, SRAM clock pins within 36.8 ps of the target
    [INFO RSZ-0032] Inserted 16160 hold buffers.
    worst slack max -0.87
    worst slack min -29.74

=====================================  =============================  ============================
Figure                                 Dry run (9d1f34e)              Frozen RTL (70611c5)
=====================================  =============================  ============================
SRAM clock lead on the registers       -34 to +70 ps, 15 of 21 ahead  -8.7 to +51.3 ps, 19 of 21 ahead
Setup after repair (SS, placement RC)  +0.4 ps                        -0.9 ps
Hold after repair (FF, placement RC)   +7.1 ps                        -29.7 ps
Hold buffers                           9,346                          16,160
=====================================  =============================  ============================

Hold repair stopped with RSZ-0064 on the scan input of a queue read pointer, where each buffer it
added gained nothing, after it had spent most of its buffers there without moving the total.
Setup repair took the worst path from -109.7 ps (the stream queues' new flush path) to -5.8 ps
before hold repair, and -0.9 ps after it.

The scan enable was still unbuffered after the tree, with 16,332 loads, because the functional SDC
holds it at 0 and repair skips a net under case analysis. The global route stage now frees it and
repairs it, which inserted 1,249 buffers.

Not done: the taps were not tried with a second buffer level for the west queues, and hold
buffers were not counted per SRAM.

With scan chains stitched by clock branch
-----------------------------------------

The same stage ran again at commit 5f48fab, which stitches the scan flops of one clock net and one
20 um window one after the other (``flow/scan_stitch.tcl``). Placement was the same as before (82,151
cells, 12,590 um2, 46.4%) but for the scan order. From the stage's log (``4_1_cts``, 13.4 minutes on
8 threads)::

    cts: 16235 core registers at 536.9 ps on average, SRAM clock pins aimed at 496.9 ps
    cts: round 3, SRAM clock pins within 68.1 ps of the target (u_ldpc_encoder.g_parity[2].u_ram.u_macro)
    [INFO RSZ-0046] Found 3866 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7865 hold buffers.
    worst slack max -1.32
    worst slack min 8.77

=====================================  ============================  ============================
Figure                                 Location order (70611c5)      By clock branch (5f48fab)
=====================================  ============================  ============================
Hold endpoints before repair           not recorded                  3,866
Hold buffers                           16,160                        7,865
Hold after repair (FF, placement RC)   -29.7 ps                      +8.8 ps
Setup after repair (SS, placement RC)  -0.9 ps                       -1.3 ps
SRAM clock lead on the registers       -8.7 to +51.3 ps, 19 of 21    -36.3 to +64.4 ps, 17 of 21
=====================================  ============================  ============================

Hold repair now ends with every endpoint met at placement parasitics. The SRAM taps came out worse:
stream queues 0, 1 and 7 and LDPC parity memory 2 are clocked 24 to 36 ps after the registers' mean
(FLW-0020), since the tree builder placed its buffers differently around the new scan order, and
none of the 24 taps nearest each of them is early enough. Their inputs' hold is left to repair.
