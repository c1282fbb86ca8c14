Seventh pass: the mended RTL laid out again, both revisions
============================================================

Inputs
------

RTL of commit f72c29d, the new freeze. It mends two defects of the RTL of 8c97475: the rest of a
packet cut by a core reset, taken at the first edges of a restarted ingress clock, was dispatched as a
packet (``rtl/ingress_cdc.sv``), and a stream's bytes that no committed word followed were never framed
(``rtl/stream_queue.sv``, ``rtl/llucmajor_fec.sv``). The flow's inputs are those of the sixth pass,
unchanged. The shift mode's constraints hold the scan enable at the scan flops' SE pins instead of the
port (c02613f, 36fdc13), so that every clock gate passes the clock in the timer.

``make signoff`` ran from an empty build folder on a new machine, at c02613f for the flow stages, with
the pinned thread counts (8 for the stages, 14 for routing and the repair after routing), from 22:24 to
02:45 (4 h 21 min) UTC. The bench, countstop and mutation runs made alongside it slowed the detailed route.

Flow
----

.. list-table:: Base, stage by stage (setup at SS, hold at FF, in ps)
   :header-rows: 1
   :widths: 26 12 12 50

   * - Stage
     - Setup
     - Hold
     - Notes
   * - synthesis
     - n/a
     - n/a
     - 85,802 cells (21 SRAMs among them), 25,489 um2 with the SRAMs, 2 min
   * - placement
     - -17.4
     - n/a
     - estimate before the tree (TNS -40.7 ps); utilization 43.7%, 15,369 scan flops in 8 chains, 20 min
   * - clock tree
     - +1.64
     - +9.99
     - at placement parasitics; 2,007 hold buffers; mean core insertion 521.5 ps over 14,710 registers;
       SRAM clock pins 30.8 to 48.9 ps ahead of their registers; densest window 61.2%
   * - global route
     - +21.6
     - +10.0
     - after the repair on its own parasitics; no overflow, 932,679 um of wire, 13 min
   * - detailed route
     - +29.9
     - +7.4
     - 0 violations, 83 min; 4 slew misses, hold +18.8 / +14.4 at SS / TT
   * - repair after routing
     - +32.2
     - +7.2
     - 11 cells for the slew misses, the block routed again from its guides to 0 violations (55 min);
       hold +18.2 / +13.8 at SS / TT; SLVT 4.82%

The mend added 458 cells at synthesis against the sixth pass (85,344) and 10 flip-flops. Setup at the
routed stages is 8 to 10 ps less than the sixth pass's, and the densest window is lower, 61.2% after
the tree and 63.0% on the final database, where the sixth pass had 62.7% and 65.0%.

Own checks on the base's final database
---------------------------------------

* ``make routed-check``: floorplan check passed, utilization 46.8%, 88,898 cells, SLVT 4.82%, mean core
  insertion 528.9 ps at SS over 14,731 registers, port skew 20.9 ps (core) and 90.5 ps (ingress) at SS.
* Shift mode arrivals (``flow/report_shift_arrival.tcl``, new): 15,429 registers with a clock arrival
  and 0 without. With the shift SDC of 8c97475 on the same database, which holds ``scan_en`` at the port, the
  check fails (FLW-0072) with 7,371 registers with an arrival and 8,058 without, the first
  ``g_queue[0].u_stream_queue.commit_data[0]``.
* ``make scan-shift``: 15,369 flops in 8 chains, every chain passes.
* ``make fourstate``: passes (no control output unknown in 1,960 samples).
* ``make density``: passes, densest window 63.0% at x 26 to 36 um, y 56 to 66 um (the west end), none over 65%.

Sign-off of the base
--------------------

The first ``signoff run`` (at c02613f) failed two items, both from the shift mode, which now times the
registers behind the clock gates and the scan enable into the gates:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        35 of 36 items passed
            fail setup/shift/SS: -0.45402 ns (at least 0), scan_en to
            u_ldpc_encoder.u_readout.g_pair[51].u_pair_gate.u_icg/SE; 10 of 32658 endpoints miss

