RTL check of the placed and routed databases
============================================

The sign-off run of commit 667f334 (sign-off command 1.6d) failed its ``rtl`` check on the final
routed database::

    fail registers: 2196 of 16857 registers' next states differ from the RTL: rate_base,
      u_bch_encoder.beat_index[0], ... and 2191 more
    note: 99 registers of the RTL have no partner: u_bch_encoder.out_count[0],
      u_mode_adapter.syncd[1], u_mode_adapter.syncd[0], build_desc[79], build_desc[78] and 94 more
    note: 62 registers of the final netlist have no partner: u_bch_encoder.out_count[0], ...

Its ``points.txt`` lists 1 register that differs (``rate_base``), 2,195 unmatched and 139
undecided. The undecided ones (86 bits of the BCH remainder, the CRC-8 registers, queue counters)
rest on the check's random runs and are not counted as failures.

Failing registers by cause
--------------------------

Every one of the 2,196 failing registers reads, in its own next-state logic or in the enable of its
clock gate, one of the 99 RTL registers without a partner. This was found by reading the RTL flat
in Yosys and following each register's fan-in to the registers that feed it. Each of the 99 was then
looked up in the synthesized netlist and in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 40 10

   * - RTL registers without a partner
     - Why the netlist has none
     - Failing readers
   * - ``u_config_unit.reg_write_addr`` (17 bits)
     - merged with ``u_config_unit.u_packet.reg_read_addr``, which loads the same ``item_addr``
     - 1,525
   * - ``u_config_unit.u_regs.rate_base`` (55 bits)
     - named at the top level in the RTL read, and it reads ``reg_write_addr``
     - 77
   * - ``u_ldpc_encoder.u_accumulator.seq_row_odd``, ``u_ldpc_encoder.entry_row_odd``
     - merged with another register that loads ``entry_row_odd``
     - 398
   * - ``u_bch_encoder.half_beat``, ``out_count``, ``parity_beats[3]``
     - ``half_beat`` merged with ``parity_beats[0]`` (both load Kbch bit 3), ``parity_beats[3]``
       replaced by a constant 1
     - 128
   * - ``build_desc[79:78]`` (Kbch bits 4 and 3)
     - merged with Kldpc bits 4 and 3, since 128, 160 and 192 are multiples of 32
     - 48
   * - ``u_ldpc_encoder.frame_q[0]``, ``u_symbol_mapper.u_point_copy.last_index[0]``,
       ``u_pl_framer.b_i[0]``, ``b_q[0]``, ``neg_amplitude[0]``, ``table_guard`` (4 bits)
     - merged with another register of the same next state
     - 47
   * - ``u_reset_control.state`` (3 bits), ``ingress_reset_previous``
     - the state machine recoded one-hot (5 bits in the netlist), the other merged
     - 13
   * - top bit of ``read_ptr`` and ``write_ptr`` in both crossing FIFOs
     - merged with the top bit of the Gray pointer, which is the same bit
     - 10
   * - ``u_mode_adapter.syncd[1:0]``
     - merged with ``syncd[2]`` (reset to 1 and loaded with 0 together)
     - 6

Synthesis merged these because ``opt_merge`` joins flip-flops with the same inputs, at word level
before mapping and again bit by bit after it, and ``fsm`` recodes state machines. The sign-off
command pairs such registers by function, and it did so on the floorplan database. It stopped doing
so once the scan chains were stitched into the placement that timing-driven global placement had
already repaired. Stitching alone passed, and so did the repaired placement with its chains cut, as
the databases below show. Flip-flop names were the
same in all of them (16,944, identical lists in the floorplan and final netlists), and every
``SE`` pin was on ``scan_en`` in every database up to the clock tree.

Fix
---

