First placement of the full design
==================================

The complete RTL was taken through synthesis, floorplan and placement by ``make place`` on four
threads. These are the first figures from the full design and the first outline derived from them.

Synthesis
---------

The first synthesis decides LANES by the cell count nearest 50,000. Both values were synthesized
from the same RTL, with the flow's settings and LANES given as a top-level parameter.

=====  ======  ======  ========================  =====================
LANES  Cells   Flops   Standard cell area (um2)  SLVT share of cells
=====  ======  ======  ========================  =====================
120    82,071  16,416  10,678                    9.9%
60     80,691  16,138  10,509                    9.6%
=====  ======  ======  ========================  =====================

The counts include the 21 SRAMs and about 15,500 buffers and inverters. Both are far above
the planned 50,000, and 60 lanes is the nearer one by 1,380 cells. The run below used the RTL's
default of 120, on RTL updated since those two syntheses (82,073 cells).

Outline
-------

``flow/floorplan.tcl`` sizes the strip from the synthesized netlist before the floorplan is made.
The width is set by the macro rows and the height by the utilization:

* The south row is the longest: four 128x64 queues (21.6 um each), four parity macros and four
  frame buffer macros (42.0 um each) give 422.4 um. One M5 pitch (0.048 um) is added for each of
  the 21 macros, which may move onto the tracks, so the core is 423.414 um wide.
* The standard cells are 11,007.9 um2, and 1,196.7 um2 more once the 16,372 plain flops become
  scan flops. At 48% they need 25,425 um2 of free core area.
* The macros cover 14,703.1 um2, so the core is (25,425 + 14,703) / 423.414 = 94.8 um tall,
  rounded up to 95.04 um (two rows).

The strip is therefore 423.4 x 95.0 um (4.46:1) with a 58.0 um channel, against the plan's
70 um (6:1) and 33 um. The plan's 70 um assumed 50,000 cells, or about 7,400 um2 at 48%.

Placement
---------

The first pass placed the design, but a check of the grid afterwards found the bottom VSS rail of
the first row above the south macros floating::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (1.3800 um, 18.9060 um) for VSS
    [WARNING PSM-0038] Unconnected shape on net VSS at (1.080um, 18.891um) - (424.494um, 18.909um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The SRAM grid's halo (1.0 um) cut the core's M5 straps 51 nm above that rail, too short to enclose
its via stacks, so pdngen dropped all 79 of them. The SRAM grid's halo is now 0.5 um, half the row
keep-out, and the flow checks the grid after the power grid is built (fixed instances) and again
after placement (every cell). Both checks pass on the second pass:
``[INFO PSM-0040] All shapes on net VSS are connected.``

The second pass took 30 minutes to placement on four threads (synthesis 4 min, floorplan 3 min,
global placement 10 min, resizing 5 min, detailed placement 6 min) and 2.5 minutes of reports. A
third pass on eight threads, after the SDC gave the clock ports a driver (below), made the same
database in 27 minutes from the floorplan on, so those steps gain little from more threads.

=========================================  ===============  ================
Figure                                     First pass       Second pass
=========================================  ===============  ================
Placed cells (no taps)                     76,428           76,440
Cell area (um2)                            11,871.1         11,861.7
Utilization of the core that macros leave  46.5%            46.4%
Setup WNS, SS (ps)                         +46.0            +39.8
Setup TNS, SS (ps)                         0                0
Hold WNS, FF (ps)                          -13.4            -12.9
Hold TNS, FF (ps)                          -4,157.2         -4,010.5
Supply nets connected                      VSS rail open    yes
Floorplan check                            passed           passed
=========================================  ===============  ================

The clocks are ideal, the parasitics are placement estimates and the SRAM timing is typical only
with a 10% derate, so every figure is an estimate. The worst setup path at SS runs from dispatch
to a stream queue's write handshake::

    Startpoint: u_config_unit.u_dispatch.queue_wr_keep[2]$_DFFE_PP_
    Endpoint: g_queue[6].u_stream_queue.wr_ready$_SDFF_PP0_
                 859.9   data arrival time
                 899.7   data required time
                  39.8   slack (MET)

Every hold miss is at an SRAM data input (``g_queue[7].u_stream_queue.u_ram.u_macro``, 47 ps of
arrival against 60 ps), which the clock tree step is to cover with useful skew and hold buffers.
The crossing bounds hold with 482 ps to spare. The 0.909 ns ECO target would leave about 3 ps on
the worst path.

Cells after placement are 69% RVT, 26% LVT and 4.7% SLVT. The 16,372 scan flops form seven chains
of 2,242 or 2,243 on ``core_clk`` and one of 672 on ``ingress_clk``, and the 44 synchronizer
flops stay plain and out of the chains.

Early sign-off
--------------

``signoff run --early`` on the placed database of the second pass passed lock, taps, exceptions
and constrained, and failed sdc on two counts::

    fail driver/func: core_clk, ingress_clk: no set_driving_cell for both edges, min and max
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns

The clock ports now get the same BUFx2 driver as the other inputs. The scan ports in both modes,
the functional ports in shift mode and the resets have no entry in the locked limits, so the
project's sign-off configuration needs its own port entries for them. With these four entries
added in a scratch copy of that configuration, the early run gave ``PASS sdc 23 of 23 items``
and SIGNOFF PARTIAL with nothing failed:

===============  ======  ==========  ==========  ========================
Ports            Modes   input_pct   output_pct  driver, load
===============  ======  ==========  ==========  ========================
``scan_*``       func    0, 40       0, 40       BUFx2_ASAP7_75t_L, 10 fF
``*_rst_n``      all                             BUFx2_ASAP7_75t_L
``*_clk``        all                             BUFx2_ASAP7_75t_L
``*``            shift   0, 9        0, 9        BUFx2_ASAP7_75t_L, 10 fF
===============  ======  ==========  ==========  ========================

The same copy named the run-time SRAM LEFs under each ``[[macro]]``.

Not run: clock tree, routing, the full ``signoff`` run, and any timing with propagated clocks.
