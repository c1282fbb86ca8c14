Timing ECO to 1.10 GHz on the signed-off base
=============================================

The ECO rounds read the final database of the sixth pass, signed off at 1.05 GHz at a2455bc, and
time it against ``constraints/llucmajor_fec_eco_func.sdc`` (909 ps, shaper budget 364 ps). Each round
ran with ``make eco-round1`` to ``make eco-round3`` at 8 threads, and ``make eco-finish`` took round
3's database to GDS in the flow's eco variant. The round table is ``runs/eco_rounds.rst``, written by
``make eco-record``. Timing in the table is the flow's own extraction at SS, TT and FF.

Where the base stands at 909 ps
-------------------------------

Round 0 is the base timed at the new clock: -2.9 ps over 6 endpoints at SS (TNS -10.4 ps), no
endpoint short by 10 ps or more, hold +25.5 ps at SS and +6.5 ps at FF. The worst paths all end in
the stream queues' residue registers::

    -2.9  u_mode_adapter.queue_flush[4]            -> g_queue[4].u_stream_queue.residue_data[7]
    -2.1  u_mode_adapter.queue_flush[4]            -> g_queue[4].u_stream_queue.residue_data[6]
    -2.0  u_mode_adapter.queue_flush[4]            -> g_queue[4].u_stream_queue.residue_data[4]
    -1.8  g_queue[4].u_stream_queue.read_ptr[3]    -> g_queue[4].u_stream_queue.residue_count[0]
    -1.5  u_config_unit.u_dispatch.queue_wr_keep[2] -> g_queue[0].u_stream_queue.residue_data[29]
    -0.1  u_mode_adapter.state[0]                  -> u_mode_adapter.idle_left[2]

The shortfall is a few picoseconds on short cones, and 95 cells sit on the failing paths, so the
first round swaps threshold voltage on those cones before any sizing or buffering is tried.

Round 1, first try: open nets after the swaps
---------------------------------------------

The first try swapped 62 cells on the paths of the 12 endpoints short of the 5 ps margin and reported
+6.7 ps of setup, but -11.7 ps of hold at SS on the scan hop from ``u_mode_adapter.queue_flush[4]``
(swapped from RVT to SLVT) into ``u_config_unit.u_regs.stage1_stream[12]``. The round's own session
timed the same hop at +47.4 ps after the swap. The extraction of the round's database held 89,035
nets against 89,204 in the base's, and the 169 missing nets were exactly those at the pins of the
swapped cells, clock leaf nets among them. A session that loaded the round's database found no wire
on any of them, while the base's database had one on each.

A probe session on the base showed the cause: after ``swapMaster`` every wire was still there, after
``detailed_placement`` too, and after ``global_route -end_incremental`` the nets of the swapped cell
had none. The global router's incremental mode, which each round starts in ``eco_begin``, takes the
wires off every net that an edit touched while it ran. The round routes again only nets whose pins
moved, so those nets stayed open, and the extraction timed them with no wire, which made the
flip-flop's clock to QN 52.0 ps instead of 87.2 ps. The repair after routing of the base is not hit,
since its route takes the wires off every net and routes the whole block again.

Fix: rounds 1 and 3 make their swaps before ``eco_begin``, and every round ends with
``check_wired_nets`` (``flow/eco_wires.tcl``), which fails when a net of two or more pins has no
wire. The check was run on both databases before the rerun::

    eco_round1.odb (first try): 169 nets with two or more pins have no wire, among them _000202_ ...
    6_final.odb (base):         every net with two or more pins has a wire

Rounds 1 to 3
-------------

Round 1 made the same 62 swaps (15 ``SDFHx1`` LVT to SLVT, the rest RVT or LVT logic to SLVT), undid
none for hold, and added or moved no cell. Its extraction equals the base's on all 89,204 nets (same
total wire capacitance, no net changed by 1%). Setup at SS is **+5.8 ps** with no failing endpoint,
hold is unchanged at +25.5 ps (SS) and +6.5 ps (FF), and SLVT is 5.34% of 87,808 cells. Rounds 2
and 3 found no path short of the 5 ps margin and changed nothing.

