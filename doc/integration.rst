=========================
Llucmajor-FEC integration
=========================

Llucmajor-FEC is delivered as a hard block, one instance per carrier channel, placed between the channel's
packet scheduler and its pulse shaper. It is a strip about 6 times as wide as it is tall, whose long north
and south edges abut the neighbouring channels. The ports, packets and registers are specified in the
interface specification, and the design in the specification.

The block is handed over in two revisions of one netlist. The base revision is built for 1.05 GHz. The
ECO revision is made from the base's routed database by rounds of timing ECO for 1.10 GHz.
The ECO changes only cell sizes, threshold voltages and buffers, so both revisions have the same logic,
ports, pins, outline, macros, power grid and clock tree, and the same integration notes apply to both
except where a value is given for each.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 16 14 32 38

   * - Revision
     - Core clock
     - Functional SDC
     - Sign-off configuration
   * - base
     - 1.05 GHz (952 ps)
     - ``constraints/llucmajor_fec_func.sdc``
     - ``signoff/llucmajor_fec.toml``
   * - ECO
     - 1.10 GHz (909 ps)
     - ``constraints/llucmajor_fec_eco_func.sdc``
     - ``signoff/llucmajor_fec_eco.toml``

Both revisions share the scan shift SDC, ``constraints/llucmajor_fec_shift.sdc``.

Status
======

Both revisions were laid out from the RTL frozen at commit f72c29d, in the ninth pass
(``runs/ninth_pass.rst``), and are signed off with SIGNOFF PASS by ``make signoff`` at 02ab749. The base
has setup +33.0 ps at SS and hold +4.8 ps at FF at 952 ps. The ECO revision is made from the base's
final database by threshold voltage swaps alone (143 cells to SLVT, none added or moved), with setup
+9.1 ps at SS and hold +4.8 ps at FF at 909 ps.

Release 1.0 (tag ``v1.0``) is the earlier layout of the RTL of 8c97475, with SIGNOFF PASS for both
revisions (``runs/release.rst``). That RTL has the two defects that f72c29d mends, and its shift mode
did not time the registers behind the clock gates.

Every figure of a run, such as slack, area, utilization, power and IR drop, comes from the runs table in
``runs/`` and holds only for the run that it names. The SRAM views are typical only, so timing and power
figures that involve the macros are estimates. The rules that the design review leaves to the host and to
the chip (findings R10 and R15) are given below.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 26

   * - Port
     - Source
     - Frequency
     - Relation
   * - ``core_clk``
     - DAC sample clock divided by eight, outside the block
     - 1.05 GHz (base), 1.10 GHz (ECO), 100 MHz in shift
     - asynchronous to ``ingress_clk``
   * - ``ingress_clk``
     - packet scheduler
     - 500 MHz, 100 MHz in shift
     - asynchronous to ``core_clk``

The block has no divider and no PLL. The shaper interface is timed against ``core_clk`` at the block's
registers, so the shaper must take the same divided clock, or a phase of it that the chip's timing accounts
for, and not the DAC clock with an enable. The ingress and reply interfaces are timed against
``ingress_clk``, and the scheduler must use that clock. Every path between the two clocks inside the block
goes through its crossings, which its SDC bounds to 900 ps.

