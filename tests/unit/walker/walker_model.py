#!/usr/bin/env python3
"""Queue entries and expected records for the record walker testbench."""

import argparse
import random

IQ_DATA, IQ_OPEN, IQ_CLOSE, IQ_TIMEOUT, IQ_NOCTX = 0, 1, 2, 3, 4

ST_FOUND, ST_TRUNC, ST_ECH, ST_NOT_CH = 1, 2, 4, 8
ST_OVERRUN, ST_TIMEOUT, ST_CLOSED_EARLY, ST_NO_CONTEXT = 16, 32, 64, 128

PH_FIXED, PH_METHODS, PH_EXTLEN, PH_EXT, PH_WAIT = range(5)


# The parse is byte serial and commits at the entry that carries the deciding
# byte, so the expected records come out in the lane's commit order.
class Flow:

    def __init__(self, handle):
        self.handle = handle
        self.committed = False
        self.status = 0
        self.commit_entry = None
        # record layer
        self.header = []
        self.header_start = None
        self.record_left = 0
        self.record_stop = False
        # handshake layer
        self.payload = bytearray()
        self.end = None
        self.phase = PH_FIXED
        self.suites_at = None
        self.methods_at = None
        self.extlen_at = None
        self.next_ext = None
        self.ext_end = None
        self.cut_at = None
        self.entry_cut_at = None
        self.flags = 0
        self.name_state = "idle"
        self.sni_base = None
        self.list_end = None
        self.entry_at = None
        self.name_start = None
        self.name_end = None
        self.name = bytearray()
        self.name_seen = 0

    def commit(self, entry, status):
        if self.committed:
            return
        self.committed = True
        self.commit_entry = entry
        # a record that is not a ClientHello has no other bit
        self.status = status if status == ST_NOT_CH else status | self.flags

    def feed(self, entry, data, empties):
        for offset, value in enumerate(data):
            if self.committed:
                return
            self.raw_byte(entry, offset, value, empties)

    def raw_byte(self, entry, offset, value, empties):
        if self.record_stop:
            return
        if self.record_left > 0:
            self.record_left -= 1
            self.payload_byte(entry, value)
            return
        if not self.header:
            self.header_start = (entry, offset)
        self.header.append(value)
        if len(self.header) == 5:
            length = (self.header[3] << 8) | self.header[4]
            if self.header[0] != 22:
                self.record_stop = True
                self.commit(entry, ST_NOT_CH)
            elif length == 0:
                empties.append((self.header_start, entry))
            else:
                self.record_left = length
            self.header = []

    def payload_byte(self, entry, value):
        position = len(self.payload)
        self.payload.append(value)
        p = self.payload
        if position == 0 and value != 1:
            self.commit(entry, ST_NOT_CH)
            return
        if position == 3:
            self.end = 4 + ((p[1] << 16) | (p[2] << 8) | p[3])
            # the body must hold version, random and the session id length
            if self.end < 39:
                self.commit(entry, ST_OVERRUN)
                return
        end = self.end
        before_end = end is not None and position < end
        if before_end:
            self.field_events(entry, position)
            if self.committed:
                return
            self.name_events(entry, position)
            if self.committed:
                return
            if self.cut_at == position:
                self.commit(entry, ST_OVERRUN)
                return
        if end is not None and position == end - 1:
            self.end_event(entry)

    def field_events(self, entry, position):
        p = self.payload
        if position == 38:
            # the session id and the suites length must fit in the body
            if p[38] > 32 or 39 + p[38] + 2 > self.end:
                self.commit(entry, ST_OVERRUN)
                return
            self.suites_at = 39 + p[38]
        if self.suites_at is not None and position == self.suites_at + 1:
            length = (p[position - 1] << 8) | p[position]
            self.methods_at = self.suites_at + 2 + length
            if self.methods_at >= self.end:
                self.commit(entry, ST_OVERRUN)
                return
            self.phase = PH_METHODS
        if self.phase == PH_METHODS and position == self.methods_at:
            extlen_at = self.methods_at + 1 + p[position]
            if extlen_at == self.end:
                self.phase = PH_WAIT
            elif extlen_at + 2 > self.end:
                self.commit(entry, ST_OVERRUN)
                return
            else:
                self.phase = PH_EXTLEN
                self.extlen_at = extlen_at
        if self.phase == PH_EXTLEN and position == self.extlen_at + 1:
            length = (p[position - 1] << 8) | p[position]
            first = self.extlen_at + 2
            # bytes between the extensions and the end of the body are skipped
            self.ext_end = first + length
            if self.ext_end > self.end:
                self.commit(entry, ST_OVERRUN)
                return
            if length == 0:
                self.phase = PH_WAIT
            else:
                self.phase = PH_EXT
                self.next_ext = first
                self.header_cut(position)
        if self.phase == PH_EXT and position == self.next_ext + 3:
            start = self.next_ext
            kind = (p[start] << 8) | p[start + 1]
            length = (p[start + 2] << 8) | p[start + 3]
            reach = start + 4 + length
            if kind == 0xFE0D:
                self.flags |= ST_ECH
            if reach > self.ext_end:
                self.commit(entry, ST_OVERRUN)
                return
            if kind == 0x0000 and length != 0 and self.name_state == "idle":
                self.name_state = "list" if length >= 2 else "done"
                self.sni_base = start
            self.next_ext = reach
            if reach == self.ext_end:
                self.phase = PH_WAIT
            else:
                self.header_cut(reach - 1)

    # an extension header that the end of the extensions cuts short stops the walk at the byte before it
    def header_cut(self, before):
        if self.ext_end - self.next_ext < 4:
            self.cut_at = before

    def name_events(self, entry, position):
        p = self.payload
        if self.name_state == "list" and position == self.sni_base + 5:
            base = self.sni_base
            ext_length = (p[base + 2] << 8) | p[base + 3]
            list_length = (p[base + 4] << 8) | p[base + 5]
            self.list_end = base + 6 + list_length
            if self.list_end > base + 4 + ext_length:
                self.name_state = "done"
                self.commit(entry, ST_OVERRUN)
                return
            elif list_length == 0:
                self.name_state = "done"
            elif base + 9 > self.list_end:
                self.name_state = "done"
                self.commit(entry, ST_OVERRUN)
                return
            else:
                self.name_state = "entry"
                self.entry_at = base + 6
        if self.name_state == "entry" and position == self.entry_at + 2:
            at = self.entry_at
            kind = p[at]
            length = (p[at + 1] << 8) | p[at + 2]
            entry_end = at + 3 + length
            if entry_end > self.list_end:
                self.name_state = "done"
                self.commit(entry, ST_OVERRUN)
                return
            elif kind == 0:
                # entries after the host name are not read
                self.name_state = "name"
                self.name_start = at + 3
                self.name_end = entry_end
                if length == 0:
                    self.name_state = "done"
                    self.flags |= ST_FOUND
                return
            elif entry_end == self.list_end:
                self.name_state = "done"
            else:
                self.entry_at = entry_end
                if entry_end + 3 > self.list_end:
                    self.name_state = "cut"
                    self.entry_cut_at = entry_end - 1
        if self.name_state == "cut" and position == self.entry_cut_at:
            self.name_state = "done"
            self.commit(entry, ST_OVERRUN)
            return
        if self.name_state == "name" and self.name_start <= position < self.name_end:
            self.name_seen += 1
            if len(self.name) < 255:
                self.name.append(p[position])
            else:
                self.flags |= ST_TRUNC
            if position == self.name_end - 1:
                self.name_state = "done"
                self.flags |= ST_FOUND

    def end_event(self, entry):
        if self.phase == PH_WAIT:
            self.commit(entry, 0)
        else:
            self.commit(entry, ST_OVERRUN)


