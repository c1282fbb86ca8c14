import bisect
import math
from dataclasses import dataclass, field

import numpy as np

import coding

STREAMS = 8
MODCOD_ENTRIES = 16
RATE_SLOTS = 5
TABLE_WORDS = 2048

# register map
ID = 0x0000
BUILD = 0x0001
CONTROL = 0x0010
PL_SCRAMBLE_X = 0x0011
AMPLITUDE = 0x0012
SF_LENGTH = 0x0013
SF_HEADER = 0x0014
FRAMES_SENT = 0x0020
DUMMY_FRAMES_SENT = 0x0021
DROPPED_WORDS = 0x0022
DROPPED_PACKETS = 0x0023
ENCODE_CYCLES_MAX = 0x0024
TIMEOUT_FRAMES = 0x0025
CRC_ERRORS = 0x0028


def stream_register(s, k):
    return 0x0100 + 8 * s + k


def modcod_register(m, k):
    return 0x0200 + 8 * m + k


def rate_register(r):
    return 0x0300 + r


def rate_words_register(r):
    return 0x0308 + r


ID_VALUE = 0x4C464543

REG_WRITE = 0x01
REG_READ = 0x02
TABLE_WRITE = 0x03
TABLE_READ = 0x04

STATUS_OK = 0x00
STATUS_OPCODE = 0x01
STATUS_RANGE = 0x02
STATUS_LENGTH = 0x03
STATUS_BUSY = 0x04

# stored bits of each read-write register
WRITABLE = {CONTROL: 0x3, PL_SCRAMBLE_X: 0x3FFFF, AMPLITUDE: 0xFFF, SF_LENGTH: 0xFFFFF, SF_HEADER: 0xFFF}
for _s in range(STREAMS):
    WRITABLE.update({
        stream_register(_s, 0): 0xF1, stream_register(_s, 1): 0xFFFF, stream_register(_s, 2): 0xFFFF,
        stream_register(_s, 3): 0xFF, stream_register(_s, 4): 0xFFFFFF,
    })
for _m in range(MODCOD_ENTRIES):
    WRITABLE.update({
        modcod_register(_m, 0): 0xFF0377, modcod_register(_m, 1): 0x7FF,
        modcod_register(_m, 2): 0x3FFFF, modcod_register(_m, 3): 0xFF,
    })
for _r in range(RATE_SLOTS):
    WRITABLE[rate_register(_r)] = 0x7FF
    WRITABLE[rate_words_register(_r)] = 0xFFF
READ_ONLY = {ID, BUILD, FRAMES_SENT, DUMMY_FRAMES_SENT, DROPPED_WORDS, DROPPED_PACKETS, ENCODE_CYCLES_MAX,
             TIMEOUT_FRAMES}
READ_ONLY |= {CRC_ERRORS + s for s in range(STREAMS)}
RESET_VALUES = {PL_SCRAMBLE_X: 0x00001, AMPLITUDE: 0x5A8, SF_LENGTH: 612540}

# queue sizes in bytes. The host starts a stream packet only while s_axis_space shows room, which is
# surely so while the queue holds at most QUEUE_SAFE unread bytes, and surely not once more than
# QUEUE_STALL have been sent and not read. The space threshold lies between the two.
QUEUE_SAFE = 32 * 8
QUEUE_STALL = 80 * 8

# a packet that goes over QUEUE_FULL bytes stalls the ingress inside it
QUEUE_FULL = 1000

# core cycles per ingress cycle at the planned clocks
INGRESS_TO_CORE = 2.0 / 0.952

# empty core cycles after which a frame ends while another stream has committed bytes
EARLY_END_CYCLES = 4096

# ingress beats that surely arrive while the previous frame is encoded
CLOSE_BEATS = 300

# an idle gap at least this long marks the register reads that follow it, up to the next stream
# packet, as settled (every frame sent)
SETTLE_IDLE = 0x8000


class TimingError(Exception):
    pass


@dataclass
class Beat:
    data: int
    keep: int = 0xFF
    last: bool = False
    dest: int = 0
    idle: int = 0


