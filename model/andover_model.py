"""Reference model of Andover-DES: link coding, receiver, FIFO admission, remap and output packets."""

import itertools
import random

# Link block coding

HSIAO_COLUMNS = (
    [sum(1 << bit for bit in combo) for combo in itertools.combinations(range(8), 3)]
    + [sum(1 << bit for bit in combo) for combo in itertools.combinations(range(8), 5)][:8]
)
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}
CHECK_TABLE = []
for _byte in range(8):
    _table = []
    for _value in range(256):
        _check = 0
        for _bit in range(8):
            if _value >> _bit & 1:
                _check ^= HSIAO_COLUMNS[8 * _byte + _bit]
        _table.append(_check)
    CHECK_TABLE.append(_table)

SCRAMBLER_MASK = (1 << 58) - 1


def check_bits(data_bytes):
    """Hsiao check byte over eight scrambled data bytes."""
    check = 0
    for index, value in enumerate(data_bytes):
        check ^= CHECK_TABLE[index][value]
    return check


def decode_block(line_bytes):
    """(data bytes, outcome) of a nine-byte block; outcome is good, corrected or uncorrectable."""
    data = bytearray(line_bytes[:8])
    syndrome = line_bytes[8] ^ check_bits(data)
    if syndrome == 0:
        return data, "good"
    if syndrome in COLUMN_TO_BIT:
        bit = COLUMN_TO_BIT[syndrome]
        data[bit // 8] ^= 1 << (bit % 8)
        return data, "corrected"
    if bin(syndrome).count("1") == 1:
        return data, "corrected"
    return data, "uncorrectable"


class Scrambler:
    """Self-synchronizing scrambler s[n] = d[n] ^ s[n-39] ^ s[n-58], run as transmitter or receiver."""

    def __init__(self, state=0):
        self.history = state & SCRAMBLER_MASK

    def scramble_byte(self, value):
        out = 0
        history = self.history
        for bit in range(8):
            s = (value >> bit & 1) ^ (history >> 38 & 1) ^ (history >> 57 & 1)
            history = ((history << 1) | s) & SCRAMBLER_MASK
            out |= s << bit
        self.history = history
        return out

    def descramble_byte(self, value):
        out = 0
        history = self.history
        for bit in range(8):
            s = value >> bit & 1
            d = s ^ (history >> 38 & 1) ^ (history >> 57 & 1)
            history = ((history << 1) | s) & SCRAMBLER_MASK
            out |= d << bit
        self.history = history
        return out


# CSI-2 header and CRC

HEADER_COLUMNS = [
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19,
    0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C,
    0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B,
    0x3D, 0x3E,
]
HEADER_COLUMN_TO_BIT = {column: bit for bit, column in enumerate(HEADER_COLUMNS)}
SYNC = 0xB8


def header_ecc(word):
    ecc = 0
    for bit in range(26):
        if word >> bit & 1:
            ecc ^= HEADER_COLUMNS[bit]
    return ecc


def header_word(vc, dt, field):
    return (dt & 0x3F) | (vc & 3) << 6 | (field & 0xFFFF) << 8 | (vc >> 2 & 3) << 24


def header_bytes(vc, dt, field):
    word = header_word(vc, dt, field)
    return bytes([word & 0xFF, word >> 8 & 0xFF, word >> 16 & 0xFF, (vc >> 2 & 3) << 6 | header_ecc(word)])


def decode_header(raw):
    """(vc, dt, field, outcome) of four header bytes; outcome is good, corrected or rejected."""
    word = raw[0] | raw[1] << 8 | raw[2] << 16 | (raw[3] >> 6) << 24
    syndrome = (raw[3] & 0x3F) ^ header_ecc(word)
    outcome = "good"
    if syndrome:
        if syndrome in HEADER_COLUMN_TO_BIT:
            word ^= 1 << HEADER_COLUMN_TO_BIT[syndrome]
            outcome = "corrected"
        elif bin(syndrome).count("1") == 1:
            outcome = "corrected"
        else:
            outcome = "rejected"
    vc = (word >> 6 & 3) | (word >> 24 & 3) << 2
    return vc, word & 0x3F, word >> 8 & 0xFFFF, outcome


def crc16(payload):
    crc = 0xFFFF
    for value in payload:
        crc ^= value
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


def is_long(dt):
    return dt >= 0x10


def words_of(dt, field):
    return 1 + ((field + 3) // 4 if is_long(dt) else 0)


# Link transmitter

class Packet:
    """One packet as sent on a link, with its positions in the data stream and, later, in the records."""

    def __init__(self, vc, dt, field, payload, crc, header, note):
        self.vc = vc
        self.dt = dt
        self.field = field
        self.payload = payload
        self.crc = crc
        self.header = header
        self.note = note
        self.sync_index = None
        self.last_index = None
        self.first_record = None
        self.last_record = None
        self.seq = 0

    @property
    def long(self):
        return is_long(self.dt)


class LinkTx:
    """Builds one link's data stream, codes it into blocks and renders the per-cycle records."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.state = self.random.getrandbits(58) | 1
        self.data = bytearray()
        self.packets = []
        self.flips = {}
        self.flags = set()
        self.gaps = {}
        self.quiet_gaps = set()
        self.marks = set()
        self.records = None
        self.record_of_line = None
        self.line = None
        self.alignment = 0
        self.realignments = []

    # data stream

    def idle(self, count):
        self.data += bytes(count)

    def packet(self, vc, dt, field, payload=b"", crc=None, header=None, gap=8, note=""):
        """Append a packet after `gap` idle bytes; header and crc may be given already corrupted."""
        self.idle(gap)
        raw_header = header if header is not None else header_bytes(vc, dt, field)
        if is_long(dt):
            payload = bytes(payload)
            crc = crc16(payload) if crc is None else crc
        packet = Packet(vc, dt, field, payload, crc, raw_header, note)
        packet.sync_index = len(self.data)
        self.data.append(SYNC)
        self.data += raw_header
        if is_long(dt):
            self.data += payload
            self.data += bytes([crc & 0xFF, crc >> 8])
        packet.last_index = len(self.data) - 1
        self.packets.append(packet)
        return packet

    def cut_packet(self, vc, dt, field, payload, keep, gap=8, note=""):
        """A long packet whose sending stops after `keep` payload bytes, at a block boundary."""
        self.idle(gap)
        while (len(self.data) + 5 + keep) % 8:
            self.data.append(0)
        packet = Packet(vc, dt, field, bytes(payload), crc16(payload), header_bytes(vc, dt, field), note)
        packet.sync_index = len(self.data)
        self.data.append(SYNC)
        self.data += packet.header
        self.data += payload[:keep]
        packet.last_index = len(self.data) - 1
        self.packets.append(packet)
        self.gap_before_data(len(self.data), 20)
        return packet

    # line faults, given by data stream position

    def flip(self, block, bit):
        self.flips.setdefault(block, []).append(bit)

    def flag(self, block, byte):
        self.flags.add((block, byte))

    def gap_before_data(self, index, count, quiet=False):
        """Invalid link cycles ahead of the line byte that carries data byte `index`."""
        self.gap_before_line(self.line_of(index), count, quiet)

    def gap_before_line(self, line, count, quiet=False):
        """Invalid link cycles ahead of line byte `line`; a quiet gap keeps ctl low on both edges."""
        self.gaps[line] = self.gaps.get(line, 0) + count
        if quiet:
            self.quiet_gaps.add(line)

    def mark_last_byte(self, packet):
        self.marks.add(packet.last_index)

    # rendering

    def render(self):
        while len(self.data) % 8:
            self.data.append(0)
        scrambler = Scrambler(self.state)
        line = bytearray()
        for block in range(len(self.data) // 8):
            scrambled = bytearray(scrambler.scramble_byte(value) for value in self.data[8 * block:8 * block + 8])
            scrambled.append(check_bits(scrambled))
            for bit in self.flips.get(block, []):
                scrambled[bit // 8] ^= 1 << (bit % 8)
            line += scrambled
        marked_lines = {index // 8 * 9 + index % 8 for index in self.marks}
        records = []
        record_of_line = []
        for index, value in enumerate(line):
            for _ in range(self.gaps.get(index, 0)):
                filler = self.random.getrandbits(8)
                error = self.random.getrandbits(1)
                records.append((filler, 0, 0 if index in self.quiet_gaps else error, 0))
            record_of_line.append(len(records))
            error = 1 if (index // 9, index % 9) in self.flags else 0
            records.append((value, 1, error, 1 if index in marked_lines else 0))
        self.records = records
        self.record_of_line = record_of_line
        self.line = line
        for packet in self.packets:
            packet.first_record = self.record_of_data(packet.sync_index)
            packet.last_record = self.record_of_data(packet.last_index)
        return records

    def realign(self, record, alignment):
        """From the line byte at `record` on, the stream sits `alignment` bits after the record boundaries."""
        self.realignments.append((record, alignment % 8))

    def pin_records(self):
        """The records at the pins, with the line bit stream `alignment` bits late.

        The receiver model keeps reading `records` at the true alignment. A line byte keeps the record of its first
        bit. Flags and gaps move to a record inside the same block, and a mark to the record that completes its byte.
        """
        filler = random.Random(len(self.line) * 8 + self.alignment)
        changes = {}
        for record, alignment in sorted(self.realignments):
            line = next((index for index, first in enumerate(self.record_of_line) if first >= record), None)
            if line is not None:
                changes[line] = alignment
        marked_lines = {index // 8 * 9 + index % 8 for index in self.marks}
        gap_records = {}
        for index, first in enumerate(self.record_of_line):
            count = self.gaps.get(index, 0)
            if count:
                gap_records[index] = self.records[first - count:first]
        records = []
        buffer = filler.getrandbits(self.alignment) if self.alignment else 0
        held = self.alignment
        carry_flag = carry_mark = 0
        for index, value in enumerate(self.line):
            if index in changes:
                if changes[index] > held:
                    buffer |= filler.getrandbits(changes[index] - held) << held
                held = changes[index]
                buffer &= (1 << held) - 1
            late = index % 9 == 0 and held != 0
            if not late:
                records.extend(gap_records.get(index, []))
            flag = 1 if (index // 9, index % 9) in self.flags else 0
            mark = 1 if index in marked_lines else 0
            buffer |= value << held
            records.append((buffer & 0xFF, 1, carry_flag | (0 if late else flag), carry_mark | (0 if held else mark)))
            buffer >>= 8
            carry_flag = flag if late else 0
            carry_mark = mark if held else 0
            if late:
                records.extend(gap_records.get(index, []))
        if held:
            records.append((buffer & 0xFF, 1, carry_flag, carry_mark))
        return records

    def line_of(self, index):
        return index // 8 * 9 + index % 8

    def record_of_data(self, index):
        return self.record_of_line[index // 8 * 9 + index % 8]


# Link receiver

VC_CONTEXTS = 4


class Context:
    def __init__(self):
        self.bind = 0
        self.clear_frame()

    def clear_frame(self):
        self.frame = 0
        self.lines = 0
        self.expected = None  # data type and word count
        self.crc_errors = 0
        self.wc_errors = 0

    @property
    def enabled(self):
        return self.bind & 1

    @property
    def vc(self):
        return self.bind >> 4 & 15


class Stored:
    """A packet as the receiver hands it to the FIFO."""

    def __init__(self, link, ctx, vc, dt, field, payload, error, cut, first_record, last_record):
        self.link = link
        self.ctx = ctx
        self.vc = vc
        self.dt = dt
        self.field = field
        self.payload = payload
        self.error = error
        self.cut = cut
        self.first_record = first_record
        self.last_record = last_record
        self.dropped = False
        self.discarded = False

    @property
    def long(self):
        return is_long(self.dt)

    @property
    def words(self):
        return words_of(self.dt, self.field)


COUNTERS = ("BLOCKS_CORRECTED", "BLOCKS_UNCORRECTABLE", "BYTE_ERRORS", "HDR_CORRECTED", "HDR_UNCORRECTABLE",
            "PKT_UNBOUND", "PKT_OVERFLOW", "LOCK_LOSSES")


class LinkRx:
    """Receiver of one link as the interface document describes it, at the true block alignment.

    `events` is a list of (record, kind, value): ("bind", (ctx, value)) changes a binding, ("blind", end) ignores
    records up to end and restarts the parser desynchronized, ("hunt", end) does the same but still counts error
    bytes, ("clear", None) clears counters and frame state, ("unbind_all", None) clears the bindings (chip reset),
    and ("snap", key) keeps a copy of the counters and context state in `snapshots`.
    """

    def __init__(self, link, contexts=VC_CONTEXTS):
        self.link = link
        self.contexts = [Context() for _ in range(contexts)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.descrambler = Scrambler()
        self.stored = []
        self.syncs_seen = 0
        self.snapshots = {}
        self.reset_parser(desync=True)

    def reset_parser(self, desync):
        self.state = "idle"
        self.desync = desync
        self.zero_run = 0
        self.header = []
        self.header_bad = False
        self.header_first = None
        self.armed = False
        self.current = None

    def enter_desync(self):
        self.state = "idle"
        self.desync = True
        self.armed = False
        self.zero_run = 0

    def lookup(self, vc):
        for number, context in enumerate(self.contexts):
            if context.enabled and context.vc == vc:
                return number
        return None

    def run(self, records, events=(), state=0):
        self.descrambler = Scrambler(state)
        events = sorted(events, key=lambda event: event[0])
        pending = list(events)
        block = []
        block_flags = []
        blind_until = -1
        bytes_blind_until = -1
        falls = set()
        for index, (value, valid, error, _mark) in enumerate(records):
            while pending and pending[0][0] <= index:
                _, kind, argument = pending.pop(0)
                if kind == "bind":
                    self.contexts[argument[0]].bind = argument[1]
                elif kind in ("blind", "hunt"):
                    blind_until = argument
                    if kind == "blind":
                        bytes_blind_until = argument
                    self.drop_current()
                    self.reset_parser(desync=True)
                elif kind == "clear":
                    self.counters = dict.fromkeys(COUNTERS, 0)
                    for context in self.contexts:
                        context.clear_frame()
                elif kind == "unbind_all":
                    for context in self.contexts:
                        context.bind = 0
                elif kind == "snap":
                    self.snapshots[argument] = self.snapshot()
            if not valid:
                # The fall sits between the data bytes already in this block and the next one. A fall inside the
                # check bits comes after all eight data bytes.
                falls.add(min(len(block), 8))
                continue
            if not block:
                block_records = []
            block_records.append(index)
            block.append(value)
            block_flags.append(error)
            if len(block) < 9:
                continue
            data, outcome = decode_block(block)
            if any(block_flags):
                data = bytearray(block[:8])
                outcome = "uncorrectable"
            seen = index > blind_until
            if index > bytes_blind_until:
                self.counters["BYTE_ERRORS"] += sum(block_flags)
            if seen:
                if outcome == "corrected":
                    self.counters["BLOCKS_CORRECTED"] += 1
                elif outcome == "uncorrectable":
                    self.counters["BLOCKS_UNCORRECTABLE"] += 1
            for offset, scrambled in enumerate(data):
                clear = self.descrambler.descramble_byte(scrambled)
                if seen and offset in falls:
                    self.valid_fell(block_records[offset])
                if seen:
                    self.byte(clear, outcome == "uncorrectable", block_records[offset])
            if seen and 8 in falls:
                self.valid_fell(index)
            falls = set()
            block = []
            block_flags = []
        self.drop_current()
        return self.stored

    def snapshot(self):
        contexts = [(context.frame | context.lines << 16, context.crc_errors | context.wc_errors << 16)
                    for context in self.contexts]
        return {"counters": dict(self.counters), "contexts": contexts}

    def drop_current(self):
        self.current = None
        if self.state in ("payload", "skip"):
            self.state = "idle"

    # parser

    def byte(self, value, bad, record):
        if self.state == "idle":
            if value == 0:
                self.zero_run += 1
                if self.zero_run >= 8:
                    self.armed = True
                return
            self.zero_run = 0
            if value == SYNC and (not self.desync or self.armed):
                self.syncs_seen += 1
                self.state = "header"
                self.header = []
                self.header_bad = False
                self.header_first = record
            return
        if self.state == "header":
            self.header.append(value)
            self.header_bad |= bad
            if len(self.header) == 4:
                self.take_header(record)
            return
        if self.state == "skip":
            self.skip_left -= 1
            if self.skip_left == 0:
                self.state = "idle"
                self.zero_run = 0
            return
        if self.state == "payload":
            current = self.current
            current["bad"] |= bad
            if len(current["payload"]) < current["wc"]:
                current["payload"].append(value)
            else:
                current["crc"].append(value)
                if len(current["crc"]) == 2:
                    current["last_record"] = record
                    self.finish_long()
            return

    def take_header(self, record):
        vc, dt, field, outcome = decode_header(self.header)
        if self.header_bad:
            self.counters["HDR_UNCORRECTABLE"] += 1
            self.enter_desync()
            return
        if outcome == "rejected":
            self.counters["HDR_UNCORRECTABLE"] += 1
            self.enter_desync()
            return
        ctx = self.lookup(vc)
        if self.desync:
            expected = self.contexts[ctx].expected if ctx is not None else None
            # A long header of another data type passes here and takes over the expected word count below.
            wrong_count = expected is not None and expected[0] == dt and expected[1] != field
            if outcome == "corrected" or wrong_count:
                self.counters["HDR_UNCORRECTABLE"] += 1
                self.enter_desync()
                return
            self.desync = False
        if outcome == "corrected":
            self.counters["HDR_CORRECTED"] += 1
        if ctx is None:
            self.counters["PKT_UNBOUND"] += 1
            if is_long(dt):
                self.state = "skip"
                self.skip_left = field + 2
            else:
                self.state = "idle"
                self.zero_run = 0
            return
        context = self.contexts[ctx]
        if not is_long(dt):
            if dt == 0x00:
                context.frame = field
                context.lines = 0
                context.expected = None
            self.stored.append(Stored(self.link, ctx, vc, dt, field, b"", False, False,
                                      self.header_first, record))
            self.state = "idle"
            self.zero_run = 0
            return
        context.lines = (context.lines + 1) & 0xFFFF
        if context.expected is None or context.expected[0] != dt:
            context.expected = (dt, field)
        elif field != context.expected[1]:
            context.wc_errors = (context.wc_errors + 1) & 0xFFFF
        self.current = {"ctx": ctx, "vc": vc, "dt": dt, "wc": field, "payload": bytearray(), "crc": [],
                        "bad": False, "first_record": self.header_first}
        self.state = "payload"

    def finish_long(self):
        current = self.current
        received = current["crc"][0] | current["crc"][1] << 8
        mismatch = received != crc16(current["payload"])
        if mismatch:
            context = self.contexts[current["ctx"]]
            context.crc_errors = (context.crc_errors + 1) & 0xFFFF
        self.stored.append(Stored(self.link, current["ctx"], current["vc"], current["dt"], current["wc"],
                                  bytes(current["payload"]), mismatch or current["bad"], False,
                                  current["first_record"], current["last_record"]))
        self.current = None
        self.state = "idle"
        self.zero_run = 0

    def valid_fell(self, record):
        """A valid gap between bytes: cuts a packet in progress."""
        if self.state == "payload":
            current = self.current
            payload = bytes(current["payload"]) + bytes(current["wc"] - len(current["payload"]))
            self.stored.append(Stored(self.link, current["ctx"], current["vc"], current["dt"], current["wc"],
                                      payload, True, True, current["first_record"], record))
            self.current = None
            self.enter_desync()
        elif self.state in ("header", "skip"):
            self.enter_desync()


# FIFO admission, remap and output packets

FIFO_WORDS = 2048


def admit(stored, blocked_spans, capacity=FIFO_WORDS):
    """Mark packets dropped by admission. In a blocked span nothing leaves the FIFO; elsewhere it drains.

    A packet needs its words free when its header arrives. Returns the number dropped.
    """
    dropped = 0
    used = 0
    span = None
    for packet in stored:
        start = packet.first_record
        inside = next((s for s in blocked_spans if s[0] <= start < s[1]), None)
        if inside is not span:
            used = 0
            span = inside
        need = packet.words
        if need > capacity:
            packet.dropped = True
        elif inside is None:
            continue
        elif used + need > capacity:
            packet.dropped = True
        else:
            used += need
        if packet.dropped:
            dropped += 1
    return dropped


def output_packet(packet, new_vc):
    """Bytes of a stored packet as output M sends it."""
    data = bytearray(header_bytes(new_vc, packet.dt, packet.field))
    if packet.long:
        crc = crc16(packet.payload)
        if packet.error:
            crc ^= 0xFFFF
        data += packet.payload
        data += bytes([crc & 0xFF, crc >> 8])
    return bytes(data)


def schedule_order(heads, last_served=None):
    """Order in which one output serves links whose FIFOs hold only packets for it.

    heads: {link: [words of each packet, oldest first]}. The fullest FIFO goes first, and a tie goes round-robin
    from the link after the last one served. Returns the list of links, one entry per packet.
    """
    queues = {link: list(words) for link, words in heads.items() if words}
    order = []
    while queues:
        fill = {link: sum(words) for link, words in queues.items()}
        best = max(fill.values())
        tied = sorted(link for link, value in fill.items() if value == best)
        if len(tied) > 1:
            assert last_served is not None, "first decision is a tie"
            link = min(tied, key=lambda candidate: (candidate - last_served - 1) % 4)
        else:
            link = tied[0]
        order.append(link)
        queues[link].pop(0)
        if not queues[link]:
            del queues[link]
        last_served = link
    return order


# Pixel data

def pixel_payload(count, tag, phase=0):
    """RAW10 bytes of pixels alternating 0x2AA and 0x155, starting with a five-byte tag free of 0x00 and 0xB8."""
    pattern = bytes([0xAA, 0x55, 0xAA, 0x55, 0x66]) if phase == 0 else bytes([0x55, 0xAA, 0x55, 0xAA, 0x99])
    body = bytearray(pattern * (count // 5 + 1))[:count]
    for index, value in enumerate(tag[:count]):
        body[index] = 0x50 | (value & 15)
    return body


def avoid_sync_in_crc(payload):
    """The payload with its last byte changed, if need be, so that neither CRC byte is a sync byte."""
    payload = bytearray(payload)
    if not payload:
        return bytes(payload)
    original = payload[-1]
    for step in range(256):
        payload[-1] = (original + step) & 0xFF
        crc = crc16(payload)
        if payload[-1] not in (0, SYNC) and crc & 0xFF != SYNC and crc >> 8 != SYNC:
            return bytes(payload)
    raise AssertionError("no last byte keeps the sync byte out of the CRC")