# ClientHello construction

def u16(value):
    return bytes([(value >> 8) & 0xFF, value & 0xFF])


def extension(kind, body):
    return u16(kind) + u16(len(body)) + body


def server_name(host, entries=None):
    if entries is None:
        entries = [(0, host)]
    listing = b"".join(bytes([t]) + u16(len(n)) + n for t, n in entries)
    return extension(0x0000, u16(len(listing)) + listing)


def host_name(rng, length):
    alphabet = b"abcdefghijklmnopqrstuvwxyz0123456789-."
    return bytes(rng.choice(alphabet) for _ in range(length))


def client_hello(rng, extensions, session=None, suites=None, methods=b"\x00", hs_type=1, trailing=b""):
    if session is None:
        session = bytes(rng.randrange(256) for _ in range(rng.choice([0, 32])))
    if suites is None:
        suites = bytes(rng.randrange(256) for _ in range(2 * rng.randrange(1, 20)))
    block = b"".join(extensions)
    body = b"\x03\x03" + bytes(rng.randrange(256) for _ in range(32))
    body += bytes([len(session)]) + session
    body += u16(len(suites)) + suites
    body += bytes([len(methods)]) + methods
    body += u16(len(block)) + block + trailing
    return bytes([hs_type]) + len(body).to_bytes(3, "big") + body