Synthesis now runs the project's own script, ``flow/synth.tcl``. It follows the platform flow's
steps but sets ``keep`` on every flip-flop from elaboration until the flip-flops are mapped to
library cells, and passes ``-nofsm``. No two RTL registers are then merged, and state machines keep
their RTL encoding. After mapping, ``keep`` is cleared and ``opt`` removes the flip-flops that
nothing reads (130 bits of the frame scheduler's ``half_desc`` would stay otherwise). Flip-flops with
a constant next state are still replaced by constants.

The synthesized netlist has 16,957 flip-flops instead of 16,944 (38 merged bits back and 25 state bits
fewer), 87,588 cells instead of 87,848 and 26,059 um2 instead of 26,055 um2. The
flow through placement ran on it (``make place``, 4 threads for synthesis and floorplan, 1 for
placement): 81,994 placed cells, 12,600.7 um2, 16,897 scan flops in 8 chains, floorplan check passed,
placed timing at SS with ideal clocks +34.0 ps setup and -12.6 ps hold (``3_place_timing.rpt``).

Results
-------

Each row is ``signoff run <copy of the configuration> --only rtl`` with ``files.odb`` pointed at the
database named, on 1 or 2 threads, about 16 to 19 minutes each.

.. list-table::
   :header-rows: 1
   :widths: 30 44 12 14

   * - Synthesis
     - Database
     - Not proved
     - Without partner
   * - merging (``1_2_yosys.v`` of 9dba731)
     - final routed database, in the sign-off run
     - 2,196
     - 99
   * - merging
     - the same database, rerun alone
     - 2,196
     - 99
   * - merging
     - the same, with ``SDFH*/SE`` held at 0 as well
     - 2,196
     - 99
   * - merging
     - floorplan (``2_floorplan.odb``)
     - 0
     - 0
   * - merging
     - floorplan, buffers removed and ports buffered as in global placement
     - 0
     - 0
   * - merging
     - floorplan, scan chains stitched
     - 0
     - 0
   * - merging
     - floorplan, buffers removed, ports buffered, chains stitched
     - 0
     - 0
   * - merging
     - global placement (``3_3_place_gp.odb``)
     - 2,197
     - 99
   * - merging
     - global placement with every ``SI`` pin disconnected
     - 0
     - 0
   * - merging
     - placement (``3_place.odb``), clock tree (``4_cts.odb``)
     - 2,197, 2,196
     - 99
   * - kept (``flow/synth.tcl``)
     - floorplan
     - 0
     - 0
   * - kept
     - global placement
     - 1
     - 1
   * - kept
     - placement
     - 1
     - 1
   * - kept
     - global placement, ``parity_beats[3]`` under ``[[retimed]]``
     - error
     - 

"Not proved" counts the registers that differ or are unmatched. Between 8 and 150 more are
undecided in every row and rest on the random runs, which found no difference where they ran. The
one register left with the fix is ``u_bch_encoder.parity_left[3]``, which loads ``parity_beats[3]``.
Synthesis ties that bit to 1, because every count loaded into ``parity_beats`` (8 to 13) has bit 3
set, while the RTL register holds an unknown value until its first load. Listing ``parity_beats[3]``
under ``[[retimed]]`` was tried on the globally placed database and ended in an error after 28
minutes, because the check's random cycles never start a BCH frame::

    error run: nothing behind [[retimed]] changed in the random cycles (u_bch_encoder.parity_left[3])

The configuration was left without it. The RTL of commit 8c97475 stores the count less 8, so the
constant bit is a constant in the RTL as well; the check has not yet run on a database built from it.

Fourth pass
-----------

``signoff run`` (1.6d) of a copy of the configuration with ``files.odb`` pointed at the fourth
pass's clock tree database (``4_cts.odb``, RTL 8c97475, synthesis by ``flow/synth.tcl``),
``--only rtl -j 1``, 140 s::

    PASS  rtl          6 of 6 items passed, 140 s
      registers: 15447 of 15447 registers' next states proved equal to the RTL
      clocks:    15418 of 15418 registers' clocks and edges proved equal to the RTL
      resets:    15418 of 15418 registers' resets and sets proved equal to the RTL
      macros:    1545 of 1545 macro inputs proved equal to the RTL
      outputs:   70 of 70 outputs proved equal to the RTL
      note: compared only with scan_en = 0

So with the flip-flops kept and the constant bit held as a constant in the RTL, the check proves
every register on a database with stitched chains, a repaired placement and the clock tree. The
routed and final databases have not been checked yet; the check runs again in ``make signoff``.

Not checked
-----------

The fixed flow was not run past placement, so the clock tree, routing, the ECO and the full sign-off
run on it are still to come, and the pending row stays until then. Gate-level simulation, ``equiv``
and ``structure`` were not run on the new netlist. The reason why stitched chains stop the command
from pairing merged registers in a repaired placement was not found: the chains do not change the
function with ``scan_en`` at 0, the synthesized and final netlists pass ``equiv``, and gate-level
simulation passes every bench run, so it was taken as a limit of the command's pairing and avoided
by keeping the names, not reported as a fault of the command.
