#!/usr/bin/env python3
"""Writes the bench's link streams, scripts and expected output packets into tests/cases/<test>/."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from andover_model import (  # noqa: E402
    COUNTERS, FIFO_WORDS, SYNC, VC_CONTEXTS, LinkRx, LinkTx, admit, avoid_sync_in_crc, crc16, decode_header,
    header_bytes, output_packet, pixel_payload, schedule_order,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

RAW10 = 0x2B
EMBEDDED = 0x12
FRAME_START = 0x00
FRAME_END = 0x01
LINE_WC = 1600
SPI_RECORDS = 335
LOCK_RECORDS = 2300

# chip registers
CHIP_ID = 0x0000
RESET_CONTROL = 0x0001
RESET_STATUS = 0x0002
OUT_ENABLE = 0x0003
BIST_CONTROL = 0x0004
BIST_STATUS = 0x0005
BIST_FAIL = 0x0006
PKT_DISCARDED = 0x0010

# link register offsets
LINK_OFFSETS = {
    "LINK_STATUS": 0x00, "BLOCKS_CORRECTED": 0x01, "BLOCKS_UNCORRECTABLE": 0x02, "BYTE_ERRORS": 0x03,
    "HDR_CORRECTED": 0x04, "HDR_UNCORRECTABLE": 0x05, "PKT_UNBOUND": 0x06, "PKT_OVERFLOW": 0x07,
    "LOCK_LOSSES": 0x08, "CTX_BIND": 0x10, "REMAP": 0x20, "CTX_FRAME": 0x30, "CTX_ERRORS": 0x40,
}


def link_register(link, name, ctx=0):
    return 0x100 * (link + 1) + LINK_OFFSETS[name] + ctx


def port_request(address):
    """(link, known) for an address served through a link's register port, else None.

    REMAP lives in the core domain. For unlisted offsets and contexts beyond the last one the documents do not say
    whether a request crosses, so they are reported as unknown.
    """
    link = (address >> 8) - 1
    if not 0 <= link < 4:
        return None
    offset = address & 0xFF
    if offset <= LINK_OFFSETS["LOCK_LOSSES"]:
        return link, True
    base, ctx = offset & 0xF0, offset & 0x0F
    if base == LINK_OFFSETS["REMAP"] and ctx < VC_CONTEXTS:
        return None
    if base in (LINK_OFFSETS["CTX_BIND"], LINK_OFFSETS["CTX_FRAME"], LINK_OFFSETS["CTX_ERRORS"]) and ctx < VC_CONTEXTS:
        return link, True
    return link, False


def pack_name(name):
    assert len(name) <= 15
    packed = int.from_bytes(name.encode().rjust(15, b"\0"), "big")
    return packed >> 96, packed >> 64 & 0xFFFFFFFF, packed >> 32 & 0xFFFFFFFF, packed & 0xFFFFFFFF


# script operations, shared with the bench top
OP = {
    "START_LINKS": 0x01, "WAIT_POS": 0x02, "WAIT_NS": 0x03, "SPI_WRITE": 0x04, "SPI_READ": 0x05,
    "SPI_RANGE": 0x06, "SPI_POLL": 0x07, "CHIP_RESET": 0x08, "PAUSE": 0x09, "RESUME": 0x0A,
    "WAIT_OUT_HDR": 0x0B, "WAIT_DRAIN": 0x0C, "CHECK_LATENCY": 0x0D, "EDGE_MARK": 0x0E,
    "CHECK_NO_EDGES": 0x0F, "CHECK_QUIET": 0x10, "LINK_CLOCK": 0x11, "FIGURES": 0x12, "WAIT_SENT": 0x13,
    "CONTINUE": 0x14, "WAIT_EDGE": 0x15, "MARK": 0x16, "WAIT_LINE": 0x17, "CORE_CLOCK": 0x18, "END": 0xFF,
}

# expected entry flags, shared with the output monitor
OPTIONAL = 1
TRUNCATABLE = 2
LINE = 4


class Lazy:
    """A script argument known only once the model has run."""

    def __init__(self, function):
        self.function = function


class Scenario:
    """One bench run: four link streams, the script, and the model's expected outputs."""

    def __init__(self, name, seed, contexts=VC_CONTEXTS):
        self.name = name
        self.tx = [LinkTx(seed * 16 + link) for link in range(4)]
        for link, tx in enumerate(self.tx):
            tx.alignment = (seed + 3 * link) % 8
        self.contexts = contexts
        self.ops = []
        self.cursor = 0
        self.binds = [[] for _ in range(4)]
        self.bind_values = [[0] * contexts for _ in range(4)]
        self.bind_checks = []
        self.remaps = [[(0, 0)] * contexts for _ in range(4)]
        self.out_timeline = [(0, 3)]
        self.windows = []
        self.extra_events = [[] for _ in range(4)]
        self.line_tags = [0] * 4
        self.corrected_read = set()
        self.requests = [0] * 4
        self.stopped = False
        self.rendered = False
        self.rx_a = None
        self.rx_b = None
        self.outputs = None

    # script

    def op(self, name, a=0, b=0, c=0, d=0, note=""):
        self.ops.append([OP[name], a, b, c, d, note])

    def start(self):
        self.op("START_LINKS", note="link streams start")
        self.read(OUT_ENABLE, 3, note="OUT_ENABLE at its reset value")

    def wait_pos(self, link, record, note=""):
        self.op("WAIT_POS", link, record, note=note or f"link {link} reaches record {record}")
        self.cursor = max(self.cursor, record)

    def pause(self, record, note=""):
        """Every link stops at `record` and sends only invalid cycles until resumed."""
        self.op("PAUSE", 0xF, record, note=note or f"links stop at record {record}")

    def resume(self, record, note=""):
        self.op("RESUME", 0xF, note=note or f"links send again from record {record}")
        self.cursor = record

    def wait_ns(self, ns, note=""):
        self.op("WAIT_NS", 0, ns, note=note or f"wait {ns} ns")
        self.advance(ns // 20)

    def advance(self, records):
        # no link records pass while link_clk is stopped
        if not self.stopped:
            self.cursor += records

    def count_request(self, address, repeated=False):
        """Counts the toggles of each link's register request since the last chip reset; None once unknown."""
        target = port_request(address)
        if target is None:
            return
        link, known = target
        if self.requests[link] is not None:
            self.requests[link] = self.requests[link] + 1 if known and not repeated else None

    def write(self, address, data, note="", clocks=64, cs_at_fall=False, command=0x02):
        self.op("SPI_WRITE", address, data, clocks, (command << 8) | int(cs_at_fall),
                note=note or f"write 0x{address:04x} = 0x{data:x}")
        if clocks == 64 and command == 0x02:
            self.count_request(address)
        self.advance(SPI_RECORDS if clocks == 64 else SPI_RECORDS * clocks // 64 + 5)

    def read(self, address, expected, mask=0xFFFFFFFF, note=""):
        self.op("SPI_READ", address, expected, mask, 0, note=note or f"read 0x{address:04x}")
        self.count_request(address)
        self.advance(SPI_RECORDS)

    def read_range(self, address, low, high, note=""):
        self.op("SPI_RANGE", address, low, high, 0, note=note or f"read 0x{address:04x} in range")
        self.count_request(address)
        self.advance(SPI_RECORDS)

    def poll(self, address, expected, mask, timeout_us, note=""):
        self.op("SPI_POLL", address, expected, mask, timeout_us, note=note or f"poll 0x{address:04x}")
        self.count_request(address, repeated=True)
        self.advance(SPI_RECORDS)

    def link_clock(self, running, delay_ns=0, note=""):
        """Stops or starts link_clk, at once or `delay_ns` after this step, while the following steps run."""
        self.op("LINK_CLOCK", int(running), delay_ns,
                note=note or ("link_clk " + ("runs" if running else "stopped")
                              + (f" {delay_ns} ns after this step" if delay_ns else "")))
        self.stopped = not running

    def core_clock(self, running, note=""):
        self.op("CORE_CLOCK", int(running), note=note or ("core_clk runs" if running else "core_clk held low"))

    def wait_edge(self, link, record, note=""):
        self.op("WAIT_EDGE", link, record, note=note or f"link {link} at record {record}")
        self.cursor = max(self.cursor, record)

    def mark(self, name, note=""):
        self.op("MARK", *pack_name(name), note=note or f"MARK {name}")

    def wait_line(self, output, count, timeout_us=200, note=""):
        self.op("WAIT_LINE", output, count, timeout_us,
                note=note or f"output {output} has started {count} line" + ("s" if count > 1 else ""))

    def bind(self, link, ctx, vc, enable=True, note=""):
        value = vc << 4 | int(enable)
        self.write(link_register(link, "CTX_BIND", ctx), value, note or f"link {link} CTX_BIND[{ctx}] = VC {vc}"
                   + ("" if enable else ", disabled"))
        self.binds[link].append((self.cursor, ctx, value))
        if value != self.bind_values[link][ctx]:
            channels = (self.bind_values[link][ctx] >> 4, vc)
            self.bind_checks.append((link, self.cursor - SPI_RECORDS, self.cursor + 600, channels))
        self.bind_values[link][ctx] = value

    def remap(self, link, ctx, output, vc, note=""):
        self.remaps[link][ctx] = (output, vc)
        self.write(link_register(link, "REMAP", ctx), vc << 4 | output,
                   note or f"link {link} REMAP[{ctx}] = output {output}, VC {vc}")

    def out_enable(self, mask, note=""):
        self.write(OUT_ENABLE, mask, note or f"OUT_ENABLE = {mask}")
        self.out_timeline.append((self.cursor, mask))

    def counter(self, link, name, note="", snap=None):
        def value():
            rx = self.rx_b[link]
            return rx.counters[name] if snap is None else rx.snapshots[snap]["counters"][name]

        self.read(link_register(link, name), Lazy(value), 0xFFFF, note or f"link {link} {name}")
        if name == "BLOCKS_CORRECTED" and snap is None:
            self.corrected_read.add(link)

    def counters(self, link, names=COUNTERS, snap=None):
        for name in names:
            self.counter(link, name, snap=snap)

    def context_state(self, link, ctx, frame_mask=0xFFFFFFFF, error_mask=0xFFFFFFFF, snap=None):
        def frame():
            if snap is not None:
                return self.rx_b[link].snapshots[snap]["contexts"][ctx][0]
            context = self.rx_b[link].contexts[ctx]
            return context.frame | context.lines << 16

        def errors():
            if snap is not None:
                return self.rx_b[link].snapshots[snap]["contexts"][ctx][1]
            context = self.rx_b[link].contexts[ctx]
            return context.crc_errors | context.wc_errors << 16

        if frame_mask:
            self.read(link_register(link, "CTX_FRAME", ctx), Lazy(frame), frame_mask, f"link {link} CTX_FRAME[{ctx}]")
        if error_mask:
            self.read(link_register(link, "CTX_ERRORS", ctx), Lazy(errors), error_mask,
                      f"link {link} CTX_ERRORS[{ctx}]")

    def snapshot(self, key, record):
        """Receiver state of every link at `record`, for reads made while the links are paused there."""
        for link in range(4):
            self.extra_events[link].append((record, "snap", key))

    def sent(self, output, link, record, timeout_us=200, note=""):
        """Wait until output has sent every packet of link that starts on the link before `record`."""
        def count():
            return sum(1 for entry in self.outputs[output] if entry[0] == link and entry[5].first_record < record)

        self.op("WAIT_SENT", output, link, Lazy(count), timeout_us,
                note=note or f"output {output} has sent link {link}'s packets up to record {record}")
        self.cursor += 100

    def drain(self, timeout_us=400, settle_ns=20000):
        self.op("WAIT_DRAIN", 0, timeout_us, settle_ns, note="every expected packet delivered")
        self.cursor += settle_ns // 20

    def end(self):
        # every link's corrected blocks are checked once at the end, since a clean stream must show none at any
        # bit alignment
        for link in range(4):
            if link not in self.corrected_read:
                self.counter(link, "BLOCKS_CORRECTED")
        self.op("END", note="final checks")

    def continue_with(self, name):
        """Runs the case `name` after this one, from a chip reset, in the same bench run."""
        assert self.ops[-1][0] == OP["END"]
        self.ops.insert(len(self.ops) - 1, [OP["CONTINUE"], *pack_name(name), f"chip reset, then the {name} case"])

    def chip_reset_state(self, record):
        """rst_n clears the bindings, the remap entries and the register request toggles."""
        for link in range(4):
            for ctx in range(self.contexts):
                if self.bind_values[link][ctx]:
                    self.binds[link].append((record, ctx, 0))
                    self.bind_values[link][ctx] = 0
        if self.out_timeline[-1][1] != 3:
            self.out_timeline.append((record, 3))
        self.requests = [0] * 4

    def request_parity(self, parities, note="sets the parity of link register requests"):
        """Reads CTX_BIND[0] of each link whose request count since the last chip reset is not of the given
        parity."""
        for link, parity in enumerate(parities):
            assert self.requests[link] is not None, f"{self.name}: link {link} request count unknown"
            if self.requests[link] % 2 != parity:
                self.read(link_register(link, "CTX_BIND"), self.bind_values[link][0], note=f"link {link} {note}")

    # windows where the model cannot say whether a packet survives

    def window(self, links, start, end, kind, realign_at=None):
        self.windows.append((set(links), start, end, kind))
        for link in links:
            # the stream moves to another bit alignment while the receiver is held, or after the flagged blocks
            # that drop its lock
            if kind == "link":
                self.realign(link, realign_at if realign_at is not None else max(start, end - LOCK_RECORDS - 600))
            if kind == "lock":
                flagged = [block for block, _ in self.tx[link].flags
                           if start <= self.record_estimate(link, 8 * block) <= end]
                if flagged:
                    self.realign(link, self.record_estimate(link, 8 * (max(flagged) + 1)))
            if kind in ("link", "chip", "stopped"):
                self.extra_events[link].append((start, "blind", end))
                self.extra_events[link].append((start, "clear", None))
            if kind == "lock":
                self.extra_events[link].append((start, "hunt", end))
            if kind == "chip":
                self.extra_events[link].append((start, "unbind_all", None))

    def realign(self, link, record):
        tx = self.tx[link]
        current = tx.realignments[-1][1] if tx.realignments else tx.alignment
        tx.realign(record, current + 3 + 2 * len(tx.realignments))

    # streams

    def line(self, link, vc, wc=LINE_WC, crc_error=False, gap=8, note="line", header=None):
        self.line_tags[link] += 1
        tag = [link, vc, self.line_tags[link] >> 8, self.line_tags[link] >> 4, self.line_tags[link]]
        payload = avoid_sync_in_crc(pixel_payload(wc, tag, phase=self.line_tags[link] & 1))
        crc = crc16(payload)
        if crc_error:
            crc ^= 0x0101
            assert crc & 0xFF != SYNC and crc >> 8 != SYNC
        return self.tx[link].packet(vc, RAW10, wc, payload, crc=crc, gap=gap, header=header, note=note)

    def gapped_line(self, link, vc, wc, at, count, note="line with a valid gap"):
        """A line with `count` invalid link cycles ahead of the first block boundary after payload byte `at`."""
        packet = self.line(link, vc, wc, note=note)
        boundary = (packet.sync_index + 5 + at + 7) // 8 * 8
        assert boundary + 8 < packet.last_index, "gap too close to the end of the line"
        self.tx[link].gap_before_data(boundary, count)
        return packet

    def short(self, link, vc, dt, field, gap=8, header=None, note="short"):
        assert field & 0xFF != SYNC and field >> 8 != SYNC
        return self.tx[link].packet(vc, dt, field, gap=gap, header=header, note=note)

    def idle_until(self, link, record):
        tx = self.tx[link]
        while self.record_estimate(link, len(tx.data)) < record:
            tx.idle(8)

    def record_estimate(self, link, index):
        tx = self.tx[link]
        line = index // 8 * 9 + index % 8
        return line + sum(count for position, count in tx.gaps.items() if position <= line)

    def render(self):
        for tx in self.tx:
            tx.render()
        self.rendered = True

    # model

    def blocked_spans(self, output):
        spans = []
        start = None
        for time, mask in self.out_timeline:
            if not mask >> output & 1 and start is None:
                start = time
            elif mask >> output & 1 and start is not None:
                spans.append((start, time))
                start = None
        if start is not None:
            spans.append((start, 1 << 30))
        return spans

    def run_model(self):
        assert self.rendered
        self.rx_a = []
        self.rx_b = []
        for link, tx in enumerate(self.tx):
            binds = [(time, "bind", (ctx, value)) for time, ctx, value in self.binds[link]]
            rx_a = LinkRx(link, self.contexts)
            rx_a.run(tx.records, binds, tx.state)
            rx_b = LinkRx(link, self.contexts)
            rx_b.run(tx.records, binds + self.extra_events[link], tx.state)
            self.rx_a.append(rx_a)
            self.rx_b.append(rx_b)
            self.check_binds(link, tx)
            self.check_syncs(link, tx, rx_a)

    def check_binds(self, link, tx):
        """No header of a channel whose binding changes may arrive while the change is in flight."""
        for bind_link, start, end, channels in self.bind_checks:
            if bind_link != link:
                continue
            for packet in tx.packets:
                if packet.vc in channels and start <= packet.first_record <= end:
                    raise AssertionError(f"{self.name}: link {link} header at {packet.first_record} inside a binding "
                                         f"change {start}..{end}")

    def check_syncs(self, link, tx, rx):
        planted = sum(1 for packet in tx.packets) + getattr(tx, "fake_syncs", 0)
        assert rx.syncs_seen <= planted, f"{self.name}: link {link} parser found stray sync bytes"

    def overlaps(self, packet, link):
        last = packet.last_record if packet.last_record is not None else packet.first_record
        flags = 0
        for links, start, end, kind in self.windows:
            if link in links and packet.first_record <= end and last >= start:
                flags |= OPTIONAL
                if kind == "dp":
                    flags |= TRUNCATABLE
        return flags

    def expected(self):
        """Per output, a list of (link, flags, seq, mark, bytes)."""
        outputs = [[], []]
        self.dropped = [0] * 4
        self.discarded = [0] * 4
        for link in range(4):
            stored = self.rx_a[link].stored
            # a held head stops every later packet of its link, whatever their output
            used = {self.remaps[link][ctx][0] for _, ctx, _ in self.binds[link]}
            spans = sorted({span for output in used for span in self.blocked_spans(output)})
            self.dropped[link] = admit(stored, spans)
            kept = [packet.dropped for packet in stored]
            for capacity in (FIFO_WORDS + 1,):
                for packet in stored:
                    packet.dropped = False
                admit(stored, spans, capacity)
                for packet, before in zip(stored, kept):
                    if packet.words <= FIFO_WORDS:
                        assert packet.dropped == before, f"{self.name}: link {link} admission is one word from a bound"
                    packet.dropped = before
            marks = sorted(self.tx[link].marks)
            # The head register takes a packet once its header word is visible, and the packet ahead has left.
            # A discard steps over one word per core cycle, but never past the committed pointer.
            free = 0
            for packet in stored:
                if packet.dropped:
                    continue
                last = packet.first_record if packet.last_record is None else packet.last_record
                committed = last + packet.words + 30
                head = max(last + 30, free)
                for start, end in spans:
                    if start <= head < end:
                        head = end
                enabled = self.enabled_at(link, packet.ctx, head)
                if not enabled:
                    free = max(head + packet.words // 2 + 30, committed)
                    during = (head + 150, free - 150)
                else:
                    free = head + (len(output_packet(packet, 0)) + 2) // 2
                    during = None
                if self.enable_changes_near(link, packet.ctx, head, during) and not self.overlaps(packet, link):
                    raise AssertionError(f"{self.name}: link {link} context {packet.ctx} enable changes near the head "
                                         f"at {head}")
                if not enabled:
                    packet.discarded = True
                    self.discarded[link] += 1
                    continue
                output, vc = self.remaps[link][packet.ctx]
                flags = self.overlaps(packet, link) | (LINE if packet.long else 0)
                mark = 0
                source = self.source_packet(link, packet)
                if source is not None and source.last_index in self.tx[link].marks:
                    mark = marks.index(source.last_index) + 1
                seq = getattr(source, "seq", 0) if source is not None else 0
                outputs[output].append((link, flags, seq, mark, output_packet(packet, vc), packet))
        self.outputs = outputs
        return outputs

    def source_packet(self, link, stored):
        for packet in self.tx[link].packets:
            if packet.first_record == stored.first_record:
                return packet
        return None

    def enabled_at(self, link, ctx, record):
        value = 0
        for time, bound_ctx, bind in self.binds[link]:
            if bound_ctx == ctx and time <= record:
                value = bind
        return value & 1

    def enable_changes_near(self, link, ctx, record, during=None):
        """An enable change close to the time a head is taken; one made while the head is discarded is fine."""
        previous = 0
        for time, bound_ctx, bind in sorted(self.binds[link]):
            if bound_ctx != ctx:
                continue
            inside = during is not None and during[0] <= time <= during[1]
            if (bind ^ previous) & 1 and time - 700 <= record <= time + 300 and not inside:
                return True
            previous = bind
        return False


def resolve(value):
    return value.function() if isinstance(value, Lazy) else value


def write_files(scenario, root):
    folder = root / scenario.name
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// generated by model/make_vectors.py for the {scenario.name} run; do not edit"
    for link, tx in enumerate(scenario.tx):
        lines = [header + f", link {link}: mark, error, valid, byte per link cycle"]
        lines += [f"{value | valid << 8 | error << 9 | mark << 10:03x}" for value, valid, error, mark in tx.pin_records()]
        lines.append("800")
        (folder / f"link{link}.hex").write_text("\n".join(lines) + "\n")
    outputs = scenario.expected()
    for output, entries in enumerate(outputs):
        lines = [header + f", output {output}: expected packets"]
        for link, flags, seq, mark, data, _packet in entries:
            lines.append(f"a{link:x}{flags:02x}{len(data):04x}")
            lines.append(f"{seq:04x}{mark:04x}")
            for index in range(0, len(data), 4):
                chunk = data[index:index + 4]
                word = sum(value << (8 * position) for position, value in enumerate(chunk))
                lines.append(f"{word:08x}")
        lines.append("e0000000")
        (folder / f"out{output}.hex").write_text("\n".join(lines) + "\n")
    lines = [header + ": op, a, b, c, d"]
    for op, a, b, c, d, note in scenario.ops:
        if op == OP["WAIT_POS"]:
            assert b <= len(scenario.tx[a].records), f"{scenario.name}: link {a} never reaches record {b}"
        a, b, c, d = (resolve(value) for value in (a, b, c, d))
        lines.append(f"{op:02x}{a & 0xFFFFFF:06x}{b & 0xFFFFFFFF:08x}{c & 0xFFFFFFFF:08x}{d & 0xFFFFFFFF:08x}"
                     f" // {note}")
    (folder / "script.hex").write_text("\n".join(lines) + "\n")
    return outputs


# helpers shared by the scenarios

def standard_routes(scenario, links=range(4)):
    """Link N context 0 on VC N, to output N // 2 with new VC N."""
    for link in links:
        scenario.bind(link, 0, link)
        if link:
            scenario.remap(link, 0, link // 2, link)


def frame_of_lines(scenario, link, vc, frame, lines):
    scenario.short(link, vc, FRAME_START, frame, note="frame start")
    for _ in range(lines):
        scenario.line(link, vc)
    scenario.short(link, vc, FRAME_END, frame, note="frame end")


def line_end_records(scenario, link):
    return [packet.last_record for packet in scenario.tx[link].packets if packet.long]


def loaded_window(scenario, links, outputs):
    """Power window marks: from the moment every link sends a line and every output has started one, to the end of
    the first link's last line."""
    lines = {link: [packet for packet in scenario.tx[link].packets if packet.long] for link in links}
    for link in links:
        scenario.wait_pos(link, lines[link][0].first_record + 100, f"link {link} sends its first line")
    for output in outputs:
        scenario.wait_line(output, 1)
    scenario.mark("power_start", "links and outputs busy")
    link = min(links, key=lambda link: lines[link][-1].last_record)
    scenario.wait_pos(link, lines[link][-1].last_record, f"link {link} ends its last line")
    scenario.mark("power_end", "end of the steady traffic")


# scenarios

def full_load():
    sc = Scenario("full_load", 1)
    sc.start()
    standard_routes(sc)
    begin = max(sc.cursor + 300, 3000)
    for link in range(4):
        sc.idle_until(link, begin + 41 * link)
        frame_of_lines(sc, link, link, 1, 4)
        sc.tx[link].idle(64)
    sc.render()
    loaded_window(sc, range(4), (0, 1))
    sc.drain()
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
        sc.context_state(link, 0, error_mask=0)
        sc.counter(link, "PKT_OVERFLOW")
    sc.op("FIGURES", note="throughput figures")
    sc.end()
    return sc


def partial_load():
    sc = Scenario("partial_load", 2)
    sc.start()
    standard_routes(sc, links=(0, 1))
    begin = max(sc.cursor + 300, 3000)
    for link in (0, 1):
        sc.idle_until(link, begin + 53 * link)
        frame_of_lines(sc, link, link, 7, 4)
    for link in range(4):
        sc.idle_until(link, sc.record_estimate(0, len(sc.tx[0].data)) + 200)
    sc.render()
    sc.wait_ns(5000, "outputs settle after reset")
    sc.op("EDGE_MARK", note="outM_clk edge counts from here")
    loaded_window(sc, (0, 1), (0,))
    sc.drain()
    sc.op("CHECK_NO_EDGES", 2, note="output 1 clock stopped")
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 1 if link < 2 else 3, 3,
                f"link {link} locked" + ("" if link < 2 else ", no header accepted since reset"))
    for link in (0, 1):
        sc.context_state(link, 0, error_mask=0)
    sc.end()
    return sc


def idle():
    sc = Scenario("idle", 3)
    sc.start()
    # the faults come after the window's start, which waits for every link's lock
    faults = LOCK_RECORDS + 1200
    for link, tx in enumerate(sc.tx):
        sc.idle_until(link, faults)
        first = len(tx.data) // 8 + 4
        # single errors in data and check bits
        for number, bit in enumerate((5 + link, 40 + link, 64 + link, 70 - link)):
            tx.flip(first + 9 * number, bit)
        # double errors
        tx.flip(first + 45, 66)
        tx.flip(first + 45, 69)
        tx.flip(first + 54, 3 + link)
        tx.flip(first + 54, 71)
        # bytes flagged in error, one on the check byte
        tx.flag(first + 63, 2)
        tx.flag(first + 72, 8)
        tx.flag(first + 81, 5)
        tx.flag(first + 81, 6)
        # invalid bytes between blocks
        tx.gap_before_line((first + 90) * 9 + 4, 3)
        tx.idle(8 * 160)
    sc.render()
    sc.wait_ns(5000, "outputs settle after reset")
    sc.op("EDGE_MARK", note="outM_clk edge counts from here")
    for link in range(4):
        sc.poll(link_register(link, "LINK_STATUS"), 1, 1, 60, f"link {link} locked")
    sc.mark("power_start", "every link locked")
    assert sc.cursor + 500 < faults
    end = min(len(tx.records) for tx in sc.tx)
    sc.wait_pos(0, end - 60)
    sc.mark("power_end", "link streams about to end")
    sc.wait_pos(0, max(len(tx.records) for tx in sc.tx) - 10)
    sc.wait_ns(2000)
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 3, 3, f"link {link} still locked, no header since reset")
        sc.counters(link, ("BLOCKS_CORRECTED", "BLOCKS_UNCORRECTABLE", "BYTE_ERRORS", "LOCK_LOSSES"))
    sc.op("CHECK_NO_EDGES", 3, note="both output clocks stopped")
    sc.end()
    return sc


def remap():
    sc = Scenario("remap", 4)
    sc.start()
    # latency, uncontended: link 0 channel 13 to output 1 as channel 6
    sc.bind(0, 0, 13)
    sc.remap(0, 0, 1, 6)
    begin = max(sc.cursor + 300, 3000)
    sc.idle_until(0, begin)
    frame = sc.short(0, 13, FRAME_START, 3, note="frame start, latency")
    sc.tx[0].mark_last_byte(frame)
    sc.tx[0].idle(200)
    line = sc.line(0, 13)
    sc.tx[0].mark_last_byte(line)
    sc.tx[0].idle(16)
    latency_end = sc.record_estimate(0, len(sc.tx[0].data))

    # channels above 3 on both outputs
    routes = {
        0: [(3, 8, 0, 15)],
        1: [(0, 9, 0, 14), (3, 4, 1, 7)],
        2: [(2, 15, 1, 8), (1, 6, 0, 11)],
        3: [(3, 12, 0, 5), (2, 10, 1, 13)],
    }
    for link, entries in routes.items():
        for ctx, vc, output, new_vc in entries:
            sc.bind(link, ctx, vc)
            sc.remap(link, ctx, output, new_vc)
    phase_b = max(sc.cursor + 300, latency_end + 300)
    # the scheduling case: channel 11 of every link to output 0, on a different context of each link
    order_routes = {0: (2, 1), 1: (1, 2), 2: (3, 3), 3: (0, 9)}
    for link, (ctx, new_vc) in order_routes.items():
        sc.bind(link, ctx, 11)
        sc.remap(link, ctx, 0, new_vc)
    config_end = sc.cursor
    for link, entries in routes.items():
        sc.idle_until(link, phase_b + 29 * link)
        for ctx, vc, output, new_vc in entries:
            sc.short(link, vc, FRAME_START, 0x40 + vc)
        for _ in range(2):
            for ctx, vc, output, new_vc in entries:
                sc.line(link, vc, 320)
        for ctx, vc, output, new_vc in entries:
            sc.short(link, vc, FRAME_END, 0x40 + vc)
    phase_b_end = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4))

    # output 0 held while every link queues lines, then released
    hold = max(phase_b_end + 1500, config_end + 200)
    phase_c = hold + SPI_RECORDS + 400
    counts = {0: 2, 1: 2, 2: 3, 3: 2}
    for link in range(4):
        sc.idle_until(link, phase_c + 37 * link)
        for _ in range(counts[link]):
            sc.line(link, 11, note="scheduling case")
        sc.tx[link].idle(64)
    release = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4)) + 600
    sc.idle_until(2, release + 100)
    order = schedule_order({link: [401] * counts[link] for link in range(4)})
    assert order == [2, 3, 0, 1, 2, 3, 0, 1, 2], order
    queues = {link: [p for p in sc.tx[link].packets if p.note == "scheduling case"] for link in range(4)}
    for seq, link in enumerate(order, 1):
        queues[link].pop(0).seq = seq
    sc.render()

    sc.wait_pos(0, latency_end + 100)
    sc.wait_pos(0, hold)
    sc.out_enable(2, "output 0 takes no new packet")
    sc.wait_pos(2, release)
    sc.out_enable(3, "output 0 released: fullest first, then round-robin")
    sc.drain()
    sc.op("CHECK_LATENCY", 0, 1, 25, 16, note="frame start: 25 link cycles and 16 core cycles")
    sc.op("CHECK_LATENCY", 0, 2, 25 + LINE_WC // 4, 16, note="line: 425 link cycles and 16 core cycles")
    for link in range(4):
        sc.counter(link, "PKT_UNBOUND")
    sc.end()
    return sc


def link_errors():
    sc = Scenario("link_errors", 5)
    sc.start()
    standard_routes(sc)
    begin = max(sc.cursor + 300, 3000)

    # link 0: line bit errors, flagged bytes and CRC errors
    tx = sc.tx[0]
    sc.idle_until(0, begin)
    sc.short(0, 0, FRAME_START, 0x21)
    line = sc.line(0, 0, note="single errors at every offset")
    first = (line.sync_index + 5) // 8 + 1
    for bit in range(72):
        tx.flip(first + 2 * bit, bit)
    tx.gap_before_line(tx.line_of(len(tx.data)) + 21, 4)
    line = sc.line(0, 0, gap=40, note="double error in the payload")
    middle = (line.sync_index + 800) // 8
    tx.flip(middle, 3)
    tx.flip(middle, 17)
    line = sc.line(0, 0, note="flagged byte in the payload")
    tx.flag((line.sync_index + 900) // 8, 4)
    sc.line(0, 0, crc_error=True, note="crc error")
    sc.short(0, 0, FRAME_END, 0x21)
    tx.idle(64)
    start = len(tx.data) // 8 + 2
    for pair in range(36):
        tx.flip(start + 8 * pair, pair)
        tx.flip(start + 8 * pair, pair + 36)
    for number, bit in enumerate((9, 33, 68)):
        tx.flip(start + 8 * 36 + 4 + 8 * number, bit)
    tx.flag(start + 8 * 40, 8)
    tx.flag(start + 8 * 41, 0)
    tx.flag(start + 8 * 41, 7)
    tx.idle(8 * (8 * 43 + 8))

    # link 1: header ECC
    tx = sc.tx[1]
    sc.idle_until(1, begin + 31)
    sc.short(1, 1, FRAME_START, 0x22)
    flips = [("data", bit) for bit in range(26)] + [("ecc", bit) for bit in range(6)]
    for number, (kind, bit) in enumerate(flips):
        dt = 0x08 + number % 8
        field = 0x1100 + 7 * number
        raw = bytearray(header_bytes(1, dt, field))
        if kind == "ecc":
            raw[3] ^= 1 << bit
        elif bit < 24:
            raw[bit // 8] ^= 1 << (bit % 8)
        else:
            raw[3] ^= 1 << (bit - 18)
        assert decode_header(raw)[3] == "corrected"
        sc.short(1, 1, dt, field, header=bytes(raw), note=f"header {kind} bit {bit}")
        if number % 11 == 5:
            tx.idle(32)
            tx.gap_before_line(tx.line_of(len(tx.data)) - 17, 2)
    for kind, bit in (("data", 8), ("data", 19), ("ecc", 5)):
        raw = bytearray(header_bytes(1, RAW10, LINE_WC))
        if kind == "ecc":
            raw[3] ^= 1 << bit
        else:
            raw[bit // 8] ^= 1 << (bit % 8)
        sc.line(1, 1, header=bytes(raw), note=f"line header {kind} bit {bit}")
    raw = bytearray(header_bytes(1, 0x0A, 0x3344))
    raw[0] ^= 0x05
    assert decode_header(raw)[3] == "rejected"
    sc.short(1, 1, 0x0A, 0x3344, header=bytes(raw), note="header with two errors")
    sc.line(1, 1, gap=12, note="first line after a rejected header")
    sc.short(1, 1, FRAME_END, 0x22)
    tx.idle(64)

    # link 2: lost header block with false headers in its payload, then a cut line
    tx = sc.tx[2]
    sc.idle_until(2, begin + 67)
    sc.short(2, 2, FRAME_START, 0x23)
    sc.line(2, 2)
    tx.idle(8)
    while len(tx.data) % 8 != 1:
        tx.data.append(0)
    payload = bytearray(pixel_payload(LINE_WC, [2, 2, 15, 15, 15]))
    fakes = [
        (100, b"", header_bytes(2, RAW10, LINE_WC)),
        (400, bytes(8), bytes(_flip(header_bytes(2, RAW10, LINE_WC), 1, 2))),
        (700, bytes(8), header_bytes(2, RAW10, 800)),
        (1000, bytes(8), bytes(_flip(_flip(header_bytes(2, 0x0A, 0x1111), 0, 0), 0, 1))),
    ]
    for offset, zeros, fake in fakes:
        chunk = zeros + bytes([SYNC]) + fake
        payload[offset:offset + len(chunk)] = chunk
    payload = avoid_sync_in_crc(payload)
    lost = tx.packet(2, RAW10, LINE_WC, payload, gap=0, note="header block uncorrectable")
    assert lost.sync_index % 8 == 1
    tx.flip(lost.sync_index // 8, 65)
    tx.flip(lost.sync_index // 8, 70)
    tx.fake_syncs = 3
    sc.line(2, 2, gap=16, note="first line after the lost one")
    cut_payload = avoid_sync_in_crc(pixel_payload(LINE_WC, [2, 2, 14, 14, 14]))
    tx.cut_packet(2, RAW10, LINE_WC, cut_payload, 400, note="cut after 400 bytes")
    tx.idle(600)
    sc.line(2, 2, note="first line after the cut")
    sc.line(2, 2)
    sc.short(2, 2, FRAME_END, 0x23)
    tx.idle(64)

    # link 3: lock lost on flagged blocks and found again
    tx = sc.tx[3]
    sc.idle_until(3, begin + 101)
    sc.short(3, 3, FRAME_START, 0x24)
    sc.line(3, 3)
    tx.idle(200)
    burst = len(tx.data) // 8 + 1
    for block in range(burst, burst + 31):
        tx.flag(block, (block * 5) % 9)
    tx.idle(8 * 31 + 8)
    burst_start = burst * 9
    tx.idle(LOCK_RECORDS * 8 // 9 + 200)
    relocked = sc.record_estimate(3, len(tx.data))
    sc.window([3], burst_start, relocked, "lock")
    sc.line(3, 3, note="first line after relock")
    sc.line(3, 3)
    sc.short(3, 3, FRAME_END, 0x24)
    tx.idle(64)

    sc.render()
    sc.drain()
    sc.counters(0, ("BLOCKS_CORRECTED", "BLOCKS_UNCORRECTABLE", "BYTE_ERRORS", "HDR_CORRECTED", "HDR_UNCORRECTABLE",
                    "LOCK_LOSSES"))
    sc.context_state(0, 0)
    sc.counters(1, ("BLOCKS_UNCORRECTABLE", "HDR_CORRECTED", "HDR_UNCORRECTABLE", "PKT_UNBOUND"))
    sc.context_state(1, 0)
    sc.counter(2, "BLOCKS_UNCORRECTABLE")
    sc.counters(2, ("HDR_CORRECTED", "HDR_UNCORRECTABLE", "PKT_UNBOUND"))
    sc.context_state(2, 0, error_mask=0xFFFF0000)
    sc.read(link_register(2, "LINK_STATUS"), 1, 3, "link 2 locked and in sync")
    sc.read(link_register(3, "LOCK_LOSSES"), 1, 0xFFFF, "link 3 LOCK_LOSSES")
    sc.read_range(link_register(3, "BLOCKS_UNCORRECTABLE"), 16, 31, "link 3 BLOCKS_UNCORRECTABLE")
    sc.read_range(link_register(3, "BYTE_ERRORS"), 16, 31, "link 3 BYTE_ERRORS")
    sc.read(link_register(3, "LINK_STATUS"), 1, 3, "link 3 locked again")
    sc.context_state(3, 0)
    sc.end()
    return sc


def _flip(raw, byte, bit):
    raw = bytearray(raw)
    raw[byte] ^= 1 << bit
    return raw


def overflow():
    sc = Scenario("overflow", 6)
    sc.start()
    standard_routes(sc)
    begin = max(sc.cursor + 300, 3000)
    for link in range(4):
        sc.idle_until(link, begin + 43 * link)
        sc.short(link, link, FRAME_START, 5)
        sc.line(link, link)
        sc.tx[link].idle(64)
    warm = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4))
    hold = warm + 1200
    fill = hold + SPI_RECORDS + 300
    mixes = {
        0: ["L", "S", "L", 100, "S", "L", "L", "S", "L", "S", 100, "S", 44, 100, "L", 60],
        1: ["S", "L", "L", "S", 200, "L", "L", "S", 20, "L", "S", "S", "L", 8, 400],
    }
    for link, mix in mixes.items():
        sc.idle_until(link, fill + 57 * link)
        for item in mix:
            if item == "L":
                sc.line(link, link, note="held line")
            elif item == "S":
                sc.short(link, link, 0x0C, 0x0D00 + len(sc.tx[link].packets), note="held short packet")
            else:
                sc.line(link, link, item, note=f"held line of {item} bytes")
        sc.tx[link].idle(64)
    for link in (2, 3):
        sc.idle_until(link, fill + 57 * link)
        if link == 2:
            big = avoid_sync_in_crc(pixel_payload(8190, [2, 2, 13, 13, 13]))
            sc.tx[2].packet(2, RAW10, 8190, big, note="needs 2049 words")
        sc.line(link, link)
        sc.line(link, link)
        sc.tx[link].idle(64)
    release = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in (0, 1)) + 600
    after = release + SPI_RECORDS + 3000
    for link in range(4):
        sc.idle_until(link, after + 31 * link)
        sc.line(link, link, note="after release")
        sc.short(link, link, FRAME_END, 5)
        sc.tx[link].idle(64)
    sc.render()
    sc.wait_pos(0, hold)
    sc.out_enable(2, "output 0 takes no new packet")
    sc.wait_pos(0, release)
    sc.out_enable(3, "output 0 released")
    sc.drain()
    for link in range(4):
        sc.read(link_register(link, "PKT_OVERFLOW"), Lazy(lambda link=link: sc.dropped[link]), 0xFFFF,
                f"link {link} PKT_OVERFLOW")
    for link in range(4):
        sc.context_state(link, 0, error_mask=0)
    sc.end()
    return sc


def contexts():
    sc = Scenario("contexts", 7)
    sc.start()
    # Context 3 names the channel of context 1, so it takes channel 5 only once context 1 is disabled
    binds = {0: 3, 1: 5, 2: 9, 3: 5}
    for ctx, vc in binds.items():
        sc.bind(0, ctx, vc)
    for ctx in range(VC_CONTEXTS):
        sc.remap(0, ctx, ctx % 2, 15 - ctx)
    last = VC_CONTEXTS - 1
    sc.bind(1, 0, 2)
    sc.remap(1, 0, 1, 4)
    sc.bind(1, last, 11)
    sc.remap(1, last, 0, 10)
    begin = sc.cursor + 300
    wc = 160
    active = [3, 5, 9]
    unbound = [1, 14, 10, 0, 12]

    # round one: frames on more channels than there are contexts, some lines with CRC and word count errors
    sc.idle_until(0, begin)
    for number, vc in enumerate(active + unbound):
        sc.short(0, vc, FRAME_START, 0x30 + number)
    for round_number in range(3):
        for vc in active + unbound[:3]:
            crc_error = (vc, round_number) in ((3, 1), (3, 2), (5, 0))
            length = 120 if (vc, round_number) in ((9, 2), (9, 1), (5, 2)) else wc
            sc.line(0, vc, length, crc_error=crc_error)
    for vc in active:
        sc.short(0, vc, FRAME_END, 0x99)
    sc.tx[0].idle(64)
    disable_at = sc.record_estimate(0, len(sc.tx[0].data)) + 1200
    # round two: context 1 disabled in mid-traffic while the others keep flowing
    sc.idle_until(0, disable_at - 900)
    for vc in (3, 9, 12):
        sc.line(0, vc, wc)
    gap_end = disable_at + SPI_RECORDS + 700
    for vc in (9, 3, 9):
        sc.idle_until(0, sc.record_estimate(0, len(sc.tx[0].data)) + 200)
        sc.line(0, vc, wc)
    sc.idle_until(0, gap_end)
    for vc in (5, 3, 5, 9, 12):
        sc.line(0, vc, wc)
    sc.tx[0].idle(64)
    # round three: output 0 held, context 2 disabled while its lines wait at the head
    hold = sc.record_estimate(0, len(sc.tx[0].data)) + 600
    sc.idle_until(0, hold + SPI_RECORDS + 200)
    for vc in (9, 3, 5, 9, 12):
        sc.line(0, vc, wc, note="while output 0 is held")
    sc.tx[0].idle(64)
    disable9 = sc.record_estimate(0, len(sc.tx[0].data)) + 300
    release = disable9 + SPI_RECORDS + 500
    sc.idle_until(0, release + SPI_RECORDS + 900)
    # round four: a new frame on channel 5, now in context 3, and channel 9 unbound
    sc.short(0, 5, FRAME_START, 0x77)
    for vc in (5, 9, 5, 3, 1):
        sc.line(0, vc, wc)
    sc.short(0, 5, FRAME_END, 0x77)
    # word counts that leave the last FIFO word partly filled
    for length in (0, 1, 2, 3, 161, 162, 163):
        sc.line(0, 5, length)
    sc.tx[0].idle(64)

    # link 1: its first and last contexts flowing throughout
    sc.idle_until(1, begin + 71)
    sc.short(1, 2, FRAME_START, 0x51)
    sc.short(1, 11, FRAME_START, 0x52)
    end0 = sc.record_estimate(0, len(sc.tx[0].data))
    while sc.record_estimate(1, len(sc.tx[1].data)) < end0 - 800:
        sc.line(1, 2, wc)
        sc.line(1, 11, wc)
        sc.tx[1].idle(300)
    sc.short(1, 2, FRAME_END, 0x51)
    sc.short(1, 11, FRAME_END, 0x52)
    sc.render()

    sc.wait_pos(0, disable_at)
    sc.bind(0, 1, 5, enable=False, note="context 1 disabled in mid-traffic, context 3 takes channel 5")
    sc.wait_pos(0, hold)
    sc.out_enable(2, "output 0 takes no new packet")
    sc.wait_pos(0, disable9)
    sc.bind(0, 2, 9, enable=False, note="context 2 disabled while its lines wait")
    sc.wait_pos(0, release)
    sc.out_enable(3, "output 0 released")
    sc.drain()
    sc.counters(0, ("HDR_CORRECTED", "HDR_UNCORRECTABLE", "PKT_UNBOUND", "PKT_OVERFLOW"))
    sc.read(PKT_DISCARDED, Lazy(lambda: sc.discarded[0]), 0xFFFF, "PKT_DISCARDED_0")
    sc.read(PKT_DISCARDED + 1, 0, 0xFFFF, "PKT_DISCARDED_1")
    for ctx in range(VC_CONTEXTS):
        sc.context_state(0, ctx)
    # Every context of link 0 now holds frame state and errors, so an offset that aliases onto one reads non-zero
    for ctx in sorted({*range(VC_CONTEXTS, min(2 * VC_CONTEXTS, 16)), 8, 15} - set(range(VC_CONTEXTS))):
        for name in ("CTX_FRAME", "CTX_ERRORS"):
            sc.read(link_register(0, name, ctx), 0, note=f"link 0 {name}[{ctx}], beyond the contexts")
    sc.context_state(1, 0)
    sc.context_state(1, last)
    sc.counter(1, "PKT_UNBOUND")
    sc.end()
    return sc


def resets():
    sc = Scenario("resets", 8)
    sc.start()
    standard_routes(sc)
    begin = max(sc.cursor + 300, 3000)
    total = 23
    for link in range(4):
        sc.idle_until(link, begin + 47 * link)
        frame_of_lines(sc, link, link, 9, total)
        sc.tx[link].idle(64)
    sc.render()
    ends = [line_end_records(sc, link) for link in range(4)]

    # spi_cs_n raised inside frames
    sc.wait_pos(0, ends[0][0] + 600)
    sc.write(RESET_CONTROL, 0x10F, "frame cut after 40 clocks", clocks=40)
    sc.write(OUT_ENABLE, 0, "frame cut after 63 clocks", clocks=63)
    sc.write(OUT_ENABLE, 0, "unknown command", command=0x06)
    sc.read(RESET_CONTROL, 0, note="RESET_CONTROL unchanged")
    sc.read(OUT_ENABLE, 3, note="OUT_ENABLE unchanged")

    # each link reset alone, while its line is being sent
    line = 2
    for link in range(4):
        while ends[link][line] < sc.cursor + 200:
            line += 1
        sc.wait_pos(link, ends[link][line], f"link {link} finishes line {line}")
        start = ends[link][line] + 1
        sc.op("WAIT_OUT_HDR", link // 2, link, note=f"line {line} of link {link} is being sent")
        sc.cursor += 500
        sc.write(RESET_CONTROL, 1 << link, f"link {link} reset")
        sc.wait_ns(12000)
        sc.read(RESET_STATUS, 1 << link, 0x10F, f"link {link} held, FIFO empty")
        sc.read(link_register(link, "CTX_BIND"), link << 4 | 1, note="binding kept")
        sc.remap(link, 0, link // 2, link)
        sc.read(link_register(link, "REMAP"), link << 4 | link // 2, note="remap readable in reset")
        sc.read(link_register(link, "LINK_STATUS"), 2, 3, "receiver held, parser desynchronized")
        sc.read(link_register(link, "CTX_FRAME"), 0, note="frame state cleared")
        sc.write(RESET_CONTROL, 0, f"link {link} reset released")
        release = sc.cursor + 100
        sc.read(RESET_STATUS, 0, 0x10F, "released")
        sc.window([link], start, release + LOCK_RECORDS + 300, "link")
        line += 1

    # datapath reset while a packet is being sent
    while ends[2][line] < sc.cursor + 200:
        line += 1
    sc.wait_pos(2, ends[2][line])
    sc.op("WAIT_OUT_HDR", 1, 2, note="a line of link 2 is being sent")
    sc.cursor += 500
    start = sc.cursor - 1400
    sc.write(RESET_CONTROL, 0x100, "datapath reset")
    sc.wait_ns(3000)
    sc.op("CHECK_QUIET", 1, note="output 1 packet cut, valid low")
    sc.read(RESET_STATUS, 0x10F, 0x10F, "datapath held, every FIFO empty")
    sc.write(RESET_CONTROL, 0, "datapath reset released")
    sc.read(RESET_STATUS, 0, 0x10F, "released")
    datapath_end = sc.cursor + 200
    sc.window(range(4), start, datapath_end, "dp")

    # chip reset in mid-line, after a line of every link has been committed, so no read pointer is at zero, then a
    # frame in the first spi_sclk cycle
    line += 1
    while ends[0][line] < sc.cursor + 900 or ends[0][line - 1] < datapath_end + 300:
        line += 1
    middle = ends[0][line] - 900
    sc.wait_pos(0, middle, "link 0 in mid-line")
    start = sc.cursor - 1400
    sc.op("CHIP_RESET", link_register(0, "CTX_BIND"), 1000, 0x01, note="chip reset, then bind in the first cycle")
    sc.cursor += SPI_RECORDS + 60
    sc.binds[0].append((sc.cursor, 0, 0x01))
    sc.read(link_register(0, "CTX_BIND"), 0x01, note="first frame after reset took effect")
    for link in range(1, 4):
        sc.bind(link, 0, link)
        sc.remap(link, 0, link // 2, link)
    sc.window(range(4), start, sc.cursor + LOCK_RECORDS + 400, "chip")
    assert sc.cursor + LOCK_RECORDS + 400 < ends[0][-3], "no lines left after the chip reset"

    sc.drain(timeout_us=600)
    for link in range(4):
        sc.counters(link, ("BLOCKS_CORRECTED", "BLOCKS_UNCORRECTABLE", "HDR_UNCORRECTABLE", "PKT_OVERFLOW",
                           "LOCK_LOSSES"))
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
    for link in range(4):
        sc.read(PKT_DISCARDED + link, 0, 0xFFFF, f"PKT_DISCARDED_{link}")
    sc.end()
    return sc


def spi():
    sc = Scenario("spi", 9)
    for link in range(4):
        sc.tx[link].idle(64)
    sc.render()
    sc.read(CHIP_ID, 0x414E4401, note="CHIP_ID")
    for address, value in ((RESET_CONTROL, 0), (RESET_STATUS, 0), (OUT_ENABLE, 3), (BIST_STATUS, 0), (BIST_FAIL, 0)):
        sc.read(address, value, note=f"0x{address:04x} after reset")
    for link in range(4):
        sc.read(PKT_DISCARDED + link, 0, note=f"PKT_DISCARDED_{link} after reset")

    # every writable register, distinct contents, reserved bits written as ones
    sc.write(OUT_ENABLE, 0xFFFFFFFE, "OUT_ENABLE, reserved bits set")
    sc.read(OUT_ENABLE, 0x2, note="OUT_ENABLE")
    sc.write(OUT_ENABLE, 0xFFFFFFFD)
    sc.read(OUT_ENABLE, 0x1, note="OUT_ENABLE")
    sc.write(RESET_CONTROL, 0xFFFFFFFF, "every soft reset")
    sc.read(RESET_CONTROL, 0x10F, note="RESET_CONTROL")
    sc.poll(RESET_STATUS, 0x10F, 0xFFFFFFFF, 20, "every part held")
    sc.write(RESET_CONTROL, 0x0A5)
    sc.read(RESET_CONTROL, 0x005, note="RESET_CONTROL")
    sc.write(RESET_CONTROL, 0)
    sc.poll(RESET_STATUS, 0, 0xFFFFFFFF, 20, "released")
    values = {}
    for link in range(4):
        for ctx in range(VC_CONTEXTS):
            bind = ((ctx + 5 * link) % 16) << 4 | (ctx + link) % 2
            remap = ((15 - ctx - 3 * link) % 16) << 4 | (ctx // 2 + link) % 2
            values[link_register(link, "CTX_BIND", ctx)] = bind
            values[link_register(link, "REMAP", ctx)] = remap
    for address, value in values.items():
        sc.write(address, value | 0xFFFFFF0E)
    for address, value in values.items():
        sc.read(address, value, note=f"0x{address:04x} read back")

    # unlisted and read-only addresses
    for address in (0x0007, 0x000F, 0x0014, 0x00FF, 0x0109, 0x010F, 0x0118, 0x0128, 0x0150, 0x0500, 0x8000,
                    0xFFFF):
        sc.read(address, 0, note=f"unlisted 0x{address:04x}")
    sc.write(0x0109, 0xFFFFFFFF, "write to an unlisted address")
    sc.write(0x0007, 0xFFFFFFFF, "write to an unlisted address")
    sc.write(CHIP_ID, 0, "write to CHIP_ID")
    sc.read(0x0109, 0, note="unlisted still reads 0")
    sc.read(CHIP_ID, 0x414E4401, note="CHIP_ID unchanged")
    sc.read(OUT_ENABLE, 0x1, note="OUT_ENABLE unchanged")
    sc.read(link_register(0, "CTX_BIND", 0), values[link_register(0, "CTX_BIND", 0)], note="CTX_BIND unchanged")

    # context offsets beyond the last context, which must not alias onto the low ones
    beyond = {link: [high for high in (VC_CONTEXTS + link, 8 + 7 * (link % 2)) if VC_CONTEXTS <= high < 16]
              for link in range(4)}
    for link, highs in beyond.items():
        for high in highs:
            for name in ("CTX_BIND", "REMAP"):
                sc.write(link_register(link, name, high), 0xFFFFFFFF,
                         f"link {link} {name}[{high}], beyond the contexts")
    for link, highs in beyond.items():
        for high in highs:
            for name in ("CTX_BIND", "REMAP", "CTX_FRAME", "CTX_ERRORS"):
                sc.read(link_register(link, name, high), 0, note=f"link {link} {name}[{high}] reads 0")
        for ctx in range(VC_CONTEXTS):
            for name in ("CTX_BIND", "REMAP"):
                address = link_register(link, name, ctx)
                sc.read(address, values[address], note=f"link {link} {name}[{ctx}] unchanged")

    # frame endings
    sc.write(OUT_ENABLE, 0x2, "cs raised at the falling edge after clock 64", cs_at_fall=True)
    sc.read(OUT_ENABLE, 0x2, note="write took effect")
    sc.write(link_register(2, "REMAP", 3), 0x51, "cs raised at the falling edge after clock 64", cs_at_fall=True)
    sc.read(link_register(2, "REMAP", 3), 0x51, note="write took effect")
    sc.write(OUT_ENABLE, 0x1, "frame cut after 63 clocks", clocks=63)
    sc.read(OUT_ENABLE, 0x2, note="cut frame had no effect")
    sc.write(OUT_ENABLE, 0x1, "frame cut after 33 clocks", clocks=33)
    sc.write(OUT_ENABLE, 0x1, "unknown command 0x06", command=0x06)
    sc.read(OUT_ENABLE, 0x2, note="no effect")
    sc.write(OUT_ENABLE, 0x3, "full frame after cut ones")
    sc.read(OUT_ENABLE, 0x3, note="write took effect")

    # link register while link_clk is stopped
    sc.op("LINK_CLOCK", 0, note="link_clk stopped")
    sc.wait_ns(2000)
    sc.read(link_register(1, "BLOCKS_CORRECTED"), 0xFFFFFFFF, note="link register without link_clk")
    sc.op("LINK_CLOCK", 1, note="link_clk running")
    sc.wait_ns(2000)
    sc.read(link_register(1, "BLOCKS_CORRECTED"), 0, note="link register with link_clk")

    # frames while core_clk is stopped
    remap = link_register(2, "REMAP", 3)
    sc.read(CHIP_ID, 0x414E4401, note="CHIP_ID with core_clk running")
    sc.core_clock(False)
    sc.read(CHIP_ID, 0, note="unanswered read returns 0, not the last answer")
    sc.write(remap, 0xA0, "write while the read is unanswered")
    sc.read(remap, 0, note="read while the first one is unanswered")
    sc.core_clock(True)
    sc.wait_ns(1000, note="pending read answered")
    sc.read(CHIP_ID, 0x414E4401, note="CHIP_ID with core_clk running again")
    sc.read(remap, 0x51, note="write without core_clk was lost")
    sc.write(remap, 0xA0)
    sc.read(remap, 0xA0, note="write took effect")

    # a frame in the first spi_sclk cycle after rst_n rises
    sc.op("CHIP_RESET", OUT_ENABLE, 500, 0x1, note="chip reset, then write in the first cycle")
    sc.read(OUT_ENABLE, 0x1, note="first frame after reset took effect")
    sc.read(link_register(2, "REMAP", 3), 0, note="REMAP cleared by rst_n")
    sc.end()
    return sc


def mbist():
    sc = Scenario("mbist", 10)
    sc.start()
    standard_routes(sc)
    begin = max(sc.cursor + 300, 3000)
    for link in range(4):
        sc.idle_until(link, begin + 39 * link)
        frame_of_lines(sc, link, link, 2, 3)
        sc.tx[link].idle(64)
    first_end = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4))
    pause = first_end + 1500
    for link in range(4):
        sc.idle_until(link, pause)
    resume_data = [len(tx.data) for tx in sc.tx]
    for link in range(4):
        sc.tx[link].idle(LOCK_RECORDS * 8 // 9 + 100 + 30 * link)
        frame_of_lines(sc, link, link, 3, 2)
        sc.tx[link].idle(64)
    sc.render()
    pause_records = [sc.tx[link].record_of_data(resume_data[link]) for link in range(4)]
    ends = line_end_records(sc, 0)

    sc.wait_pos(0, ends[0] + 200)
    sc.write(BIST_CONTROL, 1, "BIST start during traffic")
    sc.read(BIST_STATUS, 0x4, 0x7, "start refused, not busy")
    for link in range(4):
        sc.op("PAUSE", 1 << link, pause_records[link], note=f"link {link} stops sending at {pause_records[link]}")
    for link in range(4):
        sc.wait_pos(link, pause_records[link])
    sc.wait_ns(20000)
    sc.write(RESET_CONTROL, 0x10F, "every soft reset")
    sc.poll(RESET_STATUS, 0x10F, 0xFFFFFFFF, 50, "every part held")
    sc.write(BIST_CONTROL, 1, "BIST start")
    sc.read(BIST_STATUS, 0x1, 0x7, "busy, refusal cleared")
    # Link 0's pair comes first and takes about 0.1 ms. Its march starts some microseconds after busy rises, so
    # the window starts 10 us after busy was read.
    sc.wait_ns(10000)
    sc.mark("power_start", "BIST on link 0's SRAM pair")
    sc.wait_ns(60000)
    sc.mark("power_end", "still on link 0's pair")
    sc.poll(BIST_STATUS, 0x2, 0x3, 2500, "BIST done")
    sc.read(BIST_STATUS, 0xFF02, 0xFF07, "every SRAM passed")
    sc.read(BIST_FAIL, 0, note="no failure")
    sc.read(RESET_CONTROL, 0x10F, note="soft resets still set")
    sc.write(RESET_CONTROL, 0, "soft resets released")
    sc.poll(RESET_STATUS, 0, 0xFFFFFFFF, 20, "released")
    sc.op("RESUME", 0xF, note="links send again")
    sc.drain(timeout_us=600)
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked again")
        sc.read(link_register(link, "CTX_FRAME"), 3 | 2 << 16, note=f"link {link} frame after BIST")
    sc.end()
    return sc


def _skipped_line(sc, link, vc, wc, fakes_from, note):
    """A line that the receiver drops at its header, carrying well-formed short packets of the same channel in its
    payload from byte `fakes_from` on. A parser that stopped skipping the payload would take them."""
    payload = bytearray(pixel_payload(wc, [link, vc, 9, 9, 9]))
    count = 0
    for offset in range(fakes_from, wc - 40, 600):
        chunk = bytes(8) + bytes([SYNC]) + header_bytes(vc, 0x0C, 0x2200 + 16 * link + count)
        payload[offset:offset + len(chunk)] = chunk
        count += 1
    packet = sc.tx[link].packet(vc, RAW10, wc, avoid_sync_in_crc(payload), note=note)
    sc.tx[link].fake_syncs = getattr(sc.tx[link], "fake_syncs", 0) + count
    return packet


def context_enables():
    sc = Scenario("context_enables", 15)
    sc.start()
    # link 0 context 1 names channel 6 but is disabled, link 1 has no context on channel 9 yet; link 3 sends to
    # output 1, which is held from the start
    sc.bind(0, 0, 0)
    sc.bind(0, 1, 6, enable=False)
    sc.remap(0, 1, 0, 6)
    sc.bind(1, 0, 1)
    sc.remap(1, 2, 0, 9)
    sc.bind(2, 0, 2)
    sc.bind(3, 0, 3)
    sc.remap(3, 0, 1, 3)
    sc.out_enable(1, "output 1 takes no new packet")
    begin = max(sc.cursor + 300, 3000)

    # links 0 and 1: a long line dropped at its header, whose context is enabled while its payload is skipped
    skipped = {}
    for link, vc in ((0, 6), (1, 9)):
        sc.idle_until(link, begin + 40 * link)
        sc.short(link, link, FRAME_START, 0x41 + link)
        sc.line(link, link, 160)
        skipped[link] = _skipped_line(sc, link, vc, 6000, 2600 + 400 * link, "dropped, enabled while skipped")
        sc.line(link, vc, 160, note="first line after the enable")
        sc.short(link, link, FRAME_END, 0x41 + link)
        sc.tx[link].idle(64)

    # link 2: a long line whose context is disabled while it arrives, so it is discarded at the head, and enabled
    # again while the discard steps over it; a short packet between the two changes is dropped at its header
    sc.idle_until(2, begin + 80)
    sc.short(2, 2, FRAME_START, 0x43)
    discarded = sc.line(2, 2, 7200, note="discarded at the head")
    between = sc.short(2, 2, 0x0C, 0x0321, gap=16, note="dropped, context disabled")
    ends = sc.record_estimate(2, discarded.last_index)
    sc.idle_until(2, ends + 1550)
    sc.short(2, 2, 0x0C, 0x0322, note="behind the discarded line")
    sc.line(2, 2, 160, note="behind the discarded line")
    sc.tx[2].idle(64)

    # link 3: a long line and two short packets wait for output 1; the context is disabled, the output released,
    # and the context enabled again while the long line is discarded
    sc.idle_until(3, begin + 120)
    waiting = sc.line(3, 3, 7796, note="waits, then discarded")
    sc.short(3, 3, 0x0C, 0x0331, note="waits behind it")
    sc.short(3, 3, 0x0C, 0x0332, note="waits behind it")
    committed = sc.record_estimate(3, waiting.last_index) + waiting.field // 4 + 100
    change = max(ends + 1200, committed)
    sc.idle_until(3, change + 3 * SPI_RECORDS + 650)
    sc.line(3, 3, 160, note="after the enable")
    sc.tx[3].idle(64)
    for link in range(4):
        sc.idle_until(link, change + 3 * SPI_RECORDS + 1200)
    sc.render()

    first = {link: sc.record_estimate(link, packet.sync_index) for link, packet in skipped.items()}
    sc.wait_pos(0, first[0] + 1200)
    sc.bind(0, 1, 6, note="link 0 context 1 enabled while its channel's line is skipped")
    assert first[1] + 600 < sc.cursor and sc.cursor + SPI_RECORDS < first[1] + 3000, "link 1's enable misses its skip"
    sc.bind(1, 2, 9, note="link 1 context 2 bound and enabled while its channel's line is skipped")
    sc.wait_pos(2, sc.record_estimate(2, discarded.sync_index) + 2700)
    sc.bind(2, 0, 2, enable=False, note="link 2 context 0 disabled while its long line arrives")
    assert sc.cursor + 300 < ends and sc.record_estimate(2, between.sync_index) < ends + 100
    sc.wait_pos(2, ends + 565)
    sc.bind(2, 0, 2, note="link 2 context 0 enabled while its line is discarded")
    assert sc.cursor <= change
    sc.wait_pos(3, change)
    sc.bind(3, 0, 3, enable=False, note="link 3 context 0 disabled while its lines wait")
    sc.out_enable(3, "output 1 released, link 3's head is discarded")
    sc.bind(3, 0, 3, note="link 3 context 0 enabled while its head is discarded")

    sc.drain()
    for link in range(4):
        sc.read(PKT_DISCARDED + link, Lazy(lambda link=link: sc.discarded[link]), 0xFFFF, f"PKT_DISCARDED_{link}")
        sc.counters(link, ("PKT_UNBOUND", "PKT_OVERFLOW", "HDR_UNCORRECTABLE"))
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
    sc.context_state(0, 1)
    sc.context_state(1, 2)
    sc.context_state(2, 0)
    sc.context_state(3, 0)
    sc.end()
    return sc


def _packet_at(sc, link, record, make):
    """Pads the link's data so that the sync byte of the packet `make(gap)` falls on `record`, or on the next data
    record when `record` carries check bits."""
    tx = sc.tx[link]
    index = len(tx.data)
    while sc.record_estimate(link, index) < record:
        index += 1
    assert index - len(tx.data) >= 8, f"link {link} is busy at record {record}"
    return make(index - len(tx.data))


def _last_end(sc, links=range(4)):
    return max(sc.record_estimate(link, len(sc.tx[link].data)) for link in links)


def clock_stops():
    sc = Scenario("clock_stops", 16)
    sc.start()
    standard_routes(sc)
    begin = max(sc.cursor + 300, 3000)
    # The documents do not say how a request meets the late answer to one that timed out. So after a link read
    # while link_clk is stopped, that link gets no request until link_clk has run for a frame. Where link_clk
    # starts as a read's request leaves, nothing else was asked of the link while it was stopped.
    restart_at_request = 2420

    def lines(start, links, wc=160, note="line"):
        for link in links:
            sc.idle_until(link, start + 23 * link)
            sc.line(link, link, wc, note=note)
            sc.tx[link].idle(64)
        return _last_end(sc, links)

    def relocked(links, record, note):
        for link in links:
            sc.idle_until(link, record + 29 * link)
            sc.line(link, link, 160, note=note)
            sc.short(link, link, 0x0B, 0x0700 + 0x10 * link + len(sc.tx[link].packets) % 16, note=note)
            sc.tx[link].idle(64)
        return _last_end(sc, links)

    # warm-up, with corrected and flagged blocks for the counters
    for link in range(4):
        tx = sc.tx[link]
        sc.idle_until(link, begin + 37 * link)
        sc.short(link, link, FRAME_START, 0x31 + link)
        sc.line(link, link, 320)
        tx.idle(64)
        first = _block_start(tx) + 1
        for number in range(2 + link):
            tx.flip(first + 3 * number, (17 * number + 5 * link) % 72)
        tx.flag(first + 12, (2 * link + 1) % 9)
        tx.idle(8 * 24)

    # link_clk stops with no reset, and a packet of link 1 starts in the first cycle after it runs again
    stop = _last_end(sc) + 600
    sc.snapshot("stop", stop)
    _packet_at(sc, 1, stop, lambda gap: sc.short(1, 1, 0x0B, 0x0611, gap=gap, note="in the first cycle"))
    _packet_at(sc, 3, stop + 4, lambda gap: sc.line(3, 3, 160, gap=gap, note="in the first cycles"))
    assert sc.cursor + 300 < stop
    sc.wait_edge(0, stop)
    sc.link_clock(False)
    sc.read(link_register(2, "BLOCKS_CORRECTED"), 0xFFFFFFFF, note="link register while link_clk is stopped")
    sc.read(RESET_STATUS, 0, 0x10F, "chip register while link_clk is stopped")
    sc.link_clock(True)
    for link in range(4):
        sc.counters(link, ("BLOCKS_CORRECTED", "BLOCKS_UNCORRECTABLE", "BYTE_ERRORS"), snap="stop")

    # BIST start refused unless every soft reset is set and held, then the BIST with link_clk stopped
    start = sc.cursor + 300
    sc.wait_pos(0, start)
    sc.write(RESET_CONTROL, 0x008, "link 3 reset")
    link3_hold = sc.cursor - SPI_RECORDS
    lines(start + 450, range(3), note="around a refused BIST start")
    sc.poll(RESET_STATUS, 0x008, 0x10F, 20, "link 3 held")
    sc.write(BIST_CONTROL, 1, "BIST start with link 3 held alone")
    lines(sc.cursor - 100, range(3), note="around a refused BIST start")
    sc.read(BIST_STATUS, 0x4, 0x7, "start refused, not busy")
    quiet = _last_end(sc) + 400
    sc.wait_pos(0, quiet)
    sc.write(RESET_CONTROL, 0x00F, "every link reset")
    links_hold = sc.cursor - SPI_RECORDS
    sc.poll(RESET_STATUS, 0x00F, 0x10F, 20, "every link held")
    sc.write(BIST_CONTROL, 1, "BIST start without the datapath reset")
    sc.read(BIST_STATUS, 0x4, 0x7, "start refused")
    sc.write(RESET_CONTROL, 0x100, "datapath reset alone")
    sc.poll(RESET_STATUS, 0x10F, 0x10F, 20, "every FIFO empty and held")
    sc.write(BIST_CONTROL, 1, "BIST start without the link resets")
    sc.read(BIST_STATUS, 0x4, 0x7, "start refused")
    sc.write(RESET_CONTROL, 0x10F, "every soft reset")
    sc.poll(RESET_STATUS, 0x10F, 0x10F, 20, "every part held")
    sc.link_clock(False)
    sc.wait_ns(2000)
    sc.write(BIST_CONTROL, 1, "BIST start with link_clk stopped")
    sc.read(BIST_STATUS, 0x1, 0x7, "busy, refusal cleared")
    sc.read(link_register(1, "CTX_BIND"), 0xFFFFFFFF, note="link register while link_clk is stopped")
    sc.poll(BIST_STATUS, 0x2, 0x3, 2500, "BIST done")
    sc.read(BIST_STATUS, 0xFF02, 0xFF07, "every SRAM passed")
    sc.read(BIST_FAIL, 0, note="no failure")
    sc.read(RESET_CONTROL, 0x10F, note="soft resets still set")
    sc.read(RESET_STATUS, 0x10F, 0x10F, "every part still held")
    sc.link_clock(True)
    sc.read(link_register(1, "CTX_BIND"), 0x11, note="binding kept")
    sc.read(link_register(0, "PKT_OVERFLOW"), 0, 0xFFFF, "link 0 PKT_OVERFLOW")
    sc.write(RESET_CONTROL, 0, "soft resets released")
    release = sc.cursor
    sc.poll(RESET_STATUS, 0, 0x10F, 20, "released")
    sc.window([3], link3_hold - 100, release + LOCK_RECORDS + 300, "link")
    sc.window(range(3), links_hold - 100, release + LOCK_RECORDS + 300, "link")
    ends = relocked(range(4), release + LOCK_RECORDS + 400, "after the BIST")

    # link resets with link_clk stopped in a line of the link: applied while stopped (links 0 and 2), or
    # released while stopped (links 1 and 3)
    for link in range(4):
        other = (link + 2) % 4
        released_stopped = link % 2 == 1
        stop = max(ends + 1000, sc.cursor + 900) + 600 + (8 * SPI_RECORDS if released_stopped else 0)
        hold = stop - 300 - 8 * SPI_RECORDS if released_stopped else stop
        _packet_at(sc, link, hold - 700, lambda gap: sc.line(link, link, 1600, gap=gap, note="cut by its link reset"))
        if released_stopped:
            assert sc.cursor + 300 < hold
            sc.wait_pos(link, hold)
            sc.write(RESET_CONTROL, 1 << link, f"link {link} reset in its line")
            sc.poll(RESET_STATUS, 1 << link, 0x10F, 20, f"link {link} held, FIFO empty")
        assert sc.cursor + 300 < stop
        _packet_at(sc, other, stop, lambda gap: sc.short(other, other, 0x0B, 0x0630 + link, gap=gap,
                                                         note="in the first cycle"))
        sc.wait_edge(link, stop)
        sc.link_clock(False)
        if released_stopped:
            sc.write(RESET_CONTROL, 0, f"link {link} released, link_clk stopped")
            sc.read(RESET_STATUS, 0, 0x10F, "released")
            sc.link_clock(True, restart_at_request)
            sc.read(link_register(link, "CTX_BIND"), link << 4 | 1, note="binding, read as link_clk starts")
            release = stop
        else:
            sc.write(RESET_CONTROL, 1 << link, f"link {link} reset, link_clk stopped")
            sc.read(link_register(link, "LINK_STATUS"), 0xFFFFFFFF, note="link register while link_clk is stopped")
            sc.read(link_register(other, "PKT_UNBOUND"), 0xFFFFFFFF, note="another link's register")
            sc.link_clock(True)
            sc.poll(RESET_STATUS, 1 << link, 0x10F, 20, f"link {link} held, FIFO empty")
        # registers of the held link, also after its root gate has long been closed
        tx = sc.tx[link]
        if not released_stopped:
            sc.read(link_register(link, "LINK_STATUS"), 2, 3, "receiver held, parser desynchronized")
            for name in ("BLOCKS_UNCORRECTABLE", "BYTE_ERRORS", "PKT_UNBOUND"):
                sc.read(link_register(link, name), 0, 0xFFFF, f"link {link} {name} cleared")
            sc.read(link_register(link, "CTX_FRAME"), 0, note="frame state cleared")
            sc.bind(link, 3, 12 + link, note=f"link {link} CTX_BIND[3] written while held")
            sc.remap(link, 3, link // 2, 12 + link)
            sc.read(link_register(link, "CTX_BIND", 3), (12 + link) << 4 | 1, note="written while held")
            flagged = _block_start(tx)
            for block in range(flagged + 20, flagged + 60):
                tx.flag(block, block % 9)
            sc.wait_ns(10000, "receiver held and idle")
            sc.read(link_register(link, "BYTE_ERRORS"), 0, 0xFFFF, "still cleared, pins flagged")
            sc.read(link_register(link, "CTX_BIND", 3), (12 + link) << 4 | 1, note="kept")
            sc.read(link_register(link, "CTX_BIND"), link << 4 | 1, note="binding kept")
            sc.write(RESET_CONTROL, 0, f"link {link} reset released")
            release = sc.cursor
            assert sc.record_estimate(link, 8 * (flagged + 60)) < release - 400
            sc.read(link_register(link, "LINK_STATUS"), 2, 3, "hunting, parser desynchronized")
        sc.window([link], hold - 800, release + LOCK_RECORDS + 300, "link")
        ends = relocked([link], release + LOCK_RECORDS + 400, f"after link {link}'s reset")
        if not released_stopped:
            sc.idle_until(link, ends + 50)
            sc.line(link, 12 + link, 160, note="context bound while held")
            sc.tx[link].idle(64)
            ends = _last_end(sc, [link])
        sc.wait_pos(link, ends - 300)
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked again and in sync")

    # datapath resets: set while link_clk is stopped and cleared with it running, and set with it running and
    # cleared while it is stopped
    stop = max(_last_end(sc), sc.cursor) + 600
    sc.wait_edge(0, stop)
    sc.link_clock(False)
    sc.write(RESET_CONTROL, 0x100, "datapath reset, link_clk stopped")
    sc.read(link_register(3, "LINK_STATUS"), 0xFFFFFFFF, note="link register while link_clk is stopped")
    sc.link_clock(True)
    sc.poll(RESET_STATUS, 0x10F, 0x10F, 20, "every FIFO empty and held")
    edge = sc.cursor + 300
    sc.wait_edge(0, edge)
    sc.write(RESET_CONTROL, 0, "datapath reset released")
    # the release reaches the write sides from 320 to 375 link cycles after the frame starts
    for number in range(24):
        for link in range(4):
            _packet_at(sc, link, edge + 200 + 20 * number + 5 * link,
                       lambda gap: sc.short(link, link, 0x0B, 0x0800 + 0x10 * number + link, gap=gap,
                                            note="around the release"))
    sc.window(range(4), stop - 100, edge + 400, "dp")
    sc.read(RESET_STATUS, 0, 0x10F, "released")

    hold = max(_last_end(sc), sc.cursor) + 300
    sc.wait_pos(0, hold)
    sc.write(RESET_CONTROL, 0x100, "datapath reset")
    sc.poll(RESET_STATUS, 0x10F, 0x10F, 20, "every FIFO empty and held")
    stop = sc.cursor + 300
    _packet_at(sc, 0, stop - 600, lambda gap: sc.line(0, 0, 1600, gap=gap, note="dropped under the datapath reset"))
    sc.line(0, 0, 160, note="after the dropped line")
    for link in (1, 2):
        _packet_at(sc, link, stop + 9 * (link - 1),
                   lambda gap: sc.short(link, link, 0x0B, 0x0640 + link, gap=gap, note="in the first cycles"))
    sc.wait_edge(0, stop)
    sc.link_clock(False)
    sc.write(RESET_CONTROL, 0, "datapath reset released, link_clk stopped")
    sc.read(RESET_STATUS, 0, 0x10F, "released")
    sc.link_clock(True, restart_at_request)
    sc.read(link_register(1, "LINK_STATUS"), 1, 3, "link 1 locked and in sync, read as link_clk starts")
    sc.window(range(4), hold - 100, stop - 1, "dp")
    ends = lines(max(_last_end(sc), stop) + 100, range(4), note="after the datapath resets")
    ends = lines(ends + 100, range(4), note="after the datapath resets")

    # Chip resets with link_clk stopped in a line of every link. The first frame writes a core register, or a
    # link register whose request meets link_clk starting again. Full lines ahead of each reset leave the
    # committed pointers between 512 and 1535 words, where bit 9 of their Gray code is set.
    for number, parities in enumerate(((1, 0, 1, 0), (0, 1, 0, 1))):
        for _ in range(2 + number):
            ends = lines(ends + 100, range(4), LINE_WC, "fills the FIFO pointers")
        stop = max(ends + 900, sc.cursor + 4 * SPI_RECORDS) + 700
        for link in range(4):
            _packet_at(sc, link, stop - 600 + 31 * link,
                       lambda gap: sc.line(link, link, 1600, gap=gap, note="cut by the chip reset"))
        sc.request_parity(parities)
        assert sc.cursor + 300 < stop
        sc.wait_edge(0, stop)
        sc.link_clock(False)
        sc.chip_reset_state(stop)
        if number == 0:
            sc.op("CHIP_RESET", link_register(2, "REMAP", 1), 1000, 0x51,
                  note="chip reset with link_clk stopped, then a REMAP write in the first cycle")
            sc.remaps[2][1] = (1, 5)
            sc.read(link_register(2, "REMAP", 1), 0x51, note="first frame after reset took effect")
            sc.read(OUT_ENABLE, 3, note="OUT_ENABLE at its reset value")
            sc.link_clock(True, 6500, "link_clk starts as the next frame's request leaves")
            sc.bind(0, 0, 0)
        else:
            sc.link_clock(True, 7510, "link_clk starts as the first frame's request leaves")
            sc.op("CHIP_RESET", link_register(1, "CTX_BIND"), 1000, 0x11,
                  note="chip reset with link_clk stopped, then a CTX_BIND write in the first cycle")
            sc.binds[1].append((stop, 0, 0x11))
            sc.bind_values[1][0] = 0x11
            sc.count_request(link_register(1, "CTX_BIND"))
        sc.cursor = max(sc.cursor, stop + 10)
        for link in range(4):
            sc.read(link_register(link, "CTX_BIND"), sc.bind_values[link][0], note=f"link {link} CTX_BIND[0]")
        for link in range(4):
            sc.read(link_register(link, "CTX_BIND", 3), 0, note=f"link {link} CTX_BIND[3] cleared")
            sc.read(link_register(link, "BYTE_ERRORS"), 0, 0xFFFF, f"link {link} BYTE_ERRORS cleared")
        for link in range(4):
            if not sc.bind_values[link][0]:
                sc.bind(link, 0, link)
            if link:
                sc.remap(link, 0, link // 2, link)
        for link in range(4):
            sc.read(PKT_DISCARDED + link, 0, 0xFFFF, f"PKT_DISCARDED_{link}")
        # a soft reset before any packet: the FIFOs are empty since the chip reset, so they are held within 1 us
        control, held = ((0x100, 0x10F), (0x00F, 0x00F))[number]
        sc.write(RESET_CONTROL, control, "soft reset with no packet since the chip reset")
        sc.poll(RESET_STATUS, held, 0x10F, 2, "held")
        sc.write(RESET_CONTROL, 0, "released")
        sc.poll(RESET_STATUS, 0, 0x10F, 2, "released")
        sc.window(range(4), stop - 700, sc.cursor + LOCK_RECORDS + 400, "chip")
        ends = relocked(range(4), sc.cursor + LOCK_RECORDS + 500, "after the chip reset")

    for link in range(4):
        sc.idle_until(link, ends + 300)
    sc.render()
    sc.drain()
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
        sc.counters(link, ("BLOCKS_CORRECTED", "BLOCKS_UNCORRECTABLE", "HDR_UNCORRECTABLE", "PKT_UNBOUND",
                           "PKT_OVERFLOW", "LOCK_LOSSES"))
        sc.context_state(link, 0, error_mask=0)
    sc.end()
    return sc


def stopped_resets():
    sc = Scenario("stopped_resets", 17)
    sc.start()
    standard_routes(sc)
    begin = max(sc.cursor + 300, 3000)

    def lines(start, note):
        for link in range(4):
            sc.idle_until(link, start + 23 * link)
            sc.line(link, link, 160, note=note)
            sc.short(link, link, 0x0B, 0x0900 + 0x10 * link + len(sc.tx[link].packets) % 16, note=note)
            sc.tx[link].idle(64)
        return _last_end(sc)

    # Each reset is set and cleared while link_clk is stopped, after every FIFO has sent what it held. Whether
    # the hold reaches the receiver then is not defined, but the FIFO must be empty once the reset is cleared.
    ends = lines(begin, "before the resets")
    stop = ends + 1500
    assert sc.cursor + 300 < stop
    sc.wait_edge(0, stop)
    sc.link_clock(False)
    sc.write(RESET_CONTROL, 0x004, "link 2 reset, link_clk stopped")
    sc.read(RESET_CONTROL, 0x004)
    sc.write(RESET_CONTROL, 0, "link 2 reset released, link_clk still stopped")
    sc.read(RESET_STATUS, 0, 0x10F, "nothing held")
    sc.link_clock(True, 2420, "link_clk starts as the next request leaves")
    sc.read(link_register(2, "CTX_BIND"), 0x21, note="link 2 binding, read as link_clk starts")
    sc.window([2], stop - 100, stop + LOCK_RECORDS + 300, "stopped")
    ends = lines(stop + LOCK_RECORDS + 400, "after link 2's reset")

    stop = max(ends, sc.cursor) + 1000
    sc.wait_edge(0, stop)
    sc.link_clock(False)
    sc.write(RESET_CONTROL, 0x100, "datapath reset, link_clk stopped")
    sc.read(RESET_CONTROL, 0x100)
    sc.write(RESET_CONTROL, 0, "datapath reset released, link_clk still stopped")
    sc.read(RESET_STATUS, 0, 0x10F, "nothing held")
    sc.link_clock(True, 2420, "link_clk starts as the next request leaves")
    sc.read(link_register(0, "LINK_STATUS"), 1, 3, "link 0 locked and in sync, read as link_clk starts")
    sc.window(range(4), stop - 100, stop + 100, "dp")
    ends = lines(stop + 200, "after the datapath reset")
    for link in range(4):
        sc.idle_until(link, ends + 300)
    sc.render()

    sc.drain()
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
        sc.read(link_register(link, "PKT_OVERFLOW"), 0, 0xFFFF, f"link {link} PKT_OVERFLOW")
    sc.end()
    return sc


def _alignment_at(tx, record):
    alignment = tx.alignment
    for at, value in sorted(tx.realignments):
        if at <= record:
            alignment = value
    return alignment


def _start_record(sc, link, packet):
    """The link cycle in which the write side sees the packet's start: 16 cycles after the record of the header's
    last byte, or 15 when the stream sits on the record boundaries."""
    return packet.last_record + 16 - int(_alignment_at(sc.tx[link], packet.first_record) == 0)


def start_resets():
    sc = Scenario("start_resets", 19)
    sc.start()
    standard_routes(sc)
    begin = max(sc.cursor + 300, 3000)

    # Resets that reach the write side in the cycle after a packet's start, each after a line has moved the
    # committed pointer away from zero. The datapath reset comes first, while every link keeps its first bit
    # alignment, so the short packets of all four links can be placed to start in the same cycle.
    spacing = LOCK_RECORDS + 2400
    anchors = [begin + spacing * number for number in range(8)]
    starts = []
    for number, anchor in enumerate(anchors[:5]):
        links = range(4) if number == 0 else [number - 1]
        for link in range(4):
            sc.idle_until(link, anchor + 23 * link)
            sc.line(link, link, 160, note="moves the committed pointer")
            sc.tx[link].idle(64)
        target = anchor + 800
        heads = {}
        for link in links:
            late = int(sc.tx[link].alignment == 0) if number == 0 else 0
            heads[link] = _packet_at(sc, link, target + late, lambda gap, link=link: sc.short(
                link, link, 0x0B, 0x0A00 + 0x10 * number + link, gap=gap, note="starts as the reset arrives"))
        # lines on every link through the hold, its release and the lock that follows
        for link in range(4):
            sc.tx[link].idle(8)
            while sc.record_estimate(link, len(sc.tx[link].data)) < anchors[number + 1] - 600:
                sc.line(link, link, 160, gap=200, note="through and after the reset")
        starts.append(heads)

    # a line of every link, the lines of links 0 and 1 held in their FIFOs by the disabled output 0 when link_clk
    # stops, and lines again once it runs
    for link in range(4):
        sc.idle_until(link, anchors[5] + 23 * link)
        sc.line(link, link, 160, note="held in the FIFO at the reset" if link < 2 else "before the reset")
        sc.idle_until(link, anchors[6] + 23 * link)
        sc.line(link, link, 160, note="after the reset")
        sc.short(link, link, 0x0B, 0x0B00 + link, note="after the reset")
        sc.idle_until(link, anchors[7])
    sc.render()

    # the write hold reaches the write sides 322 link cycles after the frame starts
    heads = starts[0]
    start = _start_record(sc, 0, heads[0])
    assert all(_start_record(sc, link, packet) == start for link, packet in heads.items()), "starts apart"
    edge = start + 1 - 322
    sc.wait_edge(0, edge, f"link 0 at record {edge}")
    sc.cursor = edge
    sc.write(RESET_CONTROL, 0x100, "datapath reset, in the cycle after every link's packet start")
    sc.poll(RESET_STATUS, 0x10F, 0x10F, 20, "datapath held, every FIFO empty")
    sc.write(RESET_CONTROL, 0, "datapath reset released")
    sc.window(range(4), edge - 100, sc.cursor + 100, "dp")
    for link in range(4):
        sc.read(link_register(link, "PKT_OVERFLOW"), 0, 0xFFFF, f"link {link} PKT_OVERFLOW after the datapath reset")

    # each link reset alone; the hold reaches the write side 321 link cycles after the frame starts
    for number, heads in enumerate(starts[1:]):
        link, packet = next(iter(heads.items()))
        edge = _start_record(sc, link, packet) + 1 - 321
        assert sc.cursor + 100 < edge, "rounds overlap"
        sc.wait_edge(link, edge, f"link {link} at record {edge}")
        sc.cursor = edge
        sc.write(RESET_CONTROL, 1 << link, f"link {link} reset, in the cycle after its packet start")
        sc.poll(RESET_STATUS, 1 << link, 0x10F, 20, f"link {link} held, its FIFO empty")
        sc.wait_ns(2000, f"link {link} quiet, its root gate closed")
        sc.write(RESET_CONTROL, 0, f"link {link} reset released")
        release = sc.cursor + 100
        sc.window([link], edge - 100, release + LOCK_RECORDS + 300, "link")
        sc.read(link_register(link, "PKT_OVERFLOW"), 0, 0xFFFF, f"link {link} PKT_OVERFLOW after its reset")
        assert release + LOCK_RECORDS + 300 < anchors[number + 2] - 100, "no lock before the next round"

    # The datapath reset set and cleared while link_clk is stopped and two FIFOs hold a committed line. The write
    # sides never see the hold, so the read sides must step over the line up to the committed pointers, and no
    # further, for the pointer pairs to agree once link_clk runs again.
    sc.wait_pos(0, anchors[5] - 200, "the lines before have left")
    sc.out_enable(2, "output 0 disabled, so links 0 and 1 keep their next line")
    stop = anchors[5] + 1000
    sc.wait_edge(0, stop)
    sc.link_clock(False)
    sc.write(RESET_CONTROL, 0x100, "datapath reset, link_clk stopped")
    sc.read(RESET_CONTROL, 0x100)
    sc.write(RESET_CONTROL, 0, "datapath reset released, link_clk still stopped")
    sc.out_enable(3, "output 0 enabled")
    sc.link_clock(True, 2420, "link_clk starts as the next request leaves")
    sc.read(link_register(1, "LINK_STATUS"), 1, 3, "link 1 locked and in sync, read as link_clk starts")
    sc.window(range(4), anchors[5], stop + 100, "dp")
    for link in range(4):
        sc.read(link_register(link, "PKT_OVERFLOW"), 0, 0xFFFF, f"link {link} PKT_OVERFLOW after the stopped reset")

    sc.drain()
    for link in range(4):
        sc.counters(link, ("BLOCKS_UNCORRECTABLE", "HDR_UNCORRECTABLE", "PKT_OVERFLOW"))
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
    sc.end()
    return sc


def stopped_edges():
    sc = Scenario("stopped_edges", 18)
    sc.start()
    sc.bind(1, 0, 1)
    # Chip resets with link_clk stopped on link 1: from 10 to 30 link cycles after the sync byte of a line, around
    # the header's admission, and while a short packet that follows a full line waits for the line's committed
    # pointer to walk to its end. The first frame binds link 1 again as link_clk starts.
    record = max(sc.cursor + 300, 3000)
    stops = [("header", offset) for offset in range(10, 31, 4)]
    stops += [("commit", offset) for offset in (3, 20, 90, 200, 330)]
    for number, (kind, offset) in enumerate(stops):
        if kind == "header":
            line = _packet_at(sc, 1, record, lambda gap: sc.line(1, 1, 160, gap=gap, note="cut by the chip reset"))
            stop = sc.record_estimate(1, line.sync_index) + offset
        else:
            _packet_at(sc, 1, record, lambda gap: sc.line(1, 1, LINE_WC, gap=gap, note="committing at the reset"))
            short = sc.short(1, 1, 0x0B, 0x0B00 + number, note="waits for the line's commit")
            stop = sc.record_estimate(1, short.last_index) + offset
        assert sc.cursor + 300 < stop
        sc.wait_edge(1, stop)
        sc.link_clock(False)
        sc.chip_reset_state(stop)
        sc.link_clock(True, 7510, "link_clk starts as the first frame's request leaves")
        sc.op("CHIP_RESET", link_register(1, "CTX_BIND"), 1000, 0x11,
              note=f"chip reset with link_clk stopped {offset} cycles after the sync byte")
        sc.binds[1].append((stop, 0, 0x11))
        sc.bind_values[1][0] = 0x11
        sc.cursor = stop + 10
        sc.read(link_register(1, "LINK_STATUS"), 2, 3, "hunting, parser desynchronized")
        sc.window(range(4), record - 100, sc.cursor + LOCK_RECORDS + 300, "chip")
        sc.idle_until(1, sc.cursor + LOCK_RECORDS + 400)
        sc.line(1, 1, 160, note="after the chip reset")
        sc.short(1, 1, 0x0B, 0x0A00 + number, note="after the chip reset")
        record = _last_end(sc, [1]) + 1000
    for link in range(4):
        sc.idle_until(link, record)
    sc.render()
    sc.drain()
    sc.read(link_register(1, "LINK_STATUS"), 1, 3, "link 1 locked and in sync")
    sc.counters(1, ("BLOCKS_UNCORRECTABLE", "HDR_UNCORRECTABLE", "PKT_UNBOUND", "PKT_OVERFLOW"))
    sc.context_state(1, 0)
    sc.end()
    return sc


def _corrupt(raw, bits):
    """Header bytes with header bits inverted: 0 to 25 the covered bits, 26 to 31 the ECC bits."""
    raw = bytearray(raw)
    for bit in bits:
        if bit < 24:
            raw[bit // 8] ^= 1 << (bit % 8)
        elif bit < 26:
            raw[3] ^= 1 << (bit - 18)
        else:
            raw[3] ^= 1 << (bit - 26)
    return bytes(raw)


def _block_start(tx):
    """Pads the data stream to a block boundary and returns the next block number."""
    tx.idle(-len(tx.data) % 8)
    return len(tx.data) // 8


def counters():
    sc = Scenario("counters", 11)
    sc.start()
    channels = {link: [(3 * ctx + 5 * link + 1) % 16 for ctx in range(VC_CONTEXTS)] for link in range(4)}
    unbound = {link: [vc for vc in range(16) if vc not in channels[link]] for link in range(4)}
    for link in range(4):
        for ctx in range(VC_CONTEXTS):
            sc.bind(link, ctx, channels[link][ctx])
            sc.remap(link, ctx, (ctx + link) % 2, (5 * ctx + 3 * link + 2) % 16)
    begin = max(sc.cursor + 300, 3000)

    def word_count(link, ctx):
        return 24 + 8 * ctx + 4 * link

    # round one: a frame on every context, then line, header and valid faults
    for link in range(4):
        tx = sc.tx[link]
        vcs = channels[link]
        sc.idle_until(link, begin + 41 * link)
        for ctx in range(VC_CONTEXTS):
            sc.short(link, vcs[ctx], FRAME_START, 0x20 + 0x100 * link + ctx)
        lines = [1 + (ctx + link) % 3 for ctx in range(VC_CONTEXTS)]
        for number in range(3):
            for ctx in range(VC_CONTEXTS):
                if number >= lines[ctx]:
                    continue
                wc = word_count(link, ctx)
                if number == lines[ctx] - 1 and number > 0 and (3 * ctx + link) % 4 == 2:
                    wc += 4
                sc.line(link, vcs[ctx], wc, crc_error=number == 0 and (ctx + link) % 4 == 1)

        # single errors, a double error and flagged bytes in idle blocks
        tx.idle(64)
        first = _block_start(tx) + 1
        singles = 3 + link
        for number in range(singles):
            tx.flip(first + 3 * number, (11 * number + 7 * link) % 72)
        double = first + 3 * singles + 2
        tx.flip(double, 2 + link)
        tx.flip(double, 40 + 3 * link)
        for number in range(2 + link):
            tx.flag(double + 4 + 2 * number, (number + 2 * link) % 9)
        both = double + 4 + 2 * (2 + link)
        tx.flag(both, (link + 3) % 9)
        tx.flip(both, (13 * link + 5) % 72)
        tx.idle(8 * (3 * singles + 2 * link + 16))
        tx.gap_before_line(tx.line_of(len(tx.data)) + 3, 2 + link)
        tx.idle(32)

        # corrected headers on a bound and an unbound channel, rejected ones, unbound packets
        ctx = (link + 2) % VC_CONTEXTS
        for number in range(3):
            raw = _corrupt(header_bytes(vcs[ctx], 0x08 + number, 0x1200 + 0x10 * link + number),
                           [(5 * number + 9 * link) % 32])
            assert decode_header(raw)[3] == "corrected"
            sc.short(link, vcs[ctx], 0x08 + number, 0x1200 + 0x10 * link + number, header=raw,
                     note="corrected header")
        other = (link + 3) % VC_CONTEXTS
        raw = _corrupt(header_bytes(vcs[other], RAW10, word_count(link, other)), [13 + link])
        sc.line(link, vcs[other], word_count(link, other), header=raw, note="line with a corrected header")
        raw = _corrupt(header_bytes(unbound[link][2], 0x0D, 0x0700 + link), [27 + link])
        sc.short(link, unbound[link][2], 0x0D, 0x0700 + link, header=raw, note="corrected header, unbound")
        sc.short(link, unbound[link][0], 0x0A, 0x4400 + link, note="unbound short packet")
        sc.line(link, unbound[link][1], 40 + 4 * link, note="unbound line")
        raw = _corrupt(header_bytes(vcs[ctx], 0x0C, 0x3300 + link), [link, link + 9])
        assert decode_header(raw)[3] == "rejected"
        sc.short(link, vcs[ctx], 0x0C, 0x3300 + link, header=raw, note="rejected header")
        sc.line(link, vcs[other], word_count(link, other) + 8, note="first header after it, wrong word count")
        sc.line(link, vcs[other], word_count(link, other), note="accepted")

        # lines cut by valid gaps of one and three cycles, each followed by a line of the expected length
        cut = (link + 5) % VC_CONTEXTS
        sc.gapped_line(link, vcs[cut], word_count(link, cut) + 48, 8 + 8 * link, 1, note="cut by one invalid cycle")
        sc.line(link, vcs[cut], word_count(link, cut), note="first line after the cut")
        cut = (link + 4) % VC_CONTEXTS
        sc.gapped_line(link, vcs[cut], word_count(link, cut) + 40, 16, 3, note="cut by three invalid cycles")
        sc.line(link, vcs[cut], word_count(link, cut), note="first line after the cut")
        tx.idle(64)
    round_end = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4))

    # first snapshot, read while the links are paused
    middle = round_end + 300
    middle_names = ("BLOCKS_CORRECTED", "BYTE_ERRORS", "HDR_CORRECTED", "HDR_UNCORRECTABLE", "PKT_UNBOUND")
    sc.snapshot("middle", middle)

    # round two: a line on every context, a new frame on the odd ones, and a line too long for the FIFO
    second = middle + 400
    for link in range(4):
        vcs = channels[link]
        sc.idle_until(link, second + 37 * link)
        for ctx in range(1, VC_CONTEXTS, 2):
            sc.short(link, vcs[ctx], FRAME_START, 0x60 + 0x100 * link + ctx)
        for number in range(2):
            for ctx in range(VC_CONTEXTS):
                if number == 0 or ctx % 2:
                    wc = word_count(link, ctx) + (4 if (ctx + link) % 4 == 2 else 0)
                    sc.line(link, vcs[ctx], wc)
        sc.line(link, vcs[-1], 8190, note="needs 2049 words")
        sc.tx[link].idle(64)

    # lock lost on 31 flagged blocks, a link at a time, and found again
    bursts = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4)) + 300
    burst_starts = []
    relocked = []
    for link in range(4):
        tx = sc.tx[link]
        sc.idle_until(link, bursts + 400 * link)
        burst = _block_start(tx)
        for block in range(burst, burst + 31):
            tx.flag(block, (block * 5 + link) % 9)
        start = sc.record_estimate(link, 8 * burst)
        burst_starts.append(start)
        tx.idle(8 * 31 + LOCK_RECORDS * 8 // 9 + 200)
        relocked.append(sc.record_estimate(link, len(tx.data)))
        sc.window([link], start, relocked[-1], "lock")

    # round three: the first lines after relock, of the expected length
    third = max(relocked) + 100
    for link in range(4):
        sc.idle_until(link, third + 23 * link)
        sc.line(link, channels[link][0], word_count(link, 0), note="first line after relock")
        sc.short(link, channels[link][0], 0x0B, 0x0500 + link)
        sc.tx[link].idle(64)
    final = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4)) + 300
    sc.snapshot("final", final)

    # every link reset at once while the links are paused, then the hunt from the record where they stopped
    sc.window(range(4), final + 1, final + LOCK_RECORDS + 300, "link")
    after = final + LOCK_RECORDS + 400
    for link in range(4):
        tx = sc.tx[link]
        vcs = channels[link]
        ctx = (link + 1) % VC_CONTEXTS
        sc.idle_until(link, after + 29 * link)
        sc.short(link, vcs[ctx], FRAME_START, 0x70 + link)
        sc.line(link, vcs[ctx], word_count(link, ctx))
        sc.line(link, vcs[ctx], word_count(link, ctx), crc_error=True)
        raw = _corrupt(header_bytes(vcs[ctx], 0x09, 0x0900 + link), [20 + link])
        sc.short(link, vcs[ctx], 0x09, 0x0900 + link, header=raw, note="corrected header")
        sc.short(link, unbound[link][3], 0x0A, 0x0A00 + link, note="unbound short packet")
        tx.idle(32)
        tx.flip(_block_start(tx) + 1, 30 + link)
        tx.idle(64)
    sc.render()

    # the script
    assert sc.cursor <= begin
    sc.pause(middle)
    for link in range(4):
        sc.wait_pos(link, middle)
    for link in range(4):
        sc.counters(link, middle_names, snap="middle")
    for link in range(4):
        for ctx in range(VC_CONTEXTS):
            sc.context_state(link, ctx, snap="middle")
    sc.resume(middle)

    for link in range(4):
        done = burst_starts[link] + 31 * 9
        assert sc.cursor <= done
        sc.wait_pos(link, done + 10, f"link {link} has sent its flagged blocks")
        sc.read(link_register(link, "LINK_STATUS"), 2, 3, f"link {link} hunting after the lock loss")
        # The lock falls at the 16th flagged block at the earliest and needs 64 good blocks to come back
        assert sc.cursor <= burst_starts[link] + 80 * 9
    sc.pause(final)
    for link in range(4):
        sc.wait_pos(link, final)
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked again and in sync")
        sc.counters(link, ("BLOCKS_CORRECTED", "BYTE_ERRORS", "HDR_CORRECTED", "HDR_UNCORRECTABLE", "PKT_UNBOUND"),
                    snap="final")
        sc.read(link_register(link, "PKT_OVERFLOW"), Lazy(lambda link=link: sc.dropped[link]), 0xFFFF,
                f"link {link} PKT_OVERFLOW")
        sc.read(link_register(link, "LOCK_LOSSES"), 1, 0xFFFF, f"link {link} LOCK_LOSSES")
        sc.read_range(link_register(link, "BLOCKS_UNCORRECTABLE"),
                      Lazy(lambda link=link: sc.rx_b[link].snapshots["final"]["counters"]["BLOCKS_UNCORRECTABLE"] + 16),
                      Lazy(lambda link=link: sc.rx_b[link].snapshots["final"]["counters"]["BLOCKS_UNCORRECTABLE"] + 31),
                      f"link {link} BLOCKS_UNCORRECTABLE, some flagged blocks fall in the hunt")
    for link in range(4):
        for ctx in range(VC_CONTEXTS):
            sc.context_state(link, ctx, snap="final")
    for link in range(4):
        ctx = (1 - link) % 4
        for offset in (0x80, 0x88, 0x90 + ctx, 0xB0 + ctx, 0xC0 + ctx):
            address = 0x100 * (link + 1) + offset
            sc.read(address, 0, note=f"unlisted 0x{address:04x}, above the link registers")

    sc.write(RESET_CONTROL, 0x00F, "every link reset")
    sc.poll(RESET_STATUS, 0x00F, 0x10F, 20, "every link held, FIFOs empty")
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 2, 3, f"link {link} receiver held")
        for name in COUNTERS:
            sc.read(link_register(link, name), 0, 0xFFFF, f"link {link} {name} cleared")
        for ctx in range(VC_CONTEXTS):
            sc.read(link_register(link, "CTX_FRAME", ctx), 0, note=f"link {link} CTX_FRAME[{ctx}] cleared")
            sc.read(link_register(link, "CTX_ERRORS", ctx), 0, note=f"link {link} CTX_ERRORS[{ctx}] cleared")
        ctx = (3 * link + 2) % VC_CONTEXTS
        sc.read(link_register(link, "CTX_BIND", ctx), channels[link][ctx] << 4 | 1, note="binding kept")
        sc.read(link_register(link, "REMAP", ctx), ((5 * ctx + 3 * link + 2) % 16) << 4 | (ctx + link) % 2,
                note="remap entry kept")
    sc.write(RESET_CONTROL, 0, "link resets released")
    sc.read(RESET_STATUS, 0, 0x10F, "released")
    sc.resume(final)

    sc.drain()
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
        sc.counters(link, [name for name in COUNTERS if name != "PKT_OVERFLOW"])
        sc.read(link_register(link, "PKT_OVERFLOW"), 0, 0xFFFF, f"link {link} PKT_OVERFLOW")
        sc.context_state(link, (link + 1) % VC_CONTEXTS)
        sc.context_state(link, (link + 2) % VC_CONTEXTS)
    sc.end()
    return sc


def scheduler():
    sc = Scenario("scheduler", 12)
    sc.start()
    # context 0 to output 0, context 1 to output 1, context 2 to output 0 until it is disabled
    for link in range(4):
        sc.bind(link, 0, link)
        sc.remap(link, 0, 0, link)
        sc.bind(link, 1, 4 + link)
        sc.remap(link, 1, 1, 8 + link)
        sc.bind(link, 2, 8 + link)
        sc.remap(link, 2, 0, 12 + link)
    begin = max(sc.cursor + 300, 3000)

    # latency of every link to each output, one link at a time
    slot = begin
    for link in range(4):
        tx = sc.tx[link]
        sc.idle_until(link, slot)
        frame = sc.short(link, link, FRAME_START, 0x10 + link, note="frame start, latency")
        tx.mark_last_byte(frame)
        tx.idle(200)
        line = sc.line(link, 4 + link, 320, note="line, latency")
        tx.mark_last_byte(line)
        tx.idle(16)
        slot = sc.record_estimate(link, len(tx.data)) + 600

    # a queue on every link for one output at a time, released together
    def queue(output, start, counts, last_served, wc=480, note=None, first_place=1):
        note = note or f"queued for output {output}"
        for link in range(4):
            sc.idle_until(link, start + 31 * link)
            for _ in range(counts[link]):
                sc.line(link, 4 * output + link, wc, note=note)
            sc.tx[link].idle(64)
        release = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4)) + 600
        order = schedule_order({link: [1 + (wc + 3) // 4] * counts[link] for link in range(4)}, last_served)
        queues = {link: [packet for packet in sc.tx[link].packets if packet.note == note] for link in range(4)}
        for place, link in enumerate(order, first_place):
            queues[link].pop(0).seq = place
        return release, order

    hold_one = slot + 300
    release_one, order_one = queue(1, hold_one + SPI_RECORDS + 300, {0: 2, 1: 2, 2: 2, 3: 3}, 3)
    assert order_one == [3, 0, 1, 2, 3, 0, 1, 2, 3], order_one
    hold_zero = release_one + SPI_RECORDS + 2000
    release_zero, order_zero = queue(0, hold_zero + SPI_RECORDS + 300, {0: 2, 1: 3, 2: 2, 3: 2}, 3)
    assert order_zero == [1, 2, 3, 0, 1, 2, 3, 0, 1], order_zero

    # three-way ties on output 1 right after it served link 0, then link 1
    ties = []
    start = release_zero + SPI_RECORDS + 2000
    place = len(order_one) + 1
    for lead, expected in ((0, [1, 2, 3, 1, 2, 3]), (1, [2, 3, 0, 2, 3, 0])):
        sc.idle_until(lead, start)
        sc.line(lead, 4 + lead, 120, note="served last on output 1")
        sc.tx[lead].idle(64)
        hold = start + 700
        counts = {link: 0 if link == lead else 2 for link in range(4)}
        tie_release, order = queue(1, hold + SPI_RECORDS + 300, counts, lead, note=f"tie after link {lead}",
                                   first_place=place)
        assert order == expected, order
        place += len(order)
        ties.append((hold, tie_release))
        start = tie_release + SPI_RECORDS + 2000

    # each output alone, with every link sending to it while the other takes nothing
    alone = {}
    for output in (1, 0):
        hold = start
        for link in range(4):
            sc.idle_until(link, hold + SPI_RECORDS + 200 + 43 * link)
            sc.line(link, 4 * output + link, 200, note=f"output {output} alone")
            sc.short(link, 4 * output + link, 0x0B, 0x0100 * output + 0x20 + link, note=f"output {output} alone")
            sc.line(link, 4 * output + link, 120, note=f"output {output} alone")
            sc.tx[link].idle(64)
        sent = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4)) + 10
        alone[output] = (hold, sent)
        start = sent + 4 * 100 + SPI_RECORDS + 600

    # lines of context 2 wait for output 0 while the context is disabled, and are discarded at the head
    discard_hold = start
    for link in range(4):
        sc.idle_until(link, discard_hold + SPI_RECORDS + 200 + 37 * link)
        sc.line(link, 8 + link, 200, note="discarded")
        sc.short(link, 8 + link, 0x0C, 0x0300 + link, note="discarded")
        sc.line(link, 8 + link, 96, note="discarded")
        sc.tx[link].idle(64)
    disable = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4)) + 400
    discard_release = disable + 4 * SPI_RECORDS + 700
    for link in range(4):
        sc.idle_until(link, discard_release + SPI_RECORDS + 900 + 29 * link)
        sc.short(link, 8 + link, 0x0C, 0x0400 + link, note="unbound now")
        sc.line(link, link, 160, note="after the discards")
        sc.tx[link].idle(64)

    # a line too long for any FIFO on every link, then a datapath reset and a link reset of every link
    for link in range(4):
        sc.line(link, link, 8190, note="needs 2049 words")
        sc.tx[link].idle(64)
    quiet = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4)) + 300
    sc.snapshot("before resets", quiet)
    datapath_reset = quiet + 12 * SPI_RECORDS + 300
    link_reset = datapath_reset + 12 * SPI_RECORDS + 200
    release = link_reset + 8 * SPI_RECORDS
    sc.window(range(4), link_reset - 100, release + LOCK_RECORDS + 300, "link")
    after = release + LOCK_RECORDS + 400
    for link in range(4):
        sc.idle_until(link, after + 31 * link)
        sc.line(link, link, 160, note="after the resets")
        sc.tx[link].idle(64)

    # datapath resets that cut a line on each output, 35 ns later into it each time, so that the cuts fall on
    # every byte of a payload word
    cuts = []
    start = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in range(4)) + 500
    for number in range(6):
        sc.idle_until(0, start)
        sc.line(0, 0, note="cut by the datapath reset")
        sc.idle_until(2, start + 11)
        sc.line(2, 6, note="cut by the datapath reset")
        end = max(sc.record_estimate(link, len(sc.tx[link].data)) for link in (0, 2))
        cuts.append((start, end))
        sc.window(range(4), end - 20, end + 5 * SPI_RECORDS + 300, "dp")
        start = end + 5 * SPI_RECORDS + 600
    for link in range(4):
        sc.idle_until(link, start + 37 * link)
        sc.line(link, link, 240, note="after the cuts")
        sc.line(link, 4 + link, 240, note="after the cuts")
        sc.tx[link].idle(64)
    sc.render()

    # the script
    assert sc.cursor <= begin
    sc.wait_pos(0, hold_one)
    sc.out_enable(1, "output 1 takes no new packet")
    sc.wait_pos(0, release_one)
    sc.out_enable(3, "output 1 released: fullest first, then round-robin")
    sc.wait_pos(0, hold_zero)
    sc.out_enable(2, "output 0 takes no new packet")
    sc.wait_pos(0, release_zero)
    sc.out_enable(3, "output 0 released: fullest first, then round-robin")
    for tie_hold, tie_release in ties:
        sc.wait_pos(0, tie_hold)
        sc.out_enable(1, "output 1 takes no new packet")
        sc.wait_pos(0, tie_release)
        sc.out_enable(3, "output 1 released: a tie, round-robin from the link after the last one served")
    for output in (1, 0):
        hold, sent = alone[output]
        sc.wait_pos(0, hold)
        sc.out_enable(1 << output, f"output {1 - output} takes no new packet")
        sc.wait_pos(0, sent)
        for link in range(4):
            sc.sent(output, link, sent, 100, f"output {output} has sent link {link}'s packets on its own")
        sc.out_enable(3, "both outputs enabled")
    sc.wait_pos(0, discard_hold)
    sc.out_enable(2, "output 0 takes no new packet")
    sc.wait_pos(0, disable)
    for link in range(4):
        sc.bind(link, 2, 8 + link, enable=False, note=f"link {link} context 2 disabled while its packets wait")
    sc.wait_pos(0, discard_release)
    sc.out_enable(3, "output 0 released, the heads of context 2 are discarded")

    sc.wait_pos(0, quiet)
    for link in range(4):
        sc.read(PKT_DISCARDED + link, Lazy(lambda link=link: sc.discarded[link]), 0xFFFF, f"PKT_DISCARDED_{link}")
        sc.read(link_register(link, "PKT_OVERFLOW"), Lazy(lambda link=link: sc.dropped[link]), 0xFFFF,
                f"link {link} PKT_OVERFLOW")
        sc.counter(link, "PKT_UNBOUND", snap="before resets")
    assert sc.cursor <= datapath_reset
    sc.wait_pos(0, datapath_reset)
    sc.write(RESET_CONTROL, 0x100, "datapath reset")
    sc.poll(RESET_STATUS, 0x10F, 0x10F, 20, "datapath held, every FIFO empty")
    for link in range(4):
        sc.read(link_register(link, "PKT_OVERFLOW"), 0, 0xFFFF, f"link {link} PKT_OVERFLOW cleared")
        sc.read(PKT_DISCARDED + link, Lazy(lambda link=link: sc.discarded[link]), 0xFFFF,
                f"PKT_DISCARDED_{link} kept")
    sc.write(RESET_CONTROL, 0, "datapath reset released")
    sc.read(RESET_STATUS, 0, 0x10F, "released")
    assert sc.cursor <= link_reset
    sc.wait_pos(0, link_reset)
    sc.write(RESET_CONTROL, 0x00F, "every link reset")
    sc.poll(RESET_STATUS, 0x00F, 0x10F, 20, "every link held, FIFOs empty")
    for link in range(4):
        sc.read(PKT_DISCARDED + link, Lazy(lambda link=link: sc.discarded[link]), 0xFFFF,
                f"PKT_DISCARDED_{link} kept")
    sc.write(RESET_CONTROL, 0, "link resets released")
    sc.read(RESET_STATUS, 0, 0x10F, "released")
    assert sc.cursor <= release

    for number, (start, end) in enumerate(cuts):
        assert sc.cursor <= start
        sc.wait_pos(0, start)
        sc.op("WAIT_OUT_HDR", 1, 10, note="the line of link 2 is being sent")
        sc.wait_ns(35 * number + 10)
        sc.cursor = end + 60
        sc.write(RESET_CONTROL, 0x100, "datapath reset")
        sc.poll(RESET_STATUS, 0x10F, 0x10F, 20, "datapath held, every FIFO empty")
        sc.op("CHECK_QUIET", 0, note="output 0 packet cut, valid low")
        sc.op("CHECK_QUIET", 1, note="output 1 packet cut, valid low")
        sc.write(RESET_CONTROL, 0, "datapath reset released")
        sc.read(RESET_STATUS, 0, 0x10F, "released")

    sc.drain()
    for link in range(4):
        sc.op("CHECK_LATENCY", link, 1, 25, 16, note=f"link {link} frame start: 25 link cycles and 16 core cycles")
        sc.op("CHECK_LATENCY", link, 2, 25 + 80, 16, note=f"link {link} line: 105 link cycles and 16 core cycles")
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
        sc.read(link_register(link, "PKT_OVERFLOW"), 0, 0xFFFF, f"link {link} PKT_OVERFLOW")
        sc.counter(link, "PKT_UNBOUND")
    sc.read(OUT_ENABLE, 3, note="both outputs enabled")
    sc.end()
    return sc


