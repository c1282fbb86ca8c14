=======================
Llucmajor-FEC interface
=======================

The block has three interfaces. The packet scheduler writes stream data and configuration packets into the
64-bit ingress stream and reads one reply per configuration packet from the 32-bit reply stream, both on
``ingress_clk``. The pulse shaper takes one symbol per transfer from the shaper interface on ``core_clk``.
This document specifies what is seen at these ports. The symbol content of PLFRAMEs, dummy frames and
superframe headers is defined in the PL framing and superframing sections of the specification.

Ports
=====

The top level has one parameter, ``LANES``, which is 60 or 120 (default 60). Every input is sampled and
every output changes on the rising edge of the clock given.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 6 6 13 7 46

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ingress_clk``
     - in
     - 1
     -
     - west
     - ingress clock, 500 MHz
   * - ``ingress_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - ingress reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``ingress_clk``
     - west
     - ingress data, byte j in bits 8j+7 to 8j
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``ingress_clk``
     - west
     - valid bytes of the beat, contiguous from byte 0
   * - ``s_axis_tlast``
     - in
     - 1
     - ``ingress_clk``
     - west
     - last beat of a packet
   * - ``s_axis_tdest``
     - in
     - 4
     - ``ingress_clk``
     - west
     - 0 to 7 stream, 8 configuration, 9 to 15 dropped
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``ingress_clk``
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``ingress_clk``
     - west
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_space``
     - out
     - 8
     - ``ingress_clk``
     - west
     - bit s high when a packet for stream s may start
   * - ``m_axis_reply_tdata``
     - out
     - 32
     - ``ingress_clk``
     - west
     - reply word
   * - ``m_axis_reply_tlast``
     - out
     - 1
     - ``ingress_clk``
     - west
     - last word of a reply
   * - ``m_axis_reply_tvalid``
     - out
     - 1
     - ``ingress_clk``
     - west
     - reply word valid
   * - ``m_axis_reply_tready``
     - in
     - 1
     - ``ingress_clk``
     - west
     - reply word taken when high with ``m_axis_reply_tvalid``
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - west
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - west
     - scan chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``ingress_clk``
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - west
     - scan chain outputs
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - core clock, DAC sample clock divided by eight
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - east
     - core reset, active low
   * - ``shaper_i``
     - out
     - 12
     - ``core_clk``
     - east
     - in-phase component, two's complement
   * - ``shaper_q``
     - out
     - 12
     - ``core_clk``
     - east
     - quadrature component, two's complement
   * - ``shaper_sof``
     - out
     - 1
     - ``core_clk``
     - east
     - first symbol of a PLFRAME, dummy frames included
   * - ``shaper_sosf``
     - out
     - 1
     - ``core_clk``
     - east
     - first symbol of a superframe header
   * - ``shaper_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - symbol valid
   * - ``shaper_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - symbol taken when high with ``shaper_valid``

The ingress and reply ports have 900 ps of input and output delay outside the block. The shaper ports have
40% of the core period outside the block (364 ps at 1.10 GHz). Outputs other than the valid, ready and
marker signals are meaningful only while their valid is high.

Ingress stream
==============

A beat is transferred on a rising edge of ``ingress_clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are
both high. Beats of one packet carry one TDEST, and packets are not interleaved, so a new packet starts only
after the TLAST beat of the previous one. Byte j of a beat is ``s_axis_tdata[8j+7:8j]``, byte 0 is first in
time, and within a byte the MSB is first.

``s_axis_tkeep`` is contiguous from byte 0 (0x01, 0x03, 0x07 and so on up to 0xFF), and only a TLAST beat
may have fewer than eight bytes. For another value the block takes as many bytes, counted from byte 0, as
tkeep has bits set. That case is a host error and is not tested. A tkeep of 0 is also a host error, and
with TLAST it ends the packet as a dropped packet. On configuration packets (TDEST 8) every beat is a full
64-bit word with tkeep 0xFF.