The scan enable's net reaches its flops through a chain of about 120 slew buffers, 6 ns long, which
no mode timed before, so the shift SDC's 4,000 ps budget for ``scan_en`` left too little of the 10 ns.
It now has 900 ps, the smallest budget that the shift mode's port rule allows. The port drives six SE
pins directly: the flow's port buffering skips an input held by case analysis, and the functional SDC
holds ``scan_en``. That is a layout miss, listed in ``signoff/pending`` until a layout buffers the port.
The run was stopped. The second run, at 36fdc13, met both in slack and recorded its figures
(``runs/signoff.csv``). It found one more failure, the clock slew at TT:

::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 73.558 ps (at most 60),
            u_symbol_mapper.u_point_table.g_entry[39].value[22]$_DFF_P_/CLK; 5 of 15429 pins over

A BUFx4f leaf below the gate of point table entry 39 drives ten flip-flops spread over 36 x 16 um
(x 426 to 462 um). The leaf sizing of the tree stage reported sink slews up to 74.2 ps at SS, and the
sixth pass's tree had 57.1 ps at TT. The item is listed in ``signoff/pending`` (row ``clocks:slew/*``;
a first row without the item's name matched nothing, so a third run failed on it). The fourth run, at
6e28382, without ``--record``:

::

    SIGNOFF OPEN llucmajor_fec (not signed off): 27 passed; open: clocks, electrical

.. list-table:: Base at 952 ps, sign-off command (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +32.2
     - +259.1
     - +340.2
   * - setup, shift
     - +433.7
     - +555.7
     - +625.4
   * - hold, func and shift
     - +18.2
     - +13.8
     - +7.2

IR drop 2.38% on VDD and 1.92% on VSS, workload power 193.6 mW (175.1 mW in the SRAMs), coverage
99.2% of lines and 98.4% of branches, mutants 93.3% in all and 90.0% in control logic. The four
survivors are those of 8c97475. The survivor that the new core-half resynchronization brought (the
ingress side's ``~discard`` stuck at 1) is killed by the bench run ``ingressstop``, added for it.

ECO to 1.10 GHz
---------------

The ECO rounds ran on the base's final database as scripted (``make eco-round1`` to
``make eco-round3``). At 909 ps the base had setup -10.8 ps at SS over 11 endpoints. Round 1 swapped
118 cells to SLVT in one pass and met setup, and rounds 2 and 3 found nothing to fix
(``runs/eco_rounds.rst``). ``make signoff``'s own ECO sign-off step stopped at its change bound,
because the base's first run had been stopped and left no report. The bound was written again from the
second run's report (4,444 cells, cecc385), and ``signoff run`` of the ECO configuration, at 6e28382,
with ``--record``, gave::

    SIGNOFF OPEN llucmajor_fec_eco (not signed off): 27 passed; open: clocks, electrical

with setup +6.4 ps at SS (+226.7 ps at TT, +314.0 ps at FF), hold +18.2 / +10.9 / +5.9 ps, 0 cells added
or moved and 118 resized, 10 of 10 frozen items unchanged, IR drop 2.42% and 1.95%, and 197.2 mW. The
project's own checks passed on the ECO's final database: the routed check (SLVT 4.95%, 15,429 registers
with a shift mode arrival), scan shift, the four-state simulation and density (63.0%).

``make views`` built the views of both revisions from these databases (88f736a). The two LEF abstracts
are identical, and ``make pin-table`` wrote the pin table again from the base's.

What failed or was not checked
------------------------------

* ``make signoff`` ended with "signoff: 2 of 11 steps failed": the base's first sign-off run, stopped
  by hand, and the ECO sign-off step, which found no report of it. Both were run again by hand as
  described above. The other nine steps passed.
* The unbuffered ``scan_en`` port (``electrical``, ``port_buffers``) is open on both revisions, so
  neither has SIGNOFF PASS.
* The mean core clock insertion rose from 490.4 to 528.9 ps at SS. The spine was not changed.
* The ingress port skew at SS is 90.5 ps, against 37.7 ps on the sixth pass. It is reported, not
  bounded.