The clock tree is built from the ``core_clk`` pin on the east edge along the strip, and from the
``ingress_clk`` pin on the west edge. Its insertion delay is carried in each revision's Liberty models.
On the base's final database the mean insertion delay over all registers is 422.0 ps at SS and 240.1 ps
at FF on ``core_clk``, and 214.1 ps and 108.7 ps on ``ingress_clk``. At the port registers it is 427.6 ps
and 224.9 ps on ``core_clk`` (skew 21.7 ps and 14.2 ps) and 213.9 ps and 108.5 ps on ``ingress_clk``
(skew 38.7 ps and 29.8 ps) (``make routed-check`` on the ninth pass's base). The ECO keeps the clock tree, so the ECO
revision's insertion differs from the base's only by the extraction of the nets that it routes again.

Port budgets
============

The budgets below are the delays outside the block. They count from the mean clock arrival at the
registers of the block, so a chip that times the block with its Liberty model sees them as stated. The
drivers and loads are those assumed at sign-off.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Interface
     - Clock
     - Base, in and out
     - ECO, in and out
     - Driver and load assumed
   * - ingress and replies (``s_axis_*``, ``m_axis_reply_*``)
     - ``ingress_clk``
     - 900 ps
     - 900 ps
     - ``BUFx2_ASAP7_75t_L``, 10 fF
   * - shaper (``shaper_*``)
     - ``core_clk``
     - 380.8 ps (40%)
     - 364 ps (40%)
     - ``BUFx2_ASAP7_75t_L``, 10 fF
   * - scan chains 0 to 6
     - ``core_clk``
     - 380.8 ps
     - 364 ps
     - ``BUFx2_ASAP7_75t_L``, 10 fF
   * - scan chain 7
     - ``ingress_clk``
     - 900 ps
     - 900 ps
     - ``BUFx2_ASAP7_75t_L``, 10 fF

In the ``shift`` mode both clocks have a 10 ns period. The ingress and reply ports keep 900 ps, the shaper
ports and the scan data ports have 4,000 ps, and ``scan_en`` has 900 ps against ``core_clk``, into the clock
gates. ``core_rst_n`` and ``ingress_rst_n`` are asynchronous and reach only the first stage of their
synchronizers, within 900 ps of the pin. The minimum input and output delay is 0 ps on every port, so the
block's hold checks at its ports hold for any chip delay that is not negative.

The inside of the block takes the rest of the period. At 1.10 GHz the shaper interface has
909 - 364 - 27 = 518 ps inside the block, and the ingress interface 2,000 - 900 - 60 = 1,040 ps, as the
specification derives.

Resets
======

``core_rst_n`` and ``ingress_rst_n`` are active low and asynchronous at the pins, and each is synchronized
inside its own domain. They may be asserted and released in any order, and either may be pulsed alone in
operation. The minimum pulse is 4 cycles of the domain's own clock with that clock running. No port
accepts a transfer while the logic behind it is in reset.

A core reset runs as a sequence. The core first has the ingress side lower ``s_axis_tready`` and stop
presenting reply beats, and it resets itself once the ingress side has acknowledged, or 16 core cycles
after its request if the ingress clock is stopped. The core reset then holds for at least 8 core cycles and
while ``core_rst_n`` is low. Both crossing FIFOs are cleared, and the crossings reopen once both sides have
acknowledged each other.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - Ingress reset alone
     - Core reset alone
   * - stream queues, frames, registers and counters
     - kept
     - cleared, with FRAMER_ENABLE at 0
   * - ingress port
     - ``s_axis_tready`` low until the crossings reopen, the packet in transfer ended as dropped
     - ``s_axis_tready`` low until the crossings reopen, the rest of a cut packet discarded up to TLAST and
       counted as dropped
   * - reply port
     - a reply in transfer abandoned without TLAST, pending replies discarded
     - a presented beat stays until taken, and a cut reply is closed by one abort word with TLAST
   * - symbol output
     - carries on, with dummy frames when no codeword is ready
     - ``shaper_valid`` low, and the output silent until the host sets FRAMER_ENABLE again

The interface specification gives the bound within which ``s_axis_tready`` rises again after each reset
with both clocks running (Resets, Core reset and Ingress reset), and each port's state during both resets.

While ``core_rst_n`` is low, ``ingress_clk`` must run at 320 MHz or more or be stopped (finding R15).
The core quiesces the ingress side before it resets itself, and it falls back to resetting itself after
16 core cycles without an acknowledge, which a slower ingress clock cannot give in time.

Bring-up
========

After both resets have ended, the host brings the block up with configuration packets (TDEST 8). Every packet
returns a reply whose status must be 0.

#. Wait for ``s_axis_tready``.
#. Read ID and BUILD (REG_READ of two words at 0x0000) and check ID 0x4C464543 and the LANES field.
#. Load the LDPC tables of the code rates in use and the point sets with TABLE_WRITE, keeping the LDPC words
   and the point words apart.
#. Write RATE_BASE of each rate slot in use.
#. Write the MODCOD entries in use (format, point base, column permutation and PLS code).
#. Write PL_SCRAMBLE_X, AMPLITUDE, SF_LENGTH and SF_HEADER if they differ from their reset values.
#. Write each stream's MATYPE, UPL, SYNC and timeout, and then its STREAM_CONTROL with the enable bit set.
#. Write CONTROL with FRAMER_ENABLE set, and SUPERFRAME_ENABLE if superframes are wanted.
#. Start the stream data, each packet of stream s in a cycle where ``s_axis_space[s]`` is high.

FRAMER_ENABLE must be set and the streams enabled before stream data is sent. A packet that finds its
queue full while its stream is disabled or FRAMER_ENABLE is 0 is dropped and counted in DROPPED_PACKETS
(finding R9). A MODCOD entry that a stream uses is never rewritten (finding R10). It is changed by loading
a free entry and moving the stream to it with one STREAM_CONTROL write.

Packet scheduler
================

``s_axis_space[s]`` is high while the queue of stream s can take a packet of 512 bytes on top of every word
already on its way to it. The packet scheduler must start a packet for stream s (TDEST 0 to 7) only in a
cycle where ``s_axis_space[s]`` is high, and then hold the beat valid until it is accepted even if the bit
falls. A stream packet of at most 512 bytes sent this way never stalls the ingress. Packets of 513 to
1,008 bytes are accepted but can stall the whole ingress while their queue is full. Configuration packets
and TDEST 9 to 15 do not depend on ``s_axis_space``. The bits are low during either reset and until the
crossings reopen after it.

Pins
====

The long north and south edges carry no pins. The pins sit on the west and east edges, within the span of
the central channel between the macro rows, on M4. The positions below are those of the base's LEF
abstract (``make views-base`` on the final database of the ninth pass, die 502.47 x 86.4 um), where y
counts from the south edge. The ECO keeps every pin, and its sign-off holds the pins and their order to
the base's final database, so the two revisions have the same pins.

In short, the west edge holds ``ingress_clk`` (y 66.924), ``ingress_rst_n`` (y 40.716), ``s_axis_*``,
``m_axis_reply_*``, ``scan_en``, ``scan_in`` and ``scan_out``, 141 pins from y 18.924 to 67.500 um. The east
edge holds ``core_clk`` (y 18.924), ``core_rst_n`` (y 40.332) and ``shaper_*``, 30 pins from y 18.924 to
53.292 um. Each port is listed below.

.. include:: pins.rst

The ingress side of the block therefore faces the scheduler and the shaper side faces the shaper, and no
signal of the block crosses a neighbouring channel.

Power
=====

The supply nets are ``VDD`` and ``VSS``. Their pins are the block's M9 straps, 24 shapes for each rail in
the LEF abstract, which cross the strip at a regular pitch along its whole length, and the chip grid must
connect to them over the whole length. Signals route on M2 to M7. The grid uses M1 and M2 rails, M5 and M6
straps, and M7, M8 and M9 straps for distribution.

The static IR drop inside the block is held within 3% of the supply on each rail, 21 mV at the typical
0.70 V, measured from the M9 pins. It counts 6 mW for each of the twelve 256x64 macros, 4 mW for each of the
eight 128x64 macros and 9 mW for the 2048x39, 113 mW or 161 mA in all, plus the standard cells at the power
of the workload run. In a hierarchy the drops of the levels add, so the block takes 3% of the chip's budget
for itself, and the chip's grid down to the block's M9 pins must stay within what is left of the chip's
budget. On the base's final database the block's own drop is 2.38% (16.6 mV) on VDD and 1.92% (13.4 mV) on
VSS, both worst at the queue 1 macro near the west end, at 193.7 mW (the ninth pass's sign-off run at
02ab749).

Scan
====

Scan is full scan with eight chains. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by
``ingress_clk``, on ``scan_in[k]`` and ``scan_out[k]``. In the ``shift`` mode both clocks run at 100 MHz and
``scan_en`` is high. Every clock gate is open while ``scan_en`` is high. In functional operation ``scan_en``
must be held low, and ``scan_in`` may be left at any static value. The chain lengths are given by the
netlist of each revision. The SRAM macros are not on the chains.

The shift SDC holds the scan enable at 1 by case analysis at the SE pins of the scan flip-flops, not at the
``scan_en`` port. OpenSTA, the flow's timer, passes no clock edge through a clock gate whose SE pin is held by
case analysis, so a case analysis at the port would leave every register behind a clock gate untimed. At the
clock gates ``scan_en`` is an ordinary input, and every register has a clock arrival in the ``shift`` mode.
The check of the routed database (``make routed-check``) reports the registers with and without a clock
arrival in that mode and fails if any has none.

Hand-off views
==============

``make views`` builds the views of both revisions from their final databases, ``make views-base`` and
``make views-eco`` each one. They are written to ``build/views/base`` and ``build/views/eco``. Each timing
model and each SDC is written in a session of its own with one corner loaded. The models are written from
the functional SDC without its driving cells, since the chip gives its own drivers.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - File
     - Content
   * - GDS
     - ``llucmajor_fec.gds``
     - layout of the block
   * - LEF
     - ``llucmajor_fec.lef``
     - abstract with size, pins and routing obstructions
   * - Liberty
     - ``llucmajor_fec_SS.lib``, ``llucmajor_fec_FF.lib``
     - timing model at the slow and the fast corner, functional mode
   * - Netlist
     - ``llucmajor_fec.v``
     - final Verilog netlist, with scan chains and clock gates, without physical-only cells
   * - SPEF
     - ``llucmajor_fec_SS.spef``, ``llucmajor_fec_TT.spef``, ``llucmajor_fec_FF.spef``
     - extracted parasitics of each sign-off corner, which are equal because ASAP7 has one set of
       extraction rules (the TT file is a copy of the SS one)
   * - SDC
     - ``llucmajor_fec_func.sdc``, ``llucmajor_fec_shift.sdc``
     - constraints of each mode, written out whole from the mode's own SDC at SS with the clock tree built,
       so the shift SDC holds the SE pins of the scan flip-flops and not ``scan_en``

The SDCs name the port budgets against the clock pin of the register nearest the mean clock arrival at SS.
A chip-level timing run with the models times the paths between the block's port registers and the chip,
while a flat run with the netlist and SPEF also covers the paths inside the block.

The models give each port's setup and hold against the edge at the block's clock pin, so they include the
block's own insertion delay, which they also carry as clock tree path arcs. At SS the largest hold
requirement is 311.5 ps on the shaper inputs (``shaper_ready``) and 106.0 ps on ``s_axis_*`` (194.3 ps and
77.3 ps at FF), because data from the chip must not change until the clock has reached the registers
inside. The two revisions' models at SS are identical, and at FF they differ in one value, by 0.06 fs.

.. list-table:: Views made
   :header-rows: 1
   :widths: 14 16 70

   * - Revision
     - Commit
     - Database
   * - base
     - 02ab749
     - final database of the ninth pass (``make views-base``), SIGNOFF PASS
   * - ECO
     - 02ab749
     - final database of ECO round 3 on that base, finished by ``make eco-finish``
       (``make views-eco``), SIGNOFF PASS

The two LEF abstracts are identical. The views are built into ``build/`` and are not kept in the
repository.

Open items
==========

* The mean core clock insertion at SS is 422.0 ps against the specification's target of about 400 ps.
* The ECO's change bound is 4,426 cells, 5% of the 88,534 placed cells in the base's sign-off report.
  The ECO added and moved none.
* The ECO keeps the base's 28.6 ps setup uncertainty, which the locked limits require, rather than 3% of
  909 ps (27.3 ps).
* The ECO's frozen check holds the logic, ports, pins, outline, clock tree and the grid layers above M7.
  The macros and the grid on M1 to M7 are not judged by it.