TDEST 0 to 7 carry the byte stream of that stream. A stream packet holds at most 1,008 bytes. For a
packetized stream (UPL not 0) every AXI packet is exactly one user packet of UPL/8 bytes. For a continuous
stream (UPL = 0) TLAST has no meaning beyond making the packet's bytes available to framing. The block
checks neither rule, and a longer packet is a host error. A stream's bytes are framed in 64-bit words, each
available to framing once the packet that completes it has ended. Bytes at the end of a packet that do not
complete a word go out in a frame of their own stream, which the timeout or the early end closes short (see
Register map), unless a later packet completes their word first.

TDEST 8 carries configuration packets. TDEST 9 to 15 are dropped. Each dropped word is counted in
DROPPED_WORDS, and each such packet is counted in DROPPED_PACKETS at its TLAST.

``s_axis_tready`` is low while the ingress crossing FIFO is full, while either reset holds the ingress
stream (see Resets), and while dispatch waits. Dispatch waits when the queue of the current stream packet is
full while that stream is enabled and FRAMER_ENABLE is 1, and when the configuration unit cannot hand a
reply over. Words are dispatched in arrival order, so such a wait holds every later word, configuration
packets included.

A stream packet that finds its queue full while the stream is disabled or FRAMER_ENABLE is 0 does not wait,
because nothing would empty the queue. It is dropped: its words already in the queue are removed, the rest
of it up to TLAST is accepted and discarded, and it is counted once in DROPPED_PACKETS. Complete packets
already in the queue stay there. A queue is full when it stores 128 words in its SRAM, committed or not.
Once a packet has ended, its first complete word moves into the queue's head register, so a stream from
which framing takes nothing holds 129 words, 1,032 bytes in whole words, plus up to seven bytes that do not
yet fill a word. For example, eight 150-byte packets sent to a disabled stream from reset fill 112 words
and 4 bytes with the first six, the seventh and eighth are dropped at their eighteenth beat, and a
configuration packet sent behind them is processed.

``s_axis_space[s]`` is high while the queue of stream s can take a packet of 512 bytes on top of every word
already on its way to it. The packet scheduler keeps the following rule, so that no stream queue ever holds
``s_axis_tready`` low.

* The first beat of a packet with TDEST s (0 to 7) is presented only in a cycle where ``s_axis_space[s]`` is
  high. It then stays valid until it is accepted, as usual, even if the bit falls in the meantime.
* A stream packet that must never stall the ingress holds at most 512 bytes. Packets of 513 to 1,008 bytes
  are accepted but can stall the ingress while their queue is full.

Packets with TDEST 8 to 15 do not depend on ``s_axis_space``. The bits are low while the ingress side is in
reset, while a core reset is requested or applied, and until the crossings accept words again after either
reset. A bit that has fallen rises again once framing has read enough words from its queue.

Configuration packets and replies
=================================

A configuration packet is a 64-bit header word followed by payload words.