def records(rng, message, style, content=22, later=None):
    out = bytearray()
    at = 0
    while at < len(message):
        if later is not None and at > 0:
            content = later
        if style == "one":
            size = len(message)
        elif style == "tiny":
            size = 1
        elif style == "small":
            size = rng.randrange(1, 9)
        elif style == "empty":
            size = rng.choice([rng.randrange(1, 9), rng.randrange(1, 60), rng.randrange(1, 300)])
        else:
            size = rng.randrange(1, 300)
        if style == "empty":
            for _ in range(rng.choice([0, 1, 1, 2, 3, 7])):
                out += bytes([content, 3, 1]) + u16(0)
        piece = message[at:at + size]
        out += bytes([content, 3, 1]) + u16(len(piece)) + piece
        at += len(piece)
    return bytes(out)


def random_extensions(rng, count):
    out = []
    for _ in range(count):
        pick = rng.random()
        if pick < 0.3:
            grease = rng.randrange(16) * 0x1010 + 0x0A0A
            out.append(extension(grease, b"" if rng.random() < 0.7 else b"\x00"))
        elif pick < 0.6:
            kind = rng.choice([0x000A, 0x000D, 0x002B, 0x0033, 0x0010, 0x0017, 0xFF01])
            out.append(extension(kind, bytes(rng.randrange(256) for _ in range(rng.randrange(0, 40)))))
        else:
            out.append(extension(rng.choice([0x0005, 0x0012, 0x0023, 0x001B]), b""))
    return out


