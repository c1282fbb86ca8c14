=============
Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had no part in
writing it. They worked concrete cases through the plan and reported the faults that they could show.
Findings R1 to R8 are fixed in the plan. Findings R9 to R16 were found afterwards by working further cases
through the plan. The fixes of R9, R11, R12, R13 and R14 are in the RTL, R10 and R15 are settled as
rules for the host and the integration, and R16 by the revised outline. Findings R19 to R24 come from a second review of
the plan, and their fixes are adopted in the RTL, with a directed bench run for each. Findings R25 to R27
come from a review of the plan's revision after the first full pass, and R28 to R32 from a review of the
changes that followed it (the outline, the point bank and the clock plan).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 188-byte TS packet arrives as 23 full beats and a last beat with tkeep 0x0F. The queue stored whole
       beats, so the packet took 192 bytes and every later packet slipped by 4 more bytes, which failed every
       CRC-8 check.
     - critical
     - tkeep is contiguous from byte 0, and dispatch packs valid bytes into full words through a residue
       register per stream.
     - packing
   * - R2
     - A core reset during word 100 of a 324-word table load. The scheduler cannot abort the packet, so word
       101 arrived first after the reset and was decoded as a packet header. A reply cut by either reset lost
       its TLAST or its head.
     - critical
     - The ingress side keeps an open-packet flag across a core reset and discards the rest of the packet,
       counted as dropped. Each crossing FIFO entry marks the first beat of a packet, and after a core reset
       the core half drops the words of a packet that began before the reset. A reply cut by a core reset is
       closed by an abort word, and an ingress reset drops the rest of a reply.
     - resets, cutrestart
   * - R3
     - At 180 lanes the limit is 4,000 cycles, but a rate 9/10 frame needs 3,645 cycles of BCH input and
       about 390 of readout, about 4,045 in all. Six parity macros (252 um) do not fit beside the 166.6 um
       table.
     - critical
     - LANES is 60 or 120, with a two-group input buffer. The worst case at 120 lanes is about 4,860 cycles
       (rate 3/5).
     - workload (encode_cycles), CI floorplan check
   * - R4
     - Eight streams on five code rates with APSK need 156 points against 128 registers, and the host cannot
       swap points at frame boundaries that it does not see.
     - major
     - Point sets live in the table memory and are copied into one of two register banks per frame. Every
       MODCOD field travels with the frame in its descriptor.
     - points, workload
   * - R5
     - An ingress reset of 200 ns lowered ``shaper_valid`` and removed about 106 symbols from a PLFRAME.
     - major
     - Only the core reset lowers ``shaper_valid``. The output carries on through an ingress reset.
     - resets
   * - R6
     - ``core_rst_n`` falls 0.1 ns after an ingress edge. The core is in reset from about 1.9 ns, but
       ``s_axis_tready`` fell only at 4.0 ns, so two words were accepted by logic in reset.
     - major
     - The core applies its reset only after the ingress side has lowered ``s_axis_tready`` and
       ``m_axis_reply_tvalid`` and acknowledged, or after 16 core cycles without an acknowledge.
     - reset_sweep
   * - R7
     - A pilot block after every 16 slots also follows slot 240 of an 8PSK frame, giving 22,230 symbols
       instead of 22,194 (32APSK 13,374 instead of 13,338).
     - major
     - floor((S-1)/16) pilot blocks, none after the last slot.
     - workload (frame lengths between ``shaper_sof`` marks)
   * - R8
     - The 1,524 SRAM inputs need 65 ps of hold at FF against about 28 ps of clock-to-output, which is 3 to
       4 buffers each, up to 450 um2 that the outline did not contain.
     - major
     - Each SRAM clock pin is tapped 40 ps ahead of the mean of its own registers, within 20 to 60 ps, and
       the outline is derived from the netlist with the growth that hold repair adds.
     - the clock tree stage's tap check (``flow/cts_sram.tcl``, fails outside 20 to 60 ps), FF hold-repair
       report, utilization script on the routed database, ``signoff run --only timing``
   * - R9
     - Stream 3 is disabled, and the host sends eight 150-byte packets to it and then the write that
       enables it. Six packets fill 112 words and 4 bytes, and the seventh would need 131 words of 128, so
       dispatch waits for space that nothing frees, with the enabling write behind it. The ingress is stuck
       until a core reset. FRAMER_ENABLE at 0, its reset value, does the same once both frame-buffer halves
       are full.
     - major
     - Dispatch waits for a full queue only while its stream is enabled and FRAMER_ENABLE is 1. Otherwise
       it drops the packet, returns the queue to its last commit, discards the rest of the packet up to
       TLAST and counts it in DROPPED_PACKETS. In the failing case packets 7 and 8 are dropped at their
       eighteenth beat, and the enabling write is processed.
     - stuckstream (stream 3 disabled) and stuckframer (FRAMER_ENABLE at 0 with both halves full), in the
       errors run
   * - R10
     - A REG_WRITE of three words changes MODCOD entry 1 from QPSK to 16APSK. The writes land at least two
       core cycles apart, and a frame scheduled between the format and point writes takes 16APSK with the
       QPSK point base, so labels 4 to 15 read whatever follows the four QPSK points.
     - major
     - Settled in the interface and the integration notes: a MODCOD entry in use is never rewritten. The host
       loads a free entry and moves the stream to it with one STREAM_CONTROL write, which the block applies
       whole at the next scheduling decision.
     - interface rule. No bench run plays a host that breaks it, since the outcome is then undefined.
   * - R11
     - A core reset pulse of the minimum 4 core cycles (3.8 ns) ends before the acknowledge, which takes
       about 8 ns (two ingress edges, the acknowledge register and two core edges). Because the core reset
       holds only while the request holds, the core is not reset, or for one cycle.
     - major
     - The reset controller runs every request that it has seen to completion. DRAINING always goes on to
       IN_RESET, after the acknowledge or the 16-cycle fallback, and IN_RESET lasts at least 8 core cycles
       and while the request holds. The case fails only in the plan's wording, and ``reset_control`` needs no
       change.
     - shortreset (4-cycle pulse in mid-traffic, then the first-cycle access), in the resets run
   * - R12
     - A 64APSK frame (64APSK exists only in DVB-S2X) needs an 8-bit PLS code of 128 or above, coded with a
       seventh Reed-Muller row and the header mapping of the DVB-S2X standard, section 5.5.2. MODCOD_PLS has
       7 bits and the header rule six rows, so every 64APSK frame, and every DVB-S2X code rate, goes out with
       a header that names another MODCOD.
     - critical
     - MODCOD_PLS has 8 bits. The framer adds the row 0x90AC2DDD for b0 and turns the PLSCODE symbols of
       codes of 128 and above a quarter turn, and codes below 128 go out as before. Bit 0 of MODCOD_PLS is
       the only pilot flag, and MODCOD_FORMAT has none.
     - plheader, in the cutpacket run (64APSK 4/5 and 7/9 header codes typed in from the standard), model
       self-test (code distances)
   * - R13
     - A core reset cuts a REG_READ reply of four registers after its header and three data words. The abort
       word 0xFFFFFFFF then stands in the place of the fourth data word with TLAST, so the reply has its
       full length and reads like a counter at saturation.
     - minor
     - Counters stop at 0xFFFFFFFE, so no register reads 0xFFFFFFFF and the host can tell the abort word
       from data (``config_regs``).
     - countstop, in the deposit bench (DROPPED_WORDS and DROPPED_PACKETS deposited near their end,
       stepped past it and read, then a read of four registers cut by a core reset)
   * - R14
     - Stream 0 sends 188-byte packets at 2 Mb/s (one every 0.75 ms) with a timeout of 1 ms, and stream 1
       runs at 1 Gb/s. The packets of stream 0 arrive within its timeout, so its frame keeps the only build
       slot. Stream 1 fills its queue in 8 us and stalls the ingress, and the frame ends 1 ms later, so the
       output sends about 1 ms of dummy frames while stream 1 waits.
     - major
     - Once the stream's queue has been empty for 4,096 consecutive cycles, the adapter ends the frame in
       the first further empty cycle in which another enabled stream is ready to be framed. The end
       flushes and pads like a timeout and is counted in TIMEOUT_FRAMES, and the timeout alone applies
       while no other stream waits. Ending at the first empty cycle was tried first and padded a frame of
       the backlog run, whose queues run empty for up to 165 cycles while the host serves the other
       streams. The bound lies above the longest such gap for 512-byte packets (about 1,150 cycles) and far
       below a host's timeout. A stream whose packets arrive just inside the bound still holds the build
       slot for a whole frame.
     - slowfast, in the backlog run
   * - R15
     - The ingress clock runs at 100 MHz during bring-up. The reset handshake then takes about 30 ns, but the
       fallback applies the core reset after 16 core cycles (15.2 ns), while ``s_axis_tready`` is still high
       and the ingress half of the FIFO is still being written.
     - minor
     - Settled in the integration notes: ``ingress_clk`` runs at 320 MHz or more, or is stopped, while
       ``core_rst_n`` is low.
     - reset_sweep (ingress clock stopped)
   * - R16
     - The planned strip of about 420 um is shorter than the south macro row, 86.4 + 168 + 168 = 422.4 um
       before any spacing.
     - minor
     - Superseded by the outline of 6:1, sized from the netlist. The core is 511.7 um long, the macro rows
       end where the 64 um east region starts, and a gap after the queue macros takes the rest.
     - CI floorplan check (aspect ratio, macro rows, utilization per region), ``make routed-check``
   * - R17
     - The first synthesis gives 80,691 cells at 60 lanes (16,138 flip-flops, 10,509 um2 of standard cells),
       not the planned 50,000. At 48% those cells and their scan flops need 25,425 um2 beside the 14,703 um2
       of macros, so a 70 um strip would be 590 um long, past the 422 um macro rows.
     - major
     - The planned size is now the measured one, the synthesis of the frozen RTL, which the specification
       tables by unit with the flip-flops of each unit explained by its function (section Size). The
       outline is sized from that netlist at the floorplan, as the 6:1 strip of R16 and R25.
     - ``make size`` beside the flow's synthesis report; floorplan check in CI
   * - R18
     - The mode adapter stages about one byte per cycle, so a 58,160-bit BBFRAME takes about 10,900 cycles
       to build, not the 910 of one word per cycle. With the encode time a frame is ready after about
       15,000 cycles, against 21,780 cycles for the shortest data frame (64APSK without pilots).
     - minor
     - No change for now: the output never waits while a stream has data, with a margin of 1.45 instead of
       three. A wider adapter is the fix if the margin is needed.
     - workload (output_cycles / output_symbols at most 2.0 with 64APSK frames back to back)
   * - R19
     - All eight streams are backlogged and the host sends their packets in turn. While one stream's frame is
       built, the other seven queues fill up, and the next packet to a full queue holds ``s_axis_tready`` low
       for every stream. The frame being built then gets no more data and is closed by its timeout, so most
       frames go out padded.
     - major
     - A new output ``s_axis_space[7:0]`` shows, per stream, room for a 512-byte packet and the words on their
       way. The host starts a packet to stream s only while bit s is 1, so a full queue no longer stalls the
       ingress. TIMEOUT_FRAMES (0x0025) counts frames closed by the timeout.
     - backlog
   * - R20
     - A stream sends one 188-byte TS packet and then goes quiet. Its last 4 bytes do not fill a word, stay
       in the residue register, and never reach a frame, so the frame ends by timeout with 184 bytes.
     - major
     - When the timeout expires with every committed word taken and no packet of the stream open, the
       adapter takes the residue bytes and the queue clears them. A queue that holds such bytes and no
       committed word makes its stream ready, so the bytes start a frame of their own, which the timeout or
       the early end closes. DFL is then a multiple of 8 bits.
     - residue, residueidle
   * - R21
     - An ingress reset arrives after 10 beats of a packet to a stream with UPL 1,504 bits. Unless the cut
       packet is rolled back to the last commit, words and residue alike, the later packets of the stream
       lose their place on the user-packet grid and fail their CRC-8 checks and SYNCD.
     - major
     - The cut packet is rolled back and counted in DROPPED_PACKETS. The host sends it again, and the stream
       carries on from the last commit.
     - cutpacket
   * - R22
     - A table load arrives while a frame that uses the same code table words or point set is being built.
       The frame is then encoded or mapped with a mix of old and new words that no model can predict.
     - major
     - RATE_WORDS_r (0x0308 + r) gives the size of each code table. A frame protects its code words until
       its encode is done and its point set until the point copy is complete. A table write into a protected
       word is not made and gets status 0x04 (BUSY), so the host sends the packet again later.
     - tablebusy
   * - R23
     - Five words have passed the ingress crossing, so both pointers stand at 5. The ingress clock is stopped
       and a core reset is applied by the 16-cycle fallback. The core side clears its read pointer while the
       ingress side keeps its write pointer and words, so the core replays the five words after the clock
       restarts, configuration writes included.
     - critical
     - After either reset, both crossings stay closed until both halves of both FIFOs have been cleared and
       each side has seen the other acknowledge. ``s_axis_tready`` and ``s_axis_space`` stay 0 until then.
     - stoppedclock (also ingress resets under read traffic)
   * - R24
     - A reply beat waits with ``m_axis_reply_tvalid`` at 1 and ``m_axis_reply_tready`` at 0 when a core
       reset comes. The quiesce lowers tvalid, so a beat that AXI4-Stream requires to stay is withdrawn.
     - major
     - The presented beat sits in an output register that only the ingress reset clears. It is delivered
       when tready rises, followed by the abort word 0xFFFFFFFF with TLAST if it lacked TLAST.
     - replyhold
   * - R25
     - The revised outline gives the east end 90 um of full height, 26% of the free area, for the mapper,
       the point table, the PL framer and the output registers, about 2,700 um2 of cells. The channel then
       holds at least 11,206 um2 of cells in 21,423 um2, 52.3%, denser than the first pass on less area.
     - major
     - The east region is sized by its contents at 48% (64 um for the third pass's 2,630 um2), and the rest
       of the length is a full-height gap after the queue macros. Utilization is held in each region.
     - floorplan check (utilization of the channel and east regions)
   * - R26
     - The revised outline is sized on 13,906 um2 of cells, which include the 384 point-table clock buffers and
       8,223 hold buffers of the third pass. The buffer fold, a smaller point table and the scan order remove
       700 to 1,100 um2, which would leave a fixed outline at 44 to 45% used.
     - minor
     - The outline is computed at the floorplan from the netlist being built, with the growth after placement
       measured on the previous pass. The die must stay within 45,000 um2.
     - ``make routed-check`` (utilization 46 to 50% in the routed database), the sign-off command's die area
       goal
   * - R27
     - An insertion target of 350 ps at SS is below what the strip allows. From the east pin to the west end
       is about 470 um, 152 to 173 ps on the best repeated M7 line, and a local tree like the ingress one
       measured 205.5 ps, so the west end needs at least 358 to 379 ps.
     - minor
     - The target is about 400 ps at SS, with the OCV on it budgeted.
     - insertion delay in ``make routed-check`` and in the clock tree stage's report
   * - R28
     - The SRAM clock tap of 40 ps is set at SS, but it is made of buffers and wire and shrinks to about 25 ps
       at FF. An SRAM input driven straight from a flip-flop then has 28 + 25 - 55 - 10 = -12 ps of hold at
       FF, where the specification claimed 3 ps to spare. About 1,500 inputs are driven that way.
     - major
     - The specification counts a hold buffer at such inputs, and the outline's growth allowance carries
       them. The tap stays 20 to 60 ps ahead at SS, which gives the read data the time back.
     - buffers at SRAM inputs in ``make routed-check``, hold at FF in the sign-off timing check, the
       clock tree stage's window check on every SRAM's lead
   * - R29
     - The revised outline was first sized from the pass that still had the 128-point table. The one-bank
       table removes about 635 um2 of mapper cells, so a 64 um east region would fall to 35 to 40% used,
       under the 40% placed and 46% routed floors.
     - major
     - The east region is sized at the floorplan from STRIP_EAST_AREA, the third pass's 2,630 um2 less the
       635 um2 that the mapper's own synthesis lost, and the core from the netlist being built.
     - floorplan check (utilization per region), ``make routed-check``
   * - R30
     - The specification set no limit on clock insertion, slew or skew, while its shaper budget of 518 ps at
       0.909 ns had to hold the port registers' insertion as well. At the first pass's 551 ps that leaves
       -33 ps before clock-to-output.
     - major
     - The specification states the targets (about 400 ps of insertion at SS, 60 ps of slew at TT). Port
       budgets count from the registers' mean clock arrival, and the integration notes give the insertion
       delay for the chip to balance.
     - insertion delay and port-register skew in ``make routed-check``, port budgets in the sign-off timing
       check
   * - R31
     - Some outline figures in the specification did not follow from their factors: the gap of 24.3 um
       against 511.7 - 422.4 - 64 = 25.3 um, and the die area from rounded sides.
     - minor
     - The rows are planned 1 um longer for the moves onto tracks, which the specification now says, and the
       figures are those that the floorplan stage prints.
     - floorplan stage log against the specification
   * - R32
     - The IR-drop section still divided the macro current by the old section bounds of 90, 170 and 170 um.
     - minor
     - The table uses the revised macro positions. The current per um changes little (0.53, 0.28 and
       0.41 mA per um).
     - static IR drop in the sign-off check

