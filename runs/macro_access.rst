Turned SRAM pin access and supply
=================================

The strip turns every SRAM a quarter so that its pin edge faces the channel. Before the floorplan
was built on that, one macro of each size was routed in a small scratch design: one
``fakeram7_2048x39`` turned R90 along the north edge, one ``fakeram_256x64`` and one
``fakeram7_128x64`` turned R270 along the south edge, and 366 LVT flops driving or sampling every
signal pin. The core was 200 x 70 um with a 33 um channel, as in the strip. The power grid was the
flow's own ``flow/pdn.tcl``. Placement, global routing and detailed routing were plain OpenROAD
commands on 3 or 4 threads. The scratch design is not kept in the repository.

Pin access
----------

The first routing stopped in pin access::

    [WARNING DRT-0418] Term u_parity/rd_out[0] has no pins on routing grid
    [ERROR DRT-0073] No access point for u_parity/rd_out[0] (fakeram_256x64).
    [ERROR DRT-0073] No access point for u_queue/rd_out[0] (fakeram7_128x64).
    [ERROR DRT-0073] No access point for u_table/rd_out[0] (fakeram7_2048x39).

The pins are 24 nm squares on the macro's west edge in M4. Unturned (R0, MY) they are reached by
M4 wires in the preferred direction and pin access passes. Turned (R90, R270, MXR90, MYR90) they
lie along a horizontal edge, and the only access is a V4 via up to M5. Two causes were found in turn.

* The macro origin was arbitrary, so the pin centres were off the M5 and M4 tracks (DRT-0418).
  Each macro is now moved by less than one pitch so that its pin centres lie on M5 tracks in x
  and M4 tracks in y (``snap_pins_to_tracks`` in ``flow/strip.tcl``).
* On the tracks, every pin still had no access point. The M4 enclosure of ``VIA45`` is 46 nm long
  and the router takes no via that overhangs a macro pin. Removing all obstructions, or deepening
  the pins into the macro, did not help. Widening each signal pin to 48 nm along the edge did.

The flow therefore reads run-time copies of the three LEFs, written by ``flow/sram_lef.py`` into
``build/flow/lef``, in which each signal pin is 48 nm long along the edge instead of 24 nm. Size,
obstructions, supply pins and pin names are unchanged. The ASAP7 SRAM models have no layout, so
the copy describes the same macro. Sign-off must name the copies as the macros' LEFs.

Supply
------

With the LEF fixed, detailed routing ended at 152 violations after six iterations, all on M5 at the
pin edge of the two south macros::

    violation type: Metal Spacing
        srcs: net:u_parity_rd_out_8 net:VSS
        bbox = (23.4720, 17.7770) - (23.4950, 17.7970) on Layer M5

A core M6 strap crossed the macros 0.2 um from their pin edge, and the M4 to M6 via stacks that
join it to the macro's supply stripes left M5 pads beside the pins' own vias. The SRAM grid now
has M6 straps of its own, 2 um from the macro edge at a 5.4 um pitch. pdngen removes the core's
M6 straps over the macro where the SRAM grid has its own, so no stack lands near the pins.

Results
-------

===================================  ==============  =================  ==============
Run                                  Pin access      Router violations  Supply
===================================  ==============  =================  ==============
pins off the track grid              DRT-0073        not reached        connected
pins on tracks, original LEF         DRT-0073        not reached        connected
widened pins, core M6 over the pins  passes          152 (M5)           connected
widened pins, SRAM grid M6 straps    passes          0                  connected
===================================  ==============  =================  ==============

The last run routed 14,748 um of wire with 6,514 vias in 5 min 47 s. Every signal pin of the three
macros has a wire, ``check_power_grid`` finds every shape of VDD and VSS connected, and each macro
has V4 vias on both supplies (868 on the table macro, 165 on the 256x64 and 84 on the 128x64,
for each net).

Not checked here: the KLayout DRC deck, antenna rules (ASAP7 has none) and IR drop. The router's
own checker is the only DRC run on this design.