def make_flow_bytes(rng, case, plain_end=False, style=None):
    """Return the raw stream of one flow and how it ends."""
    ending = "close"
    ext = random_extensions(rng, rng.randrange(0, 8))
    name_length = rng.choice([1, 5, 11, 20, 31, 32, 33, 63, 64, 100])
    if case == "plain":
        ext.insert(rng.randrange(len(ext) + 1), server_name(host_name(rng, name_length)))
        message = client_hello(rng, ext)
    elif case == "nosni":
        message = client_hello(rng, ext)
    elif case == "long33":
        ext.insert(0, server_name(host_name(rng, 33)))
        message = client_hello(rng, ext)
    elif case == "long300":
        ext.insert(rng.randrange(len(ext) + 1), server_name(host_name(rng, 300)))
        message = client_hello(rng, ext)
    elif case == "len255":
        ext.insert(0, server_name(host_name(rng, rng.choice([254, 255, 256]))))
        message = client_hello(rng, ext)
    elif case == "dense":
        empties = [extension(rng.randrange(16) * 0x1010 + 0x0A0A, b"") for _ in range(rng.randrange(40, 300))]
        empties.insert(rng.randrange(len(empties)), server_name(host_name(rng, name_length)))
        message = client_hello(rng, empties, session=b"", suites=b"\x13\x01")
    elif case == "ech":
        ext.append(extension(0xFE0D, bytes(rng.randrange(256) for _ in range(rng.randrange(0, 200)))))
        ext.insert(0, server_name(host_name(rng, name_length)))
        rng.shuffle(ext)
        message = client_hello(rng, ext)
    elif case == "entries":
        host = host_name(rng, name_length)
        entries = [(rng.randrange(1, 256), host_name(rng, rng.randrange(0, 12))) for _ in range(rng.randrange(1, 4))]
        entries.append((0, host))
        ext.insert(0, server_name(host, entries))
        message = client_hello(rng, ext)
    elif case == "nothello":
        message = client_hello(rng, ext, hs_type=2)
    elif case == "overrun":
        ext.insert(0, server_name(host_name(rng, name_length)))
        message = bytearray(client_hello(rng, ext))
        where = rng.choice(["extlen", "exttotal", "namelen", "listlen", "session", "suites", "methods"])
        start = 4 + 2 + 32
        session_length = message[start]
        suites_at = start + 1 + session_length
        suites_length = (message[suites_at] << 8) | message[suites_at + 1]
        methods_at = suites_at + 2 + suites_length
        extlen_at = methods_at + 1 + message[methods_at]
        first = extlen_at + 2
        if where == "session":
            message[start] = rng.randrange(33, 256)
        elif where == "suites":
            message[suites_at] = 0xFF
        elif where == "methods":
            message[methods_at] = 0xFF
        elif where == "exttotal":
            message[extlen_at + 1] ^= rng.choice([1, 2, 4])
        elif where == "extlen":
            message[first + 3] += rng.randrange(1, 20)
        elif where == "listlen":
            message[first + 5] += rng.randrange(1, 20)
        elif where == "namelen":
            message[first + 8] += rng.randrange(1, 20)
        message = bytes(message)
    elif case == "short":
        message = client_hello(rng, [server_name(host_name(rng, 4))], session=b"", suites=b"\x13\x01")
    elif case == "trailing":
        ext.insert(rng.randrange(len(ext) + 1), server_name(host_name(rng, name_length)))
        message = client_hello(rng, ext, trailing=bytes(rng.randrange(256) for _ in range(rng.randrange(1, 40))))
    elif case == "emptysni":
        ext.insert(rng.randrange(len(ext) + 1), server_name(host_name(rng, name_length)))
        ext.insert(0, extension(0x0000, rng.choice([b"", b"", b"\x00"])))
        message = client_hello(rng, ext)
    elif case == "beyond":
        ext.insert(rng.randrange(len(ext) + 1), server_name(host_name(rng, name_length)))
        if rng.random() < 0.3:
            ext.insert(rng.randrange(len(ext) + 1), extension(0xFE0D, bytes(rng.randrange(256) for _ in range(rng.randrange(0, 200)))))
        pick = rng.randrange(len(ext))
        body = ext[pick][4:]
        stated = len(body) + rng.choice([1, 2, 3, 4, rng.randrange(5, 100), rng.randrange(100, 400)])
        ext[pick] = ext[pick][:2] + u16(stated) + body
        message = client_hello(rng, ext, trailing=bytes(rng.randrange(256) for _ in range(rng.choice([0, 0, 5]))))
    elif case == "cut":
        ext.insert(rng.randrange(len(ext) + 1), server_name(host_name(rng, name_length)))
        if rng.random() < 0.3:
            ext.append(extension(0xFE0D, bytes(rng.randrange(256) for _ in range(rng.randrange(0, 120)))))
        if rng.random() < 0.2:
            ext = []
        ext.append(bytes(rng.randrange(256) for _ in range(rng.randrange(1, 4))))
        message = client_hello(rng, ext, trailing=bytes(rng.randrange(256) for _ in range(rng.choice([0, 0, 7]))))
    elif case == "listcut":
        host = host_name(rng, name_length)
        listing = bytes([1]) + u16(3) + b"abc"
        if rng.random() < 0.5:
            listing += bytes([0]) + u16(len(host)) + host
        listing += bytes(rng.randrange(256) for _ in range(rng.randrange(1, 3)))
        ext.insert(rng.randrange(len(ext) + 1), extension(0x0000, u16(len(listing)) + listing))
        message = client_hello(rng, ext)
    elif case == "afterhost":
        host = host_name(rng, name_length)
        listing = bytes([0]) + u16(len(host)) + host + bytes([1]) + u16(200) + b"x" + bytes([2])
        ext.insert(rng.randrange(len(ext) + 1), extension(0x0000, u16(len(listing)) + listing))
        message = client_hello(rng, ext)
    elif case == "late23":
        ext.insert(rng.randrange(len(ext) + 1), server_name(host_name(rng, name_length)))
        if rng.random() < 0.5:
            ext.insert(0, extension(0xFE0D, bytes(rng.randrange(256) for _ in range(rng.randrange(0, 40)))))
        message = client_hello(rng, ext)
    else:
        raise ValueError(case)

    chosen = rng.choice(["one", "one", "random", "small", "tiny"])
    if case == "dense" or plain_end:
        chosen = "one"
    style = style or chosen
    content = 22
    if not plain_end and rng.random() < 0.03:
        content = 23
    later = None
    if case == "late23":
        style = "random"
        later = 23
    raw = records(rng, message, style, content, later)
    if plain_end:
        return raw, ending
    if rng.random() < 0.05:
        raw += bytes([22, 3, 1, 0, 0])
    if rng.random() < 0.1:
        raw += bytes([20, 3, 3, 0, 1, 1])
    if rng.random() < 0.12:
        raw = raw[:rng.randrange(1, len(raw))]
        ending = "close"
    if rng.random() < 0.1:
        ending = "timeout"
    return raw, ending