@dataclass
class Packet:
    index: int
    dest: int
    beats: list
    payload: bytes = b""
    idle: int = 0


@dataclass
class Frame:
    stream: int
    modcod: int
    modulation: int
    rate_slot: int
    t: int
    q: int
    pilots: bool
    point_base: int
    column_perm: int
    pls: int
    table_base: int
    kbch: int
    kldpc: int
    dfl: int
    timeout: bool
    decision: int
    last_packet: int
    header: int = 0
    syncd: int = 0
    crc_errors: int = 0
    groups: list = field(default_factory=list)
    points: list = field(default_factory=list)
    codeword: np.ndarray = None
    symbols: list = field(default_factory=list)
    encode_estimate: float = 0.0


def keep_bytes(keep):
    count = 0
    while count < 8 and keep >> count & 1:
        count += 1
    if keep >> count:
        count = bin(keep).count("1")
    return count


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("ingress ends inside a packet")
    result = []
    for index, packet_beats in enumerate(packets):
        payload = b"".join(b.data.to_bytes(8, "little")[:keep_bytes(b.keep)] for b in packet_beats)
        result.append(Packet(index, packet_beats[0].dest, packet_beats, payload, sum(b.idle for b in packet_beats)))
    return result


def decode_config(packet):
    """Writes and reads of one configuration packet, independent of the register state."""
    header = packet.beats[0].data
    opcode = header >> 56 & 0xFF
    tag = header >> 48 & 0xFF
    count = header >> 32 & 0xFFFF
    address = header & 0xFFFF
    payload = [b.data for b in packet.beats[1:]]
    command = {"opcode": opcode, "tag": tag, "count": count, "address": address,
               "reg_writes": [], "table_writes": [], "status": STATUS_OK, "reads": None}
    status = STATUS_OK
    if opcode in (REG_WRITE, TABLE_WRITE):
        if len(payload) != count:
            status = STATUS_LENGTH
        for i, word in enumerate(payload[:count]):
            target = address + i
            if opcode == REG_WRITE:
                if target in WRITABLE:
                    command["reg_writes"].append((target, word & WRITABLE[target]))
                else:
                    status = max(status, STATUS_RANGE)
            else:
                if target < TABLE_WORDS:
                    command["table_writes"].append((target, word & (1 << 39) - 1))
                else:
                    status = max(status, STATUS_RANGE)
    elif opcode in (REG_READ, TABLE_READ):
        if payload:
            status = STATUS_LENGTH
        command["reads"] = [address + i for i in range(count)]
        limit = TABLE_WORDS if opcode == TABLE_READ else None
        for target in command["reads"]:
            valid = target < limit if limit else (target in WRITABLE or target in READ_ONLY)
            if not valid:
                status = max(status, STATUS_RANGE)
    else:
        status = STATUS_OPCODE
    command["status"] = status
    return command


def encode_estimate(groups, q, lanes):
    """Encode time of the LDPC encoder in cycles.

    Each 360-bit group arrives from the BCH encoder in 360/16 = 22.5 cycles, and its entries
    take 360/LANES + 1 cycles each (one read-modify-write per parity word plus a bank stall), so
    a group costs max(22.5, entries * (360/LANES + 1)). The readout then takes 30 stripes of
    12 columns, each ceil(q/2) read cycles and ceil(12q/64) emit cycles.
    """
    accumulate = sum(max(360 / 16, len(entries) * (360 / lanes + 1)) for entries in groups)
    readout = 30 * (math.ceil(q / 2) + math.ceil(12 * q / 64))
    return accumulate + readout