def held_pins():
    sc = Scenario("held_pins", 13)
    sc.start()
    standard_routes(sc)
    # every link sends flagged bytes while it is held and its registers are read, and clean ones from well before
    # the release
    hold = max(sc.cursor + 300, 3000)
    release = hold + 2 * SPI_RECORDS + 4 * SPI_RECORDS + 600
    for link in range(4):
        tx = sc.tx[link]
        sc.idle_until(link, hold + 200)
        first = _block_start(tx)
        for block in range(first, first + (release - hold - 600) // 9):
            for byte in range(9):
                tx.flag(block, byte)
        sc.idle_until(link, release + LOCK_RECORDS + 2000)
    sc.window(range(4), hold - 100, release + LOCK_RECORDS + 300, "link")
    sc.render()

    sc.wait_pos(0, hold)
    sc.write(RESET_CONTROL, 0x00F, "every link reset")
    sc.poll(RESET_STATUS, 0x00F, 0x10F, 20, "every link held")
    for link in range(4):
        sc.read(link_register(link, "BYTE_ERRORS"), 0, 0xFFFF, f"link {link} BYTE_ERRORS cleared, pins flagged")
    sc.wait_pos(0, release)
    sc.write(RESET_CONTROL, 0, "link resets released, pins clean")
    sc.wait_pos(0, release + LOCK_RECORDS + 1000)
    for link in range(4):
        sc.read(link_register(link, "LINK_STATUS"), 1, 1, f"link {link} locked")
        sc.read(link_register(link, "BYTE_ERRORS"), 0, 0xFFFF,
                f"link {link} BYTE_ERRORS, no flagged byte since the release")
    sc.end()
    return sc


def reset_edges():
    sc = Scenario("reset_edges", 14)
    sc.start()
    for link in range(4):
        sc.bind(link, 0, link)

    # a short packet on every link, then the link resets, timed so that the hold reaches the FIFO write sides a few
    # link cycles after link 1's header, one cycle later on each round
    rounds = 8
    spacing = LOCK_RECORDS + 1500
    anchors = [max(sc.cursor + 300, 3000) + spacing * number for number in range(rounds + 1)]
    packets = []
    for number, anchor in enumerate(anchors):
        heads = []
        for link in range(4):
            sc.idle_until(link, anchor + 2 * (link - 1))
            heads.append(sc.short(link, link, FRAME_START, 0x40 + 16 * link + number, note="frame start"))
            sc.tx[link].idle(16)
        packets.append(heads)
    for link in range(4):
        sc.idle_until(link, anchors[-1] + spacing)
    sc.render()

    for number, heads in enumerate(packets[:rounds]):
        # the hold reaches the write side 321 link cycles after the frame starts, so 17 to 24 cycles after the sync
        # byte, around the header's admission
        edge = heads[1].first_record - 304 + number
        sc.op("WAIT_EDGE", 1, edge, note=f"link 1 at record {edge}")
        sc.cursor = edge
        start = edge - 100
        sc.write(RESET_CONTROL, 0x00F, "every link reset")
        sc.poll(RESET_STATUS, 0x00F, 0x10F, 20, "every link held")
        sc.write(RESET_CONTROL, 0, "link resets released")
        release = sc.cursor + 100
        sc.window(range(4), start, release + LOCK_RECORDS + 300, "link")
        for link in range(4):
            sc.counter(link, "PKT_OVERFLOW", note=f"link {link} PKT_OVERFLOW after the release")
        assert sc.cursor + 200 < packets[number + 1][0].first_record - 2 * 8, "rounds overlap"
        assert release + LOCK_RECORDS + 300 < packets[number + 1][0].first_record, "no lock before the next round"

    sc.drain()
    for link in range(4):
        sc.counters(link, ("BLOCKS_CORRECTED", "BLOCKS_UNCORRECTABLE", "HDR_UNCORRECTABLE", "PKT_OVERFLOW"))
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
    sc.end()
    return sc


def valid_falls():
    sc = Scenario("valid_falls", 20)
    sc.start()
    link, vc = 1, 7
    tx = sc.tx[link]
    # block boundaries on link cycle boundaries, so that no fall splits a byte
    tx.alignment = 0
    sc.bind(link, 1, vc)
    sc.remap(link, 1, 1, 4)
    begin = max(sc.cursor + 300, 3000)
    sc.idle_until(link, begin)

    # where a fall goes, as the line byte ahead of which it comes
    def sync_byte():
        return lambda packet: tx.line_of(packet.sync_index)

    def payload_byte(number):
        return lambda packet: tx.line_of(packet.sync_index + 5 + number)

    def check_bits_after(number):
        return lambda packet: tx.line_of(packet.sync_index + 5 + number) // 9 * 9 + 8

    def after_end():
        return lambda packet: tx.line_of(packet.last_index + 1)

    # Each pair is a frame start, a line with quiet gaps of two link cycles, and the same line again, which must
    # arrive whole. The frame start clears the expected word count, so every pair can have its own.
    def pair(number, place, falls, note):
        wc = 165 + 8 * number
        sc.short(link, vc, FRAME_START, 0x60 + number, note="frame start")
        first = sc.line(link, vc, wc, gap=8 + (place - len(tx.data) - 8) % 8, note=note)
        assert first.sync_index % 8 == place
        for fall in falls:
            tx.gap_before_line(fall(first), 2, quiet=True)
        tx.packet(vc, RAW10, wc, first.payload, gap=64, note="the same line again")
        tx.idle(64)

    pair(0, 0, [payload_byte(2)], "fall in the sync block, between payload bytes 1 and 2")
    pair(1, 7, [payload_byte(2)], "fall in the header block, between payload bytes 1 and 2")
    reads_at = sc.record_estimate(link, len(tx.data))
    sc.snapshot("header block", reads_at)
    sc.idle_until(link, reads_at + 5 * SPI_RECORDS + 200)
    pair(2, 3, [after_end()], "fall right after the last CRC byte, data byte 6 of its block")
    pair(3, 2, [payload_byte(61)], "fall between data bytes 3 and 4 of a payload block")
    pair(4, 4, [sync_byte()], "fall right ahead of the sync byte, inside its block")
    pair(5, 0, [payload_byte(99)], "fall on a block boundary in the payload")
    pair(6, 1, [sync_byte(), payload_byte(1)], "two falls in the sync block, ahead of the sync byte and of payload "
                                               "byte 1")
    pair(7, 5, [check_bits_after(37)], "fall in the check bits of a payload block")
    end = sc.record_estimate(link, len(tx.data)) + 300
    for other in range(4):
        sc.idle_until(other, end)
    sc.render()

    sc.wait_pos(link, reads_at, "the pair with a fall in the header block has been received")
    sc.counters(link, ("HDR_UNCORRECTABLE", "PKT_UNBOUND", "PKT_OVERFLOW"), snap="header block")
    sc.context_state(link, 1, frame_mask=0, snap="header block")
    sc.drain()
    sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
    sc.counters(link, ("BLOCKS_UNCORRECTABLE", "BYTE_ERRORS", "HDR_UNCORRECTABLE", "PKT_UNBOUND", "PKT_OVERFLOW"))
    sc.context_state(link, 1)
    sc.end()
    return sc


def early_clears():
    sc = Scenario("early_clears", 21)
    sc.start()
    standard_routes(sc, links=(0, 2))
    begin = max(sc.cursor + 300, 3000)

    # The output starts a line about 30 link cycles after its last byte, since the committed pointer walks ahead
    # of it. Whatever follows is placed after the latency bound instead, so that a later start still leaves room.
    def latest_start(end, wc):
        return end + 25 + (wc + 3) // 4 + 8

    # link 2's reset set and cleared while its long line is on output 1, where it takes 80 us
    sc.idle_until(2, begin)
    long_line = sc.line(2, 2, 8000, note="on output 1 through the link reset")
    long_end = sc.record_estimate(2, long_line.last_index)
    on_output = long_end + 30
    set_at = on_output + 50 + SPI_RECORDS
    clear_at = set_at + SPI_RECORDS
    sent_at = latest_start(long_end, 8000) + 8006 // 2
    after = max(sent_at + 1000, clear_at + LOCK_RECORDS + 400)
    sc.window([2], long_end + 100, after - 100, "link", realign_at=set_at + 150)
    sc.idle_until(2, after)
    for _ in range(3):
        sc.line(2, 2, 100, note="after the early-cleared reset")
    sc.tx[2].idle(64)
    round_end = sc.record_estimate(2, len(sc.tx[2].data))

    # the datapath reset set while a line of link 0 is on output 0, which it cuts, and cleared by the next frame
    sc.idle_until(0, round_end + 300)
    cut_line = sc.line(0, 0, LINE_WC, note="cut on output 0 by the datapath reset")
    cut_end = sc.record_estimate(0, cut_line.last_index)
    cut_on_output = cut_end + 30
    released = latest_start(cut_end, LINE_WC) + 50 + 2 * SPI_RECORDS
    sc.window(range(4), sc.record_estimate(0, cut_line.sync_index) - 100, released + 300, "dp")
    sc.idle_until(0, released + 400)
    for _ in range(3):
        sc.line(0, 0, 100, note="after the datapath reset")
    sc.tx[0].idle(64)
    end = sc.record_estimate(0, len(sc.tx[0].data)) + 300
    for link in range(4):
        sc.idle_until(link, end)
    sc.render()

    sc.wait_pos(2, long_end - 100, "link 2 ends its long line")
    sc.op("WAIT_OUT_HDR", 1, 2, note="the long line of link 2 is on output 1")
    sc.cursor = on_output
    sc.wait_ns(1000)
    sc.write(RESET_CONTROL, 0x004, "link 2 reset while its line is on output 1")
    sc.write(RESET_CONTROL, 0, "link 2 reset cleared, the line still on output 1")
    sc.wait_pos(2, sent_at + 500, "the long line has left output 1")
    sc.read(RESET_STATUS, 0, 0x10F, "nothing held")
    sc.read(link_register(2, "LINK_STATUS"), 3, 3, "link 2 locked again, no header since its reset")
    sc.sent(1, 2, round_end, 20, "output 1 has sent the lines that followed the reset")
    sc.read(link_register(2, "PKT_OVERFLOW"), 0, 0xFFFF, "link 2 PKT_OVERFLOW")

    sc.wait_pos(0, cut_end - 100, "link 0 ends its line")
    sc.op("WAIT_OUT_HDR", 0, 0, note="the line of link 0 is on output 0")
    sc.cursor = cut_on_output
    sc.wait_ns(1000)
    sc.write(RESET_CONTROL, 0x100, "datapath reset while the line is on output 0")
    sc.write(RESET_CONTROL, 0, "datapath reset cleared")
    sc.drain()
    sc.read(RESET_STATUS, 0, 0x10F, "nothing held")
    for link in (0, 2):
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
        sc.read(link_register(link, "PKT_OVERFLOW"), 0, 0xFFFF, f"link {link} PKT_OVERFLOW")
    sc.end()
    return sc


def embedded_data():
    sc = Scenario("embedded_data", 22)
    sc.start()
    link = 3
    tx = sc.tx[link]
    sc.bind(link, 0, link)
    sc.remap(link, 0, 1, link)
    begin = max(sc.cursor + 300, 3000)

    # A frame that opens with embedded data of another word count than its lines, and loses one line's header
    sc.idle_until(link, begin)
    sc.short(link, link, FRAME_START, 0x0031, note="frame start")
    embedded = avoid_sync_in_crc(pixel_payload(160, [link, 1, 14, 14, 14]))
    tx.packet(link, EMBEDDED, 160, embedded, note="embedded data")
    for _ in range(3):
        sc.line(link, link, note="line ahead of the lost header")
    lost = sc.line(link, link, note="header byte 2 flagged in error")
    tx.flag((lost.sync_index + 3) // 8, (lost.sync_index + 3) % 8)
    for _ in range(6):
        last = sc.line(link, link, note="line after the lost header")
    tx.idle(64)
    end = sc.record_estimate(link, len(tx.data)) + 300
    for other in range(4):
        sc.idle_until(other, end)
    sc.render()

    sc.wait_pos(link, last.first_record, f"link {link} starts its last line")
    sc.drain()
    sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
    sc.counters(link, ("BLOCKS_UNCORRECTABLE", "BYTE_ERRORS", "HDR_UNCORRECTABLE", "PKT_UNBOUND", "PKT_OVERFLOW"))
    sc.context_state(link, 0)
    sc.end()
    return sc


def type_changes():
    sc = Scenario("type_changes", 23)
    sc.start()
    standard_routes(sc, links=(0, 2))
    begin = max(sc.cursor + 300, 3000)

    # The sync byte ends a clean block and the flagged byte sits in the next one, which holds the header, so the
    # header alone is lost.
    def lost_line(link, byte, note):
        tx = sc.tx[link]
        line = sc.line(link, link, gap=8 + (7 - len(tx.data) - 8) % 8, note=note)
        assert line.sync_index % 8 == 7
        index = line.sync_index + 1 + byte
        tx.flag(index // 8, index % 8)
        return line

    def embedded(link, frame):
        payload = avoid_sync_in_crc(pixel_payload(160, [link, 1, 14, 14, frame]))
        return sc.tx[link].packet(link, EMBEDDED, 160, payload, note="embedded data")

    # link 0: embedded data, then the first line's header lost
    sc.idle_until(0, begin)
    sc.short(0, 0, FRAME_START, 0x0041, note="frame start")
    embedded(0, 1)
    lost_line(0, 0, "data identifier flagged in error")
    for _ in range(6):
        sc.line(0, 0, note="line after the lost header")
    sc.short(0, 0, FRAME_END, 0x0041, note="frame end")
    sc.tx[0].idle(64)

    # link 2: a line's header lost, then embedded data. It starts once link 0's frame is over, so a run that stops
    # at its first error reports link 0 first.
    sc.idle_until(2, sc.record_estimate(0, len(sc.tx[0].data)) + 300)
    sc.short(2, 2, FRAME_START, 0x0042, note="frame start")
    for _ in range(3):
        sc.line(2, 2, note="line ahead of the lost header")
    lost_line(2, 3, "ECC byte flagged in error")
    embedded(2, 2)
    last = sc.short(2, 2, FRAME_END, 0x0042, note="frame end")
    sc.tx[2].idle(64)
    end = sc.record_estimate(2, len(sc.tx[2].data)) + 300
    for link in range(4):
        sc.idle_until(link, end)
    sc.render()

    sc.wait_pos(2, last.first_record, "link 2 ends its frame")
    sc.drain()
    for link in (0, 2):
        sc.read(link_register(link, "LINK_STATUS"), 1, 3, f"link {link} locked and in sync")
        sc.counters(link, ("BLOCKS_UNCORRECTABLE", "BYTE_ERRORS", "HDR_UNCORRECTABLE", "PKT_UNBOUND",
                           "PKT_OVERFLOW"))
        sc.context_state(link, 0)
    sc.end()
    return sc


SCENARIOS = {
    "full_load": full_load, "partial_load": partial_load, "idle": idle, "remap": remap,
    "link_errors": link_errors, "overflow": overflow, "contexts": contexts, "resets": resets, "spi": spi,
    "mbist": mbist, "counters": counters, "scheduler": scheduler, "held_pins": held_pins, "reset_edges": reset_edges,
    "context_enables": context_enables, "clock_stops": clock_stops, "stopped_resets": stopped_resets,
    "stopped_edges": stopped_edges, "start_resets": start_resets, "valid_falls": valid_falls,
    "early_clears": early_clears, "embedded_data": embedded_data, "type_changes": type_changes,
}

# cases that run on in another case's bench run, after it
HOSTS = {"counters": "link_errors", "scheduler": "remap", "held_pins": "resets", "reset_edges": "held_pins",
         "context_enables": "contexts", "clock_stops": "spi", "stopped_edges": "reset_edges",
         "start_resets": "stopped_resets", "early_clears": "valid_falls", "embedded_data": "early_clears",
         "type_changes": "embedded_data"}


def summary(scenario, outputs):
    packets = [len(entries) for entries in outputs]
    records = max(len(tx.records) for tx in scenario.tx)
    return f"{scenario.name}: {records} link cycles, packets {packets[0]}/{packets[1]}, {len(scenario.ops)} steps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="cases to write; all by default")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    args = parser.parse_args()
    for name in args.tests or SCENARIOS:
        scenario = SCENARIOS[name]()
        for case, host in HOSTS.items():
            if host == name:
                scenario.continue_with(case)
        scenario.run_model()
        outputs = write_files(scenario, args.out)
        print(summary(scenario, outputs))


if __name__ == "__main__":
    main()