def split_entries(rng, raw, dense):
    out = []
    at = 0
    while at < len(raw):
        if dense or rng.random() < 0.7:
            size = 32
        else:
            size = rng.randrange(1, 33)
        out.append(raw[at:at + size])
        at += size
    return out


CASES = ["plain", "plain", "nosni", "long33", "long300", "len255", "dense", "ech", "entries",
         "nothello", "overrun", "overrun", "short", "trailing", "emptysni", "beyond", "beyond", "cut", "listcut",
         "afterhost", "late23"]


def build(args):
    rng = random.Random(args.seed)
    flows = []
    for index in range(args.flows):
        case = CASES[index % len(CASES)] if args.mode != "latency" else "plain"
        if args.mode == "dense":
            case = "dense" if index % 2 == 0 else "plain"
        line_rate = args.mode in ("dense", "latency", "fragments", "empty_rate")
        style = {"fragments": "tiny", "empty": "empty", "empty_rate": "empty"}.get(args.mode)
        if args.mode == "empty_rate":
            case = "plain"
        raw, ending = make_flow_bytes(rng, case, line_rate, style)
        if line_rate:
            ending = "close"
        chunks = split_entries(rng, raw, line_rate)
        flows.append((chunks, ending))

    # entries per flow
    queues = []
    for number, (chunks, ending) in enumerate(flows):
        handle = (0x1000 + number * 7) & 0xFFFF
        entries = [("open", handle)]
        entries += [("data", c) for c in chunks]
        entries.append((ending, None))
        queues.append(entries)

    # interleave: up to 'active' flows at a time, contexts reused in turn
    stimulus = []
    free = list(range(args.contexts))
    active = []
    waiting = list(range(len(queues)))
    context_of = {}
    while waiting or active:
        while waiting and len(active) < args.active and free:
            number = waiting.pop(0)
            context_of[number] = free.pop(0)
            active.append([number, 0])
        if args.mode not in ("latency", "fragments", "empty_rate") and rng.random() < 0.04:
            stimulus.append(("noctx", rng.randrange(16), 0xE000 + rng.randrange(0x1000)))
        pick = rng.randrange(len(active)) if args.mode in ("mixed", "empty") else 0
        number, at = active[pick]
        kind, value = queues[number][at]
        stimulus.append((kind, context_of[number], value, number))
        active[pick][1] += 1
        if active[pick][1] == len(queues[number]):
            active.pop(pick)
            free.append(context_of[number])
    return stimulus