class FecModel:
    def __init__(self, lanes=120):
        self.lanes = lanes
        self.registers = {address: RESET_VALUES.get(address, 0) for address in WRITABLE}
        self.table = [None] * TABLE_WORDS

    # ingress

    def run(self, beats, settle=None, build=True):
        self.packets = split_packets(beats)
        if settle is None:
            settle, settled = set(), False
            for packet in self.packets:
                settled = (settled or packet.beats[0].idle >= SETTLE_IDLE) and packet.dest >= STREAMS
                if settled:
                    settle.add(packet.index)
        self.settle = set(settle)
        self._parse()
        self._schedule()
        if build:
            self._build_frames()
            self._replies()
        return self

    def _parse(self):
        self.commands = {}
        self.stream_data = [bytearray() for _ in range(STREAMS)]
        self.stream_marks = [([], []) for _ in range(STREAMS)]
        self.dropped_words = []
        self.dropped_packets = []
        words = packets = 0
        for packet in self.packets:
            if packet.dest < STREAMS:
                self.stream_data[packet.dest] += packet.payload
                indices, ends = self.stream_marks[packet.dest]
                indices.append(packet.index)
                ends.append(len(self.stream_data[packet.dest]))
            elif packet.dest == 8:
                self.commands[packet.index] = decode_config(packet)
            else:
                words += len(packet.beats)
                packets += 1
            self.dropped_words.append(words)
            self.dropped_packets.append(packets)

    def delivered(self, stream, position):
        """Bytes of a stream in packets 0..position, committed or not."""
        indices, ends = self.stream_marks[stream]
        k = bisect.bisect_right(indices, position)
        return ends[k - 1] if k else 0

    def available(self, stream):
        return len(self.stream_data[stream]) // 8 * 8

    def packet_holding(self, stream, byte_count):
        """Index of the packet that commits the word holding byte byte_count - 1 of a stream, or
        the last packet of the stream for residue bytes, which the timeout flushes."""
        indices, ends = self.stream_marks[stream]
        k = bisect.bisect_left(ends, min(-(-byte_count // 8) * 8, ends[-1]))
        return indices[k]

    # configuration state

    def _state_at(self, position):
        """Registers and table after the configuration packets 0..position."""
        while self._applied < position:
            self._applied += 1
            command = self.commands.get(self._applied)
            if command:
                for address, value in command["reg_writes"]:
                    self._registers[address] = value
                for address, value in command["table_writes"]:
                    self._table[address] = value

    def _writes_between(self, first, last):
        """Register and table addresses written by packets first..last."""
        registers, table = set(), set()
        for index in range(max(first, 0), last + 1):
            command = self.commands.get(index)
            if command:
                registers |= {a for a, _ in command["reg_writes"]}
                table |= {a for a, _ in command["table_writes"]}
        return registers, table

    # scheduling

    def _round_robin(self, last_served, position, consumed):
        for step in range(1, STREAMS + 1):
            stream = (last_served + step) % STREAMS
            enabled = self._registers[stream_register(stream, 0)] & 1
            if enabled and self.delivered(stream, position) > consumed[stream]:
                return stream
        return None

    def _another_waits(self, stream, position, consumed):
        for other in range(STREAMS):
            enabled = self._registers[stream_register(other, 0)] & 1
            if other != stream and enabled and self.delivered(other, position) > consumed[other]:
                return True
        return False

    def _stall_point(self, start, consumed):
        """First packet after start that cannot be accepted before the next decision."""
        for packet in self.packets[start + 1:]:
            if packet.dest < STREAMS:
                unread = self.delivered(packet.dest, packet.index - 1) - consumed[packet.dest]
                if unread > QUEUE_STALL or unread + len(packet.payload) > QUEUE_FULL:
                    return packet.index
        return len(self.packets)

    def _window_start(self, previous_end, stall):
        """Last packet that has surely arrived when the next frame can first be decided.

        A build lasts until its encode is done, at least Kldpc/16 cycles after its last data
        byte, so the packets within CLOSE_BEATS beats after that byte have arrived by then.
        """
        if previous_end < 0:
            return previous_end
        beats = idle = 0
        start = previous_end
        for packet in self.packets[previous_end + 1:stall]:
            beats += len(packet.beats)
            idle += packet.idle
            if beats > CLOSE_BEATS or idle > CLOSE_BEATS:
                break
            start = packet.index
        return start

    def _schedule(self):
        self._registers = dict(self.registers)
        self._table = list(self.table)
        self._applied = -1
        consumed = [0] * STREAMS
        last_served = STREAMS - 1
        previous_end = -1
        self.frames = []
        self.decisions = []
        total = len(self.packets)
        while True:
            stall = self._stall_point(previous_end, consumed)
            decision = None
            for position in range(self._window_start(previous_end, stall), stall):
                self._state_at(position)
                if position >= 0 and self._round_robin(last_served, position, consumed) is not None:
                    decision = position
                    break
            if decision is None:
                self._state_at(total - 1)
                if stall < total:
                    raise TimingError(f"ingress stalls at packet {stall} with no frame to drain it")
                break
            stream = self._round_robin(last_served, decision, consumed)

            # the choice must not depend on how far the ingress has run before the decision, and
            # no register that it reads may be written from the earliest moment a stream is ready
            earliest = next(p for p in range(max(previous_end, 0), decision + 1)
                            if self._round_robin(last_served, p, consumed) is not None)
            registers_at_decision = dict(self._registers)
            table_at_decision = list(self._table)
            written, _ = self._writes_between(earliest + 1, stall - 1)
            control_writes = {a for a in written if a >= 0x0100 and a < 0x0140 and (a & 7) == 0}
            if control_writes:
                raise TimingError(f"stream enables change while frame {len(self.frames)} is decided")
            late = self._round_robin(last_served, stall - 1, consumed)
            if late != stream:
                raise TimingError(f"frame {len(self.frames)}: stream {stream} or {late} depending on timing")

            control = registers_at_decision[stream_register(stream, 0)]
            modcod = control >> 4 & 0xF
            fmt = registers_at_decision[modcod_register(modcod, 0)]
            slot = fmt >> 4 & 7
            relevant = {stream_register(stream, k) for k in range(5)}
            relevant |= {modcod_register(modcod, k) for k in range(4)}
            relevant |= {rate_register(slot), rate_words_register(slot)}
            if written & relevant:
                raise TimingError(f"frame {len(self.frames)}: its configuration is written while it is decided")

            # a frame short of whole words waits for the timeout, which then flushes the residue
            # bytes as far as they fit
            frame = self._descriptor(stream, registers_at_decision, decision)
            want = frame.kbch // 8 - 10
            words = self.available(stream) - consumed[stream]
            take = min(want, len(self.stream_data[stream]) - consumed[stream])
            frame.dfl = 8 * take
            frame.timeout = words < want
            frame.offset = consumed[stream]
            frame.last_packet = self.packet_holding(stream, consumed[stream] + take)
            frame.table_snapshot = table_at_decision
            frame.earliest = earliest
            end = max(decision, frame.last_packet)

            # no other queue may fill up, and no gap may reach the timeout, or the early end while
            # another stream has committed bytes, while this frame still waits for its bytes
            timeout = registers_at_decision[stream_register(stream, 4)]
            gap = 0
            for packet in self.packets[decision + 1:frame.last_packet + 1]:
                other = packet.dest
                gap += len(packet.beats) + packet.idle
                if other < STREAMS and other != stream:
                    unread = self.delivered(other, packet.index - 1) - consumed[other]
                    if unread > QUEUE_SAFE or unread + len(packet.payload) > QUEUE_FULL:
                        raise TimingError(f"frame {len(self.frames)}: stream {other} fills its queue "
                                          f"at packet {packet.index} while stream {stream} waits")
                if other == stream:
                    limit = timeout
                    if self._another_waits(stream, packet.index - 1, consumed):
                        limit = min(timeout, EARLY_END_CYCLES)
                    if 2 * gap * INGRESS_TO_CORE > limit:
                        raise TimingError(f"frame {len(self.frames)}: stream {stream} pauses near its timeout "
                                          f"or its early end")
                    gap = 0

            consumed[stream] += take
            last_served = stream
            self.decisions.append((decision, stall))
            self.frames.append(frame)
            previous_end = end
        self._check_tables()
        self._check_pl_registers()

    def _check_pl_registers(self):
        first_data = next((p.index for p in self.packets if p.dest < STREAMS), len(self.packets))
        written, _ = self._writes_between(first_data, len(self.packets) - 1)
        if written & {PL_SCRAMBLE_X, AMPLITUDE, SF_LENGTH, SF_HEADER}:
            raise TimingError("PL settings are written while frames are sent")

    def _descriptor(self, stream, registers, decision):
        control = registers[stream_register(stream, 0)]
        modcod = control >> 4 & 0xF
        fmt = registers[modcod_register(modcod, 0)]
        modulation = fmt & 7
        slot = fmt >> 4 & 7
        t = (8, 10, 12)[fmt >> 8 & 3]
        q = fmt >> 16 & 0xFF
        kldpc = 64800 - 360 * q
        frame = Frame(
            stream=stream, modcod=modcod, modulation=modulation, rate_slot=slot, t=t, q=q,
            pilots=bool(registers[modcod_register(modcod, 3)] & 1), point_base=registers[modcod_register(modcod, 1)],
            column_perm=registers[modcod_register(modcod, 2)], pls=registers[modcod_register(modcod, 3)],
            table_base=registers[rate_register(slot)], kbch=kldpc - 16 * t, kldpc=kldpc, dfl=0,
            timeout=False, decision=decision, last_packet=decision)
        frame.table_words = registers[rate_words_register(slot)]
        frame.matype = registers[stream_register(stream, 1)]
        frame.upl = registers[stream_register(stream, 2)]
        frame.sync = registers[stream_register(stream, 3)]
        return frame

    def _check_tables(self):
        """Table words that a frame reads must not be written while it may still read them."""
        total = len(self.packets)
        for k, frame in enumerate(self.frames):
            frame.groups, words = self._read_groups(frame)
            m = frame.modulation + 2
            point_words = set(range(frame.point_base, frame.point_base + (1 << m)))
            frame.points = [frame.table_snapshot[w] for w in sorted(point_words)]
            if any(p is None for p in frame.points):
                raise ValueError(f"frame {k}: point set at {frame.point_base} not loaded")
            ldpc_end = self.decisions[k + 1][1] - 1 if k + 1 < len(self.frames) else total - 1
            point_end = self.decisions[k + 2][1] - 1 if k + 2 < len(self.frames) else total - 1
            _, ldpc_written = self._writes_between(frame.earliest + 1, ldpc_end)
            _, point_written = self._writes_between(frame.earliest + 1, point_end)
            if ldpc_written & words:
                raise TimingError(f"frame {k}: code table written while it may be read")
            if point_written & point_words:
                raise TimingError(f"frame {k}: point set written while it may be copied")
            del frame.table_snapshot

    def _read_groups(self, frame):
        table = frame.table_snapshot
        entry = 2 * frame.table_base
        groups, words = [], set()
        for _ in range(frame.kldpc // 360):
            entries = []
            while True:
                word = table[entry // 2]
                if word is None:
                    raise ValueError(f"code table word {entry // 2} not loaded")
                words.add(entry // 2)
                value = word >> (18 * (entry & 1)) & 0x3FFFF
                entry += 1
                row, shift, last = value & 0xFF, value >> 8 & 0x1FF, value >> 17 & 1
                if row >= frame.q or shift >= 360:
                    raise ValueError(f"code table entry {entry - 1} out of range")
                entries.append((row, shift))
                if last:
                    break
            groups.append(entries)
        return groups, words

    # mode adaptation and coding

    def _build_frames(self):
        self.crc_errors = [0] * STREAMS
        for frame in self.frames:
            data = bytes(self.stream_data[frame.stream][frame.offset:frame.offset + frame.dfl // 8])
            frame.crc_errors = self._crc_check(frame, data)
            self.crc_errors[frame.stream] += frame.crc_errors
            frame.syncd = self._syncd(frame)
            header = bytes([frame.matype >> 8, frame.matype & 0xFF, frame.upl >> 8, frame.upl & 0xFF,
                            frame.dfl >> 8, frame.dfl & 0xFF, frame.sync, frame.syncd >> 8, frame.syncd & 0xFF])
            header += bytes([coding.crc8(header)])
            frame.header = int.from_bytes(header, "big")
            bits = np.unpackbits(np.frombuffer(header + data, dtype=np.uint8))
            bbframe = np.zeros(frame.kbch, dtype=np.uint8)
            bbframe[:len(bits)] = bits
            bbframe ^= coding.bb_scramble_sequence()[:frame.kbch]
            bch = coding.bch_parity(bbframe, frame.t)
            info = np.concatenate([bbframe, bch])
            parity = coding.ldpc_parity(info, frame.groups, frame.q)
            frame.codeword = np.concatenate([info, parity])
            frame.encode_estimate = encode_estimate(frame.groups, frame.q, self.lanes)

    def _crc_check(self, frame, data):
        if frame.upl == 0:
            return 0
        size = frame.upl // 8
        stream = self.stream_data[frame.stream]
        errors = 0
        first = -(-frame.offset // size) * size
        for start in range(first, frame.offset + len(data), size):
            if start == 0:
                expected = frame.sync
            else:
                expected = coding.crc8(stream[start - size + 1:start])
            if stream[start] != expected:
                errors += 1
        return errors

    def _syncd(self, frame):
        if frame.upl == 0:
            return 0
        size = frame.upl // 8
        distance = (-frame.offset) % size
        return 8 * distance if distance < frame.dfl // 8 else 0xFFFF

    # registers at the output

    def pl_settings(self):
        registers = self._registers
        return {
            "x_state": registers[PL_SCRAMBLE_X], "amplitude": registers[AMPLITUDE],
            "sf_length": registers[SF_LENGTH], "sosf": registers[SF_HEADER] & 0xFF,
            "sffi": registers[SF_HEADER] >> 8 & 0xF, "control": registers[CONTROL],
        }

    # replies

    def _replies(self):
        self.replies = []
        registers = dict(self.registers)
        table = list(self.table)
        sent = len(self.frames)
        for packet in self.packets:
            command = self.commands.get(packet.index)
            if command is None:
                continue
            for address, value in command["reg_writes"]:
                registers[address] = value
            for address, value in command["table_writes"]:
                table[address] = value
            settled = packet.index in self.settle
            header = command["opcode"] << 24 | command["tag"] << 16 | command["status"] << 8
            words = [header]
            if command["reads"] is not None and command["status"] != STATUS_OPCODE:
                for target in command["reads"]:
                    if command["opcode"] == TABLE_READ:
                        value = table[target] if target < TABLE_WORDS else 0
                        if value is None:
                            raise ValueError(f"table word {target} read before it is written")
                        words += [value & 0xFFFFFFFF, value >> 32]
                    else:
                        words.append(self._register_value(target, registers, packet.index, settled, sent))
            for k, word in enumerate(words):
                self.replies.append((k == len(words) - 1, word))

    def _register_value(self, address, registers, position, settled, sent):
        if address in WRITABLE:
            return registers[address]
        if address == ID:
            return ID_VALUE
        if address == BUILD:
            return self.lanes | STREAMS << 8 | MODCOD_ENTRIES << 16
        if address == DROPPED_WORDS:
            return self.dropped_words[position]
        if address == DROPPED_PACKETS:
            return self.dropped_packets[position]
        if CRC_ERRORS <= address < CRC_ERRORS + STREAMS:
            stream = address - CRC_ERRORS
            if settled:
                return self.crc_errors[stream]
            total = 0
            for k, frame in enumerate(self.frames):
                if frame.stream != stream or not frame.crc_errors:
                    continue
                done = self.decisions[k + 1][1] if k + 1 < len(self.frames) else None
                if done is not None and done <= position:
                    total += frame.crc_errors
                elif frame.decision < position:
                    raise TimingError(f"CRC_ERRORS_{stream} read at packet {position} while frame {k} is built")
            return total
        if address == FRAMES_SENT and settled:
            return sent
        if address == TIMEOUT_FRAMES and settled:
            return sum(1 for frame in self.frames if frame.timeout)
        if address in READ_ONLY:
            raise TimingError(f"register {address:#06x} read at packet {position} depends on timing")
        return 0


# mapping and pl framing

def sign12(value):
    return value - 4096 if value & 0x800 else value


def map_symbols(codeword, modulation, column_perm, point_words):
    m = modulation + 2
    codeword = np.asarray(codeword, dtype=np.int64)
    if m == 2:
        labels = 2 * codeword[0::2] + codeword[1::2]
    else:
        rows = 64800 // m
        labels = np.zeros(rows, dtype=np.int64)
        for k in range(m):
            column = column_perm >> (3 * k) & 7
            labels |= codeword[column * rows:(column + 1) * rows] << (m - 1 - k)
    point_i = np.array([sign12(w >> 12 & 0xFFF) for w in point_words], dtype=np.int64)
    point_q = np.array([sign12(w & 0xFFF) for w in point_words], dtype=np.int64)
    return point_i[labels], point_q[labels]


def insert_pilots(data_i, data_q, pilots, amplitude):
    slots = len(data_i) // 90
    pieces_i, pieces_q = [], []
    for slot in range(slots):
        pieces_i.append(data_i[90 * slot:90 * slot + 90])
        pieces_q.append(data_q[90 * slot:90 * slot + 90])
        if pilots and (slot + 1) % 16 == 0 and slot + 1 < slots:
            pieces_i.append(np.full(36, amplitude, dtype=np.int64))
            pieces_q.append(np.full(36, amplitude, dtype=np.int64))
    return np.concatenate(pieces_i), np.concatenate(pieces_q)


def plframe(pls, payload_i, payload_q, x_state, amplitude):
    header = coding.plheader(pls, amplitude)
    rotation = coding.pl_rotation(x_state, len(payload_i))
    body_i, body_q = coding.rotate(payload_i, payload_q, rotation)
    out_i = np.concatenate([np.array([h[0] for h in header], dtype=np.int64), body_i])
    out_q = np.concatenate([np.array([h[1] for h in header], dtype=np.int64), body_q])
    return coding.wrap12(out_i), coding.wrap12(out_q)


def data_plframe(frame, settings):
    data_i, data_q = map_symbols(frame.codeword, frame.modulation, frame.column_perm, frame.points)
    body_i, body_q = insert_pilots(data_i, data_q, frame.pilots, settings["amplitude"])
    return plframe(frame.pls, body_i, body_q, settings["x_state"], settings["amplitude"])


def dummy_plframe(settings):
    amplitude = settings["amplitude"]
    body = np.full(36 * 90, amplitude, dtype=np.int64)
    return plframe(0, body, body, settings["x_state"], amplitude)


def sf_header(settings):
    symbols = coding.pi2_bpsk(coding.sf_header_bits(settings["sosf"], settings["sffi"]), settings["amplitude"])
    return (coding.wrap12([s[0] for s in symbols]), coding.wrap12([s[1] for s in symbols]))


def symbol_words(symbols_i, symbols_q):
    words = ((np.asarray(symbols_i) & 0xFFF) << 12) | (np.asarray(symbols_q) & 0xFFF)
    words[0] |= 1 << 31
    return words


def read_ingress(path):
    beats = []
    for line in open(path):
        value = int(line, 16)
        if value == (1 << 128) - 1:
            break
        beats.append(Beat(value & (1 << 64) - 1, value >> 64 & 0xFF, bool(value >> 96 & 1),
                          value >> 104 & 0xF, value >> 112 & 0xFFFF))
    return beats


def main():
    import argparse
    parser = argparse.ArgumentParser(description="expected replies and data PLFRAMEs of an ingress.hex")
    parser.add_argument("ingress")
    parser.add_argument("--lanes", type=int, default=120)
    args = parser.parse_args()
    model = FecModel(lanes=args.lanes).run(read_ingress(args.ingress))
    settings = model.pl_settings()
    for k, frame in enumerate(model.frames):
        symbols, _ = data_plframe(frame, settings)
        print(f"frame {k}: stream {frame.stream} modcod {frame.modcod} dfl {frame.dfl} "
              f"symbols {len(symbols)} encode estimate {frame.encode_estimate:.0f}")
    print(f"{len(model.replies)} reply words, CRC errors {model.crc_errors}")


if __name__ == "__main__":
    main()