======================  ===========  ===========  ==========  ==========  ======  =============
Database                Setup SS     Failing SS   Hold SS     Hold FF     SLVT    Added, moved
======================  ===========  ===========  ==========  ==========  ======  =============
Base at 909 ps          -2.9 ps      6            +25.5 ps    +6.5 ps     5.27%   0
Round 1, first try      +6.7 ps      0            -11.7 ps    +1.7 ps     5.34%   0 (169 open)
Round 1                 +5.8 ps      0            +25.5 ps    +6.5 ps     5.34%   0
Rounds 2 and 3          +5.8 ps      0            +25.5 ps    +6.5 ps     5.34%   0
======================  ===========  ===========  ==========  ==========  ======  =============

Sign-off of the ECO database
----------------------------

``make eco-finish`` took round 3's database through the flow's finish and GDS steps with the ECO's SDC.
The first ``make signoff-eco`` gave SIGNOFF FAIL on two items alone::

    FAIL  power        3 of 4 items passed
            fail period/core_clk: the workload test=workload runs core_clk at 0.952 ns, and the mode
            func signs it off at 0.909 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed

The ECO's sign-off configuration now runs the workload with ``+period_ns=0.909`` (commit ee11826).
``signoff run --only power,ir`` then passed, and the whole ``make signoff-eco`` at ee11826 gave::

    SIGNOFF PASS llucmajor_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ==============================  ==============================
Figure                         Base, 952 ps (a2455bc)          ECO, 909 ps (ee11826)
=============================  ==============================  ==============================
Setup, SS                      +40.1 ps                        +5.8 ps
Hold, SS / TT / FF             +25.5 / +15.4 / +6.5 ps         +25.5 / +15.4 / +6.5 ps
Clock slew, TT                 57.1 ps                         57.1 ps
Cells resized, added, moved    n/a                             62, 0, 0 (bound 4,390)
Frozen items                   n/a                             10 of 10, 0 changes
Power, workload                193.3 mW                        196.9 mW (177.9 mW in SRAMs)
IR drop, VDD / VSS             2.38% / 1.92%                   2.42% / 1.95%
Routing, DRC, LVS, rtl         pass                            pass
=============================  ==============================  ==============================

The worst setup path at SS is now ``u_mode_adapter.queue_flush_room[2]`` to
``g_queue[0].u_stream_queue.residue_data[46]``. It had +6.6 ps in round 0, above the round's 5 ps
margin, so round 1 did not take it, and it ends at +5.8 ps after the swaps on the paths beside it. The project's own checks on the ECO database (``make routed-check-eco``,
``make scan-shift``, ``make fourstate`` and ``make density`` with the ECO database) gave: utilization
46.6%, SLVT 5.34% of 87,808 cells, the same insertion and port skew as the base, scan shift through all
8 chains and the four-state reset simulation pass, and the density check fails on the same window as
the base's, 65.0% at the point table.

``make signoff`` for both revisions at e13ecbd
-----------------------------------------------

``make signoff`` ran at e13ecbd in the same build folder, where every base stage was up to date and
the ECO rounds ran again because their record script had changed. Both command runs passed, and
every own check passed but the two density checks::

    SIGNOFF PASS llucmajor_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llucmajor_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 2 of 11 steps failed

The rounds repeated their figures exactly (round 1: 62 swaps, +5.8 ps at SS, hold +6.5 ps at FF), and
the density check gave 65.0% at x 421 to 431 um, y 56 to 66 um on both final databases.

``signoff run --release`` then ran on each configuration in the same build folder, with the flow
inputs of e13ecbd::

    SIGNOFF PASS llucmajor_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llucmajor_fec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run: ``make signoff`` from a clean checkout. A clean-checkout run was started at d976d65 and
stopped in detailed routing once the first ECO sign-off had shown that the configuration of that
commit fails power, since the run could not have passed.