def run_model(stimulus):
    flows = {}
    expected = []
    empties = []
    for index, item in enumerate(stimulus):
        kind = item[0]
        if kind == "noctx":
            expected.append((index, item[1], 0, item[2], ST_NO_CONTEXT, b""))
            continue
        context, value, number = item[1], item[2], item[3]
        if kind == "open":
            flows[number] = Flow(value)
            continue
        flow = flows[number]
        if kind == "data":
            flow.feed(index, value, empties)
        else:
            flow.commit(index, ST_TIMEOUT if kind == "timeout" else ST_CLOSED_EARLY)
        if flow.committed and not getattr(flow, "reported", False):
            flow.reported = True
            expected.append((flow.commit_entry, context, 1, flow.handle, flow.status, bytes(flow.name)))
    expected.sort(key=lambda row: row[0])
    return expected, empties


def write(stimulus, expected, empties, args):
    codes = {"open": IQ_OPEN, "data": IQ_DATA, "close": IQ_CLOSE, "timeout": IQ_TIMEOUT, "noctx": IQ_NOCTX}
    rng = random.Random(args.seed + 1)
    with open(args.stim, "w") as out:
        for item in stimulus:
            kind = item[0]
            gap = 0
            if args.mode in ("mixed", "empty") and rng.random() < 0.1:
                gap = rng.randrange(1, 4)
            if kind == "noctx":
                context, handle, data = item[1], item[2], b""
            elif kind == "open":
                context, handle, data = item[1], item[2], b""
            elif kind == "data":
                context, handle, data = item[1], 0, item[2]
            else:
                context, handle, data = item[1], 0, b""
            word = int.from_bytes(data, "little")
            value = (gap << 288) | (codes[kind] << 284) | (context << 280) | (handle << 264) | (len(data) << 256) | word
            out.write("%074x\n" % value)
    with open(args.expect, "w") as out:
        for _, context, slot, handle, status, name in expected:
            word = int.from_bytes(name, "little")
            value = (context << 2088) | (slot << 2080) | (handle << 2064) | (status << 2056) | (len(name) << 2048) | word
            out.write("%0524x\n" % value)
    counts = {}
    for _, _, _, _, status, _ in expected:
        counts[status] = counts.get(status, 0) + 1
    print("entries %d records %d" % (len(stimulus), len(expected)))
    print("status counts " + " ".join("%02x:%d" % (k, v) for k, v in sorted(counts.items())))
    offsets = set(start[1] for start, _ in empties)
    split = sum(1 for start, end in empties if start[0] != end)
    print("empty records %d starts %d split %d" % (len(empties), len(offsets), split))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flows", type=int, default=200)
    parser.add_argument("--contexts", type=int, default=8)
    parser.add_argument("--active", type=int, default=6)
    parser.add_argument("--mode", choices=["mixed", "dense", "latency", "fragments", "empty", "empty_rate"],
                        default="mixed")
    parser.add_argument("--stim", default="stim.hex")
    parser.add_argument("--expect", default="expect.hex")
    args = parser.parse_args()
    stimulus = build(args)
    expected, empties = run_model(stimulus)
    write(stimulus, expected, empties, args)


if __name__ == "__main__":
    main()