.. list-table:: Configuration header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - opcode
   * - 55:48
     - tag, returned in the reply
   * - 47:32
     - count
   * - 31:16
     - 0 (not checked)
   * - 15:0
     - address

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 14 38 40

   * - Opcode
     - Name
     - Payload
     - Reply data
   * - 0x01
     - REG_WRITE
     - count words, bits 31:0 of word i to register address + i
     - none
   * - 0x02
     - REG_READ
     - none
     - count words, registers address to address + count - 1
   * - 0x03
     - TABLE_WRITE
     - count words, bits 38:0 of word i to table word address + i
     - none
   * - 0x04
     - TABLE_READ
     - none
     - 2 x count words, for each table word bits 31:0 and then {25'b0, bits 38:32}

Payload bits above those used are ignored. Every packet gets exactly one reply, and replies leave in packet
order. A reply is a header word followed by its data words, with TLAST on the last word, or on the header
when there is no data. The reply of every packet, write or read, is sent after the packet's TLAST. A count
of 0 is legal and gives a reply with no data.

.. list-table:: Reply header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - opcode of the packet
   * - 23:16
     - tag of the packet
   * - 15:8
     - status
   * - 7:0
     - 0

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0x00
     - ok
   * - 0x01
     - unknown opcode. The packet is discarded up to its TLAST, whatever its count and length, and the reply
       has no data.
   * - 0x02
     - an address out of range. A write item is ignored, a read item reads 0, and the other items act
       normally. A write to a read-only register is ignored with this status.
   * - 0x03
     - length error. TLAST came before count payload words, or payload words followed the count words or a
       read header. Extra words are ignored, writes already made stand, and a read still returns count
       words.
   * - 0x04
     - busy. A TABLE_WRITE item named a word that a frame in flight still reads. That item is not written,
       and the other items act normally.

When several codes apply the highest one is returned. Writes take effect in order, one per payload word.
Table addresses are 11 bits, so an item above word 2,047 is out of range. Register addresses do not wrap
either, so an item past 0xFFFF is out of range. A register address that is not in the register map is out of
range, and unused register bits read 0 and ignore writes.

Up to two frames are in flight, and each protects the table words that it still reads. Its LDPC words,
RATE_WORDS_r words from RATE_BASE_r of its rate slot, are protected from its scheduling decision until its
LDPC encode is done. Its point words, 2^m words from MODCOD_POINTS_m, are protected from its scheduling
decision until its point set has been copied into the mapper. The copy starts when the frame is encoded and
the frame ahead has finished mapping, which is a few symbols before that frame ends, and it is complete by
the end of the frame's own PLHEADER. A TABLE_WRITE item inside a protected range makes the packet busy. The
host sends a packet answered with status 0x04 again, whole and unchanged, once the frames that use those
words have passed. Items that were written the first time are written again with the same values, which is
harmless. Register writes and table reads are never busy.

The protection of the LDPC words reaches only as far as RATE_WORDS_r, so for each rate slot in use it must
be at least the number of words that hold the slot's entries (half the entry count, rounded up). At its
reset value of 0 no LDPC word is protected.

Register map
============

Registers are 32 bits wide. A register not given a reset value resets to 0, and every register is reset by
the core reset only. Counters are 32 bits, stop at 0xFFFFFFFE and are cleared only by a core reset. No
register reads 0xFFFFFFFF and the high word of a table read is at most 0x7F, so a reply word 0xFFFFFFFF with
TLAST is always the abort word of a cut reply.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 9 21 6 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4C464543
     - identification
   * - 0x0001
     - BUILD
     - RO
     - 0x00100878
     - [7:0] LANES (0x78 for 120, 0x3C for 60), [15:8] streams (8), [23:16] MODCOD entries (16)
   * - 0x0010
     - CONTROL
     - RW
     - 0
     - [0] FRAMER_ENABLE, [1] SUPERFRAME_ENABLE
   * - 0x0011
     - PL_SCRAMBLE_X
     - RW
     - 0x00001
     - [17:0] initial x state of the PL scrambler, bit k = x(k) (0x00001 is code 0)
   * - 0x0012
     - AMPLITUDE
     - RW
     - 0x5A8
     - [11:0] amplitude A of PLHEADER, superframe header, pilot and dummy symbols (1,448)
   * - 0x0013
     - SF_LENGTH
     - RW
     - 0x958BC
     - [19:0] superframe length in symbols (612,540)
   * - 0x0014
     - SF_HEADER
     - RW
     - 0
     - [7:0] SOSF Walsh-Hadamard row, [11:8] SFFI
   * - 0x0020
     - FRAMES_SENT
     - RO
     - 0
     - data PLFRAMEs sent
   * - 0x0021
     - DUMMY_FRAMES_SENT
     - RO
     - 0
     - dummy PLFRAMEs sent
   * - 0x0022
     - DROPPED_WORDS
     - RO
     - 0
     - words with TDEST 9 to 15
   * - 0x0023
     - DROPPED_PACKETS
     - RO
     - 0
     - packets with TDEST 9 to 15, packets ended by a reset of either domain, and stream packets dropped
       at a full queue
   * - 0x0024
     - ENCODE_CYCLES_MAX
     - RO
     - 0
     - [15:0] largest encode time since reset, in core cycles
   * - 0x0025
     - TIMEOUT_FRAMES
     - RO
     - 0
     - data frames whose data field was ended short by an empty queue, by the stream timeout or by the
       early end
   * - 0x0028 + s
     - CRC_ERRORS_s
     - RO
     - 0
     - user packets of stream s whose first byte was wrong

.. list-table:: Stream registers (s = 0 to 7)
   :header-rows: 1
   :widths: 14 22 6 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0100 + 8s
     - STREAM_CONTROL_s
     - RW
     - [0] enable, [7:4] MODCOD entry
   * - 0x0101 + 8s
     - STREAM_MATYPE_s
     - RW
     - [15:0] MATYPE-1 (bits 15:8) and MATYPE-2 (bits 7:0)
   * - 0x0102 + 8s
     - STREAM_UPL_s
     - RW
     - [15:0] user packet length in bits, 0 for a continuous stream
   * - 0x0103 + 8s
     - STREAM_SYNC_s
     - RW
     - [7:0] SYNC byte
   * - 0x0104 + 8s
     - STREAM_TIMEOUT_s
     - RW
     - [23:0] core cycles that the stream's queue may stay empty before its frame is ended while no other
       stream waits

.. list-table:: MODCOD registers (m = 0 to 15)
   :header-rows: 1
   :widths: 14 22 6 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0200 + 8m
     - MODCOD_FORMAT_m
     - RW
     - [2:0] modulation, [6:4] rate slot, [9:8] BCH t code, [23:16] q
   * - 0x0201 + 8m
     - MODCOD_POINTS_m
     - RW
     - [10:0] table word of the point of label 0
   * - 0x0202 + 8m
     - MODCOD_COLUMNS_m
     - RW
     - [17:0] column permutation, 3 bits per label bit, label bit k in bits 3k+2 to 3k
   * - 0x0203 + 8m
     - MODCOD_PLS_m
     - RW
     - [7:0] PLS code b0 to b7 as sent, b0 in bit 7 and the pilot flag b7 in bit 0

.. list-table:: Rate registers (r = 0 to 4)
   :header-rows: 1
   :widths: 14 22 6 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0300 + r
     - RATE_BASE_r
     - RW
     - [10:0] table word that holds the first entry of rate slot r
   * - 0x0308 + r
     - RATE_WORDS_r
     - RW
     - [11:0] number of table words that hold the entries of rate slot r

Addresses 0x0105 + 8s to 0x0107 + 8s and 0x0204 + 8m to 0x0207 + 8m are out of range, as are 0x0002 to
0x000F, 0x0015 to 0x001F, 0x0026, 0x0027, 0x0305 to 0x0307 and 0x030D upwards.

The modulation code is 0 for QPSK, 1 for 8PSK, 2 for 16APSK, 3 for 32APSK and 4 for 64APSK (m = 2 to 6 bits
per symbol). The BCH t code is 0 for t = 8, 1 for t = 10 and 2 for t = 12. A frame on MODCOD entry m has
Kldpc = 64,800 - 360q, Kbch = Kldpc - 16t and a data field of at most Kbch - 80 bits. The supported codes
have q from 18 to 135, and a larger q is a host error. Modulation codes 5 to 7 and t code 3 are host errors.

MODCOD_PLS holds the 8-bit PLS code of the DVB-S2X standard (Part 2: DVB-S2 Extensions, section 5.5.2),
which the framer sends in the PLHEADER of every frame of the entry. A DVB-S2 code is written with bit 7 at
0, the 5-bit MODCOD in bits 6:2 and TYPE in bits 1:0. A DVB-S2X code is written as its own 8-bit value,
for example 194 for 64APSK 4/5 (8+16+20+20APSK) without pilots and 195 with them. Bit 0 is the pilot flag,
and it alone decides whether the frames of the entry carry pilot blocks. The PLHEADER coding is given in
the PL framing section of the specification.

A data frame takes its stream's bytes until its data field is full. While the stream's queue offers no
byte, the frame is ended short in two ways, whichever comes first:

* by the timeout, after STREAM_TIMEOUT_s consecutive core cycles without a byte, and at once for a timeout
  of 0;
* by the early end, after 4,096 consecutive core cycles without a byte, in the first further such cycle in
  which another enabled stream has a byte available to framing.

A frame ended short also takes the stream's last bytes that do not fill a word, as far as they fit, unless
a packet of the stream is partly received. It is then padded. Both ends are counted in TIMEOUT_FRAMES.
Cycles in which a word refills the head of the queue after the previous word was taken are not counted, and
another stream's bytes are seen a few cycles after the packet that makes them available has ended.

An enabled stream whose queue holds only bytes that do not fill a word, with no packet partly received, is
scheduled like a stream with a word. Its frame finds no word and is ended short by the timeout or the early
end, with those bytes in its data field (DFL 40 for 5 bytes), and it is counted in TIMEOUT_FRAMES. This also
applies to bytes that a frame ended short could not take and to bytes left over when a frame was filled.
If a packet of the stream starts after the frame was scheduled and is still partly received when the frame
ends, the frame carries no data (DFL 0), and the bytes go out in a later frame with that packet's bytes.

For example, stream 0 sends a 188-byte packet every 0.75 ms with a timeout of 1 ms, and stream 1 has bytes
queued. Each frame of stream 0 then ends about 4,100 core cycles after its last byte instead of waiting for
the next packet, and the next frame is stream 1's.

Table memory
============

The table memory is 2,048 words of 39 bits and holds LDPC address tables and constellation points.

.. list-table:: LDPC entry word
   :header-rows: 1

   * - Bits
     - Content
   * - 17:0
     - entry 2i
   * - 35:18
     - entry 2i + 1
   * - 38:36
     - unused

.. list-table:: LDPC entry
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0
     - parity row r = x mod q
   * - 16:8
     - column shift s = x div q (0 to 359)
   * - 17
     - 1 on the last entry of its 360-bit group

Here x is a parity address of the first bit of the group, as listed by the standard for the code. A rate
slot's entries start at entry 0 of word RATE_BASE_r, and each group starts right after the previous group's
last entry, which may be in the upper half of a word. The groups are in order of the information bits.
RATE_WORDS_r gives the number of words that the slot's entries take.

A point word holds one constellation point, with I in bits 23:12 and Q in bits 11:0, both two's complement
and within -2047 to 2047. The point of label L of MODCOD entry m is at word MODCOD_POINTS_m + L. The
LDPC words and the point words must not overlap, so entries/2 + points must not exceed 2,048 words.

Bit and byte order
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Order
   * - AXI bytes
     - byte j of a beat is ``tdata[8j+7:8j]``, byte 0 first in time
   * - Bits in a stream byte
     - MSB first, so the MSB of byte 0 of a stream is the first bit of its data field
   * - User packets
     - counted from the first byte of a stream after a core reset
   * - BBHEADER fields
     - MATYPE, UPL, DFL, SYNC, SYNCD, CRC-8, each MSB first
   * - Codeword
     - BBFRAME, BCH parity, LDPC parity, bit 0 first
   * - Symbol label
     - label bit k (k = 0 is the MSB) of symbol i is codeword bit 2i + k for QPSK, and codeword bit
       perm[k] x 64,800/m + i otherwise, with perm[k] the 3-bit field k of MODCOD_COLUMNS
   * - Configuration words
     - one AXI beat each, bits as in the tables above
   * - Reply words
     - one beat each, table words as low part then high part

Output
======

A symbol is presented on ``shaper_i`` and ``shaper_q`` with ``shaper_valid`` high and stays until a rising
edge of ``core_clk`` with ``shaper_ready`` high. After each transfer ``shaper_valid`` is low for at least one
cycle, so with ``shaper_ready`` held high exactly one symbol is sent every two cycles. ``shaper_ready`` may
be low for any time, and the output then waits without losing symbols.

``shaper_sof`` is high with the first symbol of every PLFRAME, dummy frames included. ``shaper_sosf`` is high
with the first symbol of every superframe header. Both are meaningful only with ``shaper_valid``.

While FRAMER_ENABLE is 0 nothing is sent. The bit is checked at PLFRAME boundaries, so a frame in progress
completes. At each PLFRAME boundary the framer sends the next data frame if one is ready, and a dummy
PLFRAME otherwise. Data frames leave in the order in which they were scheduled. FRAMES_SENT and
DUMMY_FRAMES_SENT count each PLFRAME once it has been sent.

Resets
======

Each domain has its own reset. Both are asynchronous at the port and synchronized inside, and both may be
asserted in any order and overlap. The minimum pulse is 4 cycles of the domain's own clock, and that clock
must run during the pulse unless stated otherwise below. The core clock must also run during an ingress
reset. No port accepts a transfer while the logic behind it is in reset. The bounds below follow from the
depth of the reset synchronizers and the entry and restart handshakes.

After either reset both crossings stay closed until both FIFOs have been cleared for that reset and the two
sides have acknowledged each other. Until then ``s_axis_tready`` and ``s_axis_space`` are low and no word
reaches the core, and no word held in a FIFO before the reset is delivered after it.

Core reset
----------

When ``core_rst_n`` falls, the core first has the ingress side lower ``s_axis_tready`` and stop
presenting new reply beats, and resets its own logic only after the ingress side has acknowledged. If the
ingress clock is stopped, the core resets 16 core cycles after its synchronized request without an
acknowledge. Once started, the sequence runs to completion, and the core reset then holds for at least
8 core cycles and while ``core_rst_n`` is low. A pulse of the minimum 4 core cycles therefore resets the core
as fully as a longer one.

A reply beat already presented when the request reaches the ingress side stays on the port, with
``m_axis_reply_tvalid`` high and the same data and TLAST, until ``m_axis_reply_tready`` takes it, which may
be during or after the core reset. The acknowledgement does not wait for it. Once the core reset is
applied, no ``s_axis`` handshake completes, and the only ``m_axis_reply`` handshakes are that beat and,
after the crossings have reopened, the abort word.

The core reset clears the stream queues, the frames in construction, in the buffer and in output, the
registers and counters, and both crossing FIFOs. The table memory is not reset and keeps its words through
either reset. Complete packets accepted at ``s_axis`` that had not been dispatched are lost without being
counted, and packets whose reply had not started get no reply.

With both clocks running, the crossings reopen and ``s_axis_tready`` rises at most 8 core cycles plus 4
ingress cycles after ``core_rst_n`` rises, or 20 core cycles plus 8 ingress cycles after it falls, whichever
is later. If a packet was cut by the reset (some beats accepted, not its TLAST), the ingress side accepts and
discards the rest of it up to TLAST, and the packet is counted once in DROPPED_PACKETS, and its discarded
words are not counted in DROPPED_WORDS. Every word dispatched after a core reset belongs to a packet whose
first beat was accepted after the reset. A reply is cut when some of its words, or the presented beat, were
on the port when the request arrived. Once the presented beat has been taken, if the reply still lacks its
TLAST word, the reply port sends one abort word 0xFFFFFFFF with TLAST after the crossings reopen, ahead of
any new reply.

If the ingress clock is stopped during a core reset, the core reset still ends with ``core_rst_n``, and the
crossings stay closed until the ingress clock runs again. For its first two edges after the restart the
ingress side still acts on its state from before the stop, so up to two ``s_axis`` beats can be accepted and
up to two reply beats presented as if the clock had not stopped. Beats accepted there while the core reset
is still applied are dropped, and a cut packet whose TLAST is among them is not counted. Beats accepted there
after the core reset has ended are delivered once the crossings reopen, except beats that continue a packet
cut by the reset. These are discarded with it, and the cut packet is counted once in DROPPED_PACKETS. A
packet that begins in these beats and is left open by them is ended as a cut packet, with its rest discarded
and counted in DROPPED_PACKETS. A reply beat presented there is followed by the abort word if its reply stays
open.

``shaper_valid`` is low while the core is in reset, even where a symbol was presented and not taken, so a
PLFRAME may be cut short. Because FRAMER_ENABLE resets to 0, the output stays silent after a core reset until
the host sets it again, and the first symbol sent then has ``shaper_sof`` high.

Ingress reset
-------------

An ingress reset resets the ingress side of both crossings, including a beat presented on
``m_axis_reply``. ``s_axis_tready`` and ``m_axis_reply_tvalid`` are low while it holds. The core learns of
it through a synchronizer and then clears its halves of the crossing FIFOs. The crossings reopen and
``s_axis_tready`` rises at most 11 core cycles plus 8 ingress cycles after ``ingress_rst_n`` rises.
Dispatch ends the packet that it had in transfer as a dropped packet and counts it in DROPPED_PACKETS.
Packets of which dispatch had taken no word are lost without being counted. A stream packet cut this way is
removed from its queue, and a configuration packet cut this way gets no reply, while the writes it had
already made stand. The configuration unit discards every reply word not yet handed to the port, including
the replies of packets received before the reset, so the first reply after an ingress reset belongs to the
first packet sent after it. The first beat accepted after an ingress reset starts a new packet.

The core keeps its queues, frames, registers and counters, and the output carries on, with dummy frames
when no codeword is ready. ``shaper_valid`` depends on the core reset only.

Port state during resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - Ingress reset alone
     - Core reset alone
   * - ``s_axis_tready``
     - low at the latest from the third ingress edge after ``ingress_rst_n`` falls until the crossings
       reopen
     - low from at most five ingress cycles after ``core_rst_n`` falls, always before the core logic is
       reset, until the crossings reopen
   * - ``m_axis_reply_tvalid``
     - low, and a reply in transfer is abandoned without TLAST
     - a presented beat stays until taken, no new beat until the crossings reopen, then an abort word if a
       reply was cut
   * - ``shaper_valid``
     - not affected
     - low from at most 21 core cycles after ``core_rst_n`` falls until FRAMER_ENABLE is set again
   * - ``shaper_sof``, ``shaper_sosf``
     - not affected
     - known (not X) once the core is in reset, meaningful only with ``shaper_valid``
   * - ``scan_out``
     - not affected in ``func``
     - not affected in ``func``

Meeting requests
================

The block serializes every pair of requests that share a resource. The outcome of each pair, or the
statement that the order is free, is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Configuration packet and stream words
     - Words are dispatched in arrival order. A register write takes effect before any later word is
       dispatched, but it applies to frames by their scheduling decision, so bytes already queued may go out
       under the new settings.
   * - Register writes and reads
     - A packet carries one opcode, so a write and a read never share a packet. Packets act in order, and a
       read packet returns every write of earlier packets. The registers of one read are read one after
       another, so counters read in one packet are not a single snapshot.
   * - Counter increment and read
     - A read sees the counts of every word dispatched before its header. Otherwise the order is free, and a
       read returns the value before or after an increment in the same cycle.
   * - Two writes to one register or table word
     - They come from different packets and take effect in packet order.
   * - Replies
     - One per packet, in packet order, each after its packet's TLAST.
   * - Reply port held off
     - Replies wait in the block's reply buffers. When they are full, configuration processing stops, and
       the ingress stalls at the latest at the next configuration word.
   * - Stream queue full
     - With the stream enabled and FRAMER_ENABLE at 1, dispatch waits, which stalls the whole ingress,
       configuration packets included, until framing frees space in that queue. With the stream disabled or
       FRAMER_ENABLE at 0 the packet is dropped instead (see Ingress stream). A scheduler that keeps the
       ``s_axis_space`` rule meets neither.
   * - MODCOD or stream register write and frames in flight
     - A frame takes a copy of its stream's settings, its MODCOD entry, its RATE_BASE and its RATE_WORDS at
       its scheduling decision. Frames scheduled earlier are not affected, and frames scheduled later use the
       new values. A write packet of several registers can be split by a decision, so a frame may take some
       new and some old fields. An entry that an enabled stream uses must therefore not be rewritten. The
       host sets up a free entry and moves a stream to it by one write of STREAM_CONTROL, which is atomic.
   * - Empty queue while another stream has bytes
     - The frame being built ends by the early end (see Register map) and is counted in TIMEOUT_FRAMES.
       The waiting stream is served by a later frame in round-robin order. Bytes of the ended stream that
       become available while the end is taken go into its next frame.
   * - Stream disabled
     - A frame of the stream that is being built completes. Queued data of the stream stays queued, and
       a packet that finds the queue full is dropped.
   * - UPL change
     - It applies from the stream's next frame, but the user-packet grid is not restarted, so the CRC count
       of the stream is defined only if UPL changes while the stream has no data in the block.
   * - Table write and the LDPC encoder
     - The encoder has first use of the table port. A write into the LDPC words of a frame in flight is
       busy and is not made, so every frame is encoded with its table as it stood at the scheduling
       decision. Words beyond RATE_WORDS are not protected, and a frame whose entries are rewritten there
       gets wrong parity without an error. New tables are loaded into free words and selected by RATE_BASE
       and RATE_WORDS.
   * - Table write and a point copy
     - A write into the point set of a frame in flight is busy and is not made, so every frame uses its
       set as it stood at the scheduling decision. Writes to other words do not disturb a copy.
   * - Table access and the encoder or a copy
     - Configuration reads and writes wait for free port cycles and do not disturb either. Priority is the
       LDPC encoder, then point copies, then configuration, so a configuration access can wait for one
       whole copy of up to 64 points, less than 90 core cycles, once per frame.
   * - FRAMER_ENABLE cleared or set
     - Checked at PLFRAME boundaries. A frame in progress completes, and a superframe header already
       begun is completed. Stopping ends the current superframe there, short of its length. When sending
       resumes with SUPERFRAME_ENABLE set, a new superframe starts with its header. Where a superframe ends
       at the boundary, the bit is checked before the next superframe header and again after it.
   * - SUPERFRAME_ENABLE set
     - Checked at each PLFRAME boundary while superframing is off. That boundary starts a superframe with
       its header.
   * - SUPERFRAME_ENABLE cleared
     - Checked at the end of each superframe while superframing is on. The current superframe completes,
       and no further header is sent. A clear followed by a set before the check has no effect.
   * - SF_LENGTH and SF_HEADER
     - Taken at the start of each superframe.
   * - PL_SCRAMBLE_X
     - Taken at the start of each PLFRAME.
   * - AMPLITUDE
     - Applies to header, pilot and dummy symbols issued a few cycles after the write, also within a frame.
       Which symbol is the first with the new value is not specified, so a change is made while
       FRAMER_ENABLE is 0 where the boundary matters.

Host rules
==========

The following are host errors. The block does not check them, and the testbench does not exercise them.

* A stream packet longer than 1,008 bytes, or a packet of a packetized stream that is not UPL/8 bytes.
* Interleaved packets, or a TDEST that changes within a packet.
* A tkeep value that is 0 or not contiguous from byte 0, or a partial tkeep before TLAST.
* Enabling a stream whose MODCOD entry, rate slot or point set is not loaded, including entries at their
  reset values (q = 0).
* A MODCOD entry with q outside 18 to 135, or an unused modulation or t code.
* Overlapping LDPC and point words in the table memory.
* SF_LENGTH of 720 symbols or less while superframing is on.
* AMPLITUDE of 2,048 or more.
