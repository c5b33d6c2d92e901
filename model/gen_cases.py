"""Testbench case generator"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qpv_model as model  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

KIND_PACKET = 0x01
KIND_RING = 0x02
KIND_RESET = 0x03
KIND_MARK = 0x04
KIND_END = 0xFF

RESET_CORE = 0
RESET_RING = 1

# Traffic may start once ready is certain, ring writes once the reload commit has finished
FIRST_PACKET = model.READY_LATEST + model.READY_MARGIN + 1
FIRST_WRITE = model.READY_LATEST + 41
RING_SPACING = 20
DRAIN = 100


# Packet headers

def mac(n):
    return bytes([0x02, 0x00, 0x00, 0x00, (n >> 8) & 0xFF, n & 0xFF])


def ethernet(ethertype, vlan=None):
    header = mac(1) + mac(2)
    if vlan is not None:
        header += (0x8100).to_bytes(2, "big") + vlan.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def ipv4_header(source, total_length, protocol=17, fragment=0, more_fragments=False, options=b"", version=4,
                destination=0xC6336401):
    ihl = 5 + len(options) // 4
    flags = (0x2000 if more_fragments else 0) | (fragment & 0x1FFF)
    header = bytes([(version << 4) | ihl, 0]) + total_length.to_bytes(2, "big") + b"\x12\x34"
    header += flags.to_bytes(2, "big") + bytes([64, protocol]) + b"\x00\x00"
    header += (source & model.MASK32).to_bytes(4, "big") + destination.to_bytes(4, "big")
    return header + options


def ipv6_header(source, payload_length, next_header=17, destination=(0x20010DB8 << 96) | 0xFEED):
    header = bytes([0x60, 0, 0, 0]) + payload_length.to_bytes(2, "big") + bytes([next_header, 64])
    return header + source.to_bytes(16, "big") + destination.to_bytes(16, "big")


def extension(next_header, size=8):
    return bytes([next_header, size // 8 - 1]) + bytes(size - 2)


def fragment_header(next_header, offset, more=True):
    return bytes([next_header, 0]) + ((offset << 3) | (1 if more else 0)).to_bytes(2, "big") + b"\x00\x00\x00\x2a"


def udp_header(source_port, destination_port, length=0):
    return source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big") + length.to_bytes(2, "big") + b"\0\0"


def varint(value, size=None):
    if size is None:
        size = 1 if value < 64 else 2 if value < 16384 else 4 if value < (1 << 30) else 8
    prefix = {1: 0, 2: 1, 4: 2, 8: 3}[size]
    return (value | (prefix << (8 * size - 2))).to_bytes(size, "big")


def long_header(packet_type, dcid=b"\x11" * 8, scid=b"", version=1, dcid_length=None, scid_length=None):
    first = 0xC0 | (packet_type << 4)
    header = bytes([first]) + version.to_bytes(4, "big")
    header += bytes([len(dcid) if dcid_length is None else dcid_length]) + dcid
    header += bytes([len(scid) if scid_length is None else scid_length]) + scid
    return header


def initial(token=b"", dcid=b"\x11" * 8, scid=b"", token_length=None, length_size=None):
    size = len(token) if token_length is None else token_length
    return long_header(0, dcid, scid) + varint(size, length_size) + token


def make_token(key, address, port, issue, phase=0, version=1, tag_ok=True):
    token = bytearray([0x80 if phase else 0x00, version]) + issue.to_bytes(4, "big") + bytes(8)
    tag = model.tag_bytes(key, model.token_message(address, port, token))
    if not tag_ok:
        tag = bytes([tag[0] ^ 0x01]) + tag[1:]
    token[6:14] = tag
    return bytes(token)


def short_header(key, nonce, phase=0, tag_ok=True):
    tag = model.tag_bytes(key, model.cid_message(nonce))
    if not tag_ok:
        tag = tag[:7] + bytes([tag[7] ^ 0x80])
    return bytes([0x40]) + bytes([0x80 if phase else 0x00]) + bytes(nonce) + tag


def ipv4_address(a, b, c, d):
    return (0xFFFF << 32) | (a << 24) | (b << 16) | (c << 8) | d


def udp_frame(address, source_port, destination_port, quic=b"", frame_length=64, vlan=None, fragment=0,
              more_fragments=False, ipv6_extensions=b"", ipv6_first_next=None):
    """Headers of an IPv4 or IPv6 UDP frame of a given length on the wire."""
    if (address >> 32) == 0xFFFF:
        header = ethernet(0x0800, vlan)
        total = frame_length - len(header)
        header += ipv4_header(address, total, fragment=fragment, more_fragments=more_fragments)
    else:
        header = ethernet(0x86DD, vlan)
        payload = frame_length - len(header) - 40
        header += ipv6_header(address, payload, 17 if ipv6_first_next is None else ipv6_first_next)
        header += ipv6_extensions
    udp_length = max(0, frame_length - len(header))
    return header + udp_header(source_port, destination_port, udp_length & 0xFFFF) + quic


def frame_bytes(header, length, packet_id):
    """The whole frame as the testbench sends it."""
    header = header[:length]
    payload = bytes((packet_id * 7 + k) % 256 for k in range(len(header), length))
    return header + payload


# Case records

def field(value, high, low):
    width = high - low + 1
    if value < 0 or value >= (1 << width):
        raise ValueError("value %d does not fit [%d:%d]" % (value, high, low))
    return value << low


class Record:
    def __init__(self, segment, cycle, order, word, kind):
        self.segment = segment
        self.cycle = cycle
        self.order = order
        self.word = word
        self.kind = kind

    def text(self):
        return "%0512x" % self.word


class Run:
    """One testbench run: the model, its records and the cycle where the next packet may start."""

    def __init__(self, name, seed):
        self.name = name
        self.block = model.Block()
        self.random = random.Random(seed)
        self.records = []
        self.segment = 0
        self.free = FIRST_PACKET
        self.ring_next = FIRST_WRITE
        self.next_id = 1
        self.stats = {"packets": 0, "exact": 0, "dropped": 0, "open": 0, "budget": 0}

    def add(self, cycle, word, kind):
        self.records.append(Record(self.segment, cycle, len(self.records), word, kind))

    # Packets

    def send(self, header, length=None, t=None, meta=None, gap=0, header_bytes=None):
        length = len(header) if length is None else length
        t = self.free if t is None else t
        if t < self.free:
            raise ValueError("%s: packet at %d overlaps the one before (free at %d)" % (self.name, t, self.free))
        packet_id = self.next_id & model.MASK16
        self.next_id += 1
        frame = frame_bytes(header, length, packet_id)
        result = self.block.packet(t, frame)

        kept = min(len(header), length, model.WINDOW) if header_bytes is None else header_bytes
        beats = (length + 63) // 64
        cycles = beats + ((beats - 1) // gap if gap else 0)
        self.free = t + cycles
        meta = self.random.randrange(256) if meta is None else meta

        word = field(KIND_PACKET, 2047, 2040) | field(t, 2039, 2008) | field(length, 2007, 1992)
        word |= field(meta, 1991, 1984) | field(kept, 1983, 1976) | field(result.outcome, 1975, 1968)
        word |= field(gap, 1967, 1960) | field(packet_id, 1959, 1944) | field(result.klass, 1943, 1936)
        word |= field(result.verdict, 1935, 1928)
        for k in range(kept):
            word |= frame[k] << (1528 - 8 * k)
        self.add(t, word, KIND_PACKET)

        self.stats["packets"] += 1
        if result.outcome == 2:
            self.stats["open"] += 1
        else:
            self.stats["exact"] += 1
        if result.outcome == 1:
            self.stats["dropped"] += 1
        if model.budget_request_flags(result.klass) is not None:
            self.stats["budget"] += 1
        return result

    def idle(self, cycles):
        self.free += cycles

    # Ring frames

    def ring(self, header, data, cycle=None, reply=None):
        cycle = max(self.ring_next, self.free) if cycle is None else cycle
        if reply is None:
            reply = self.block.ring(cycle, header, data)
        self.ring_next = cycle + RING_SPACING
        word = field(KIND_RING, 2047, 2040) | field(cycle, 2039, 2008) | field(header, 2007, 1992)
        word |= field(data, 1991, 1976) | field(reply.header, 1975, 1960) | field(reply.data, 1959, 1944)
        word |= field(reply.mask, 1943, 1928)
        self.add(cycle, word, KIND_RING)
        return reply

    def write(self, address, value, cycle=None):
        return self.ring(0x4000 | address, value, cycle)

    def read(self, address, cycle=None):
        return self.ring(address, 0, cycle)

    def configure(self, writes, cycle=None):
        """Write shadow registers and commit. Returns the first cycle at which the new values hold for sure."""
        if cycle is not None:
            self.ring_next = cycle
        for address, value in writes:
            self.write(address, value, self.ring_next)
        commit_cycle = self.ring_next
        self.write(model.REG_COMMIT, 1, commit_cycle)
        return self.block.pending[2] + 1

    # Resets

    def reset(self, which, cycle, length):
        word = field(KIND_RESET, 2047, 2040) | field(cycle, 2039, 2008) | field(which, 2007, 2000)
        word |= field(length, 1999, 1968)
        self.add(cycle, word, KIND_RESET)
        if which == RESET_CORE:
            self.block.core_reset()
            self.segment += 1
            self.free = 0
            self.ring_next = FIRST_WRITE
        else:
            self.block.ring_reset()

    def mark(self, cycle, number):
        self.add(cycle, field(KIND_MARK, 2047, 2040) | field(number, 2039, 2008), KIND_MARK)

    # Output

    def finish(self):
        last = max([record.cycle for record in self.records if record.segment == self.segment] + [self.free])
        end = last + model.LATENCY + DRAIN
        self.add(end, field(KIND_END, 2047, 2040) | field(end, 2039, 2008), KIND_END)

        # Sort each segment by cycle, keeping a reset last in its own segment
        ordered = sorted(self.records, key=lambda record: (record.segment, record.kind == KIND_RESET and
                                                           record.kind != KIND_END, record.cycle, record.order))
        path = os.path.join(CASE_DIR, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py, run %s; do not edit\n" % self.name)
            for record in ordered:
                handle.write(record.text() + "\n")
        return path, end


# Traffic helpers

SERVER_PORT = 443
CLIENT_PORTS = range(1024, 65535)
REFLECT_PORTS = [53, 123, 161, 389, 1900, 11211, 19, 17]
AGE_NEVER = [(model.REG_AGE, 0)]


class Traffic:
    """Packet makers bound to a run and to the keys that the generator knows the core holds."""

    def __init__(self, run):
        self.run = run
        self.keys = {0: model.DEFAULT_KEY0, 1: 0}
        self.nonce_len = 8
        self.server_port = SERVER_PORT

    def now(self, t=None):
        t = self.run.free if t is None else t
        return self.run.block.time.now(t)

    def initial_token(self, address, port, length=1200, phase=0, issue=None, tag_ok=True, key=None, t=None,
                      dcid=b"\x11" * 8, gap=0):
        key = self.keys[phase] if key is None else key
        issue = self.now(t) if issue is None else issue
        token = make_token(key, address, port, issue & model.MASK32, phase, tag_ok=tag_ok)
        header = udp_frame(address, port, self.server_port, initial(token, dcid=dcid), max(length, 64))
        return self.run.send(header, max(length, len(header)), t=t, gap=gap)

    def initial_no_token(self, address, port, length=1200, t=None, dcid=b"\x11" * 8):
        header = udp_frame(address, port, self.server_port, initial(b"", dcid=dcid), max(length, 64))
        return self.run.send(header, max(length, len(header)), t=t)

    def short(self, address, port, length=200, phase=0, tag_ok=True, key=None, nonce=None, t=None, gap=0):
        key = self.keys[phase] if key is None else key
        nonce = bytes(self.run.random.randrange(256) for _ in range(self.nonce_len)) if nonce is None else nonce
        quic = short_header(key, nonce, phase, tag_ok)
        header = udp_frame(address, port, self.server_port, quic, max(length, 64))
        return self.run.send(header, max(length, len(header)), t=t, gap=gap)

    def other_long(self, address, port, packet_type=2, length=300, t=None):
        header = udp_frame(address, port, self.server_port, long_header(packet_type), max(length, 64))
        return self.run.send(header, max(length, len(header)), t=t)

    def reflection(self, address, source_port=53, length=512, t=None, gap=0):
        header = udp_frame(address, source_port, 40000 + address % 20000, b"", max(length, 64))
        return self.run.send(header, max(length, len(header)), t=t, gap=gap)

    def later_fragment(self, address, length=600, offset=185, t=None):
        if (address >> 32) == 0xFFFF:
            header = ethernet(0x0800) + ipv4_header(address, length - 14, fragment=offset, more_fragments=False)
        else:
            header = ethernet(0x86DD) + ipv6_header(address, length - 54, 44) + fragment_header(17, offset, False)
        return self.run.send(header, length, t=t)

    def other(self, length=64, t=None, kind=None):
        kind = self.run.random.randrange(4) if kind is None else kind
        source = ipv4_address(203, 0, 113, self.run.random.randrange(256))
        if kind == 0:
            header = ethernet(0x0800) + ipv4_header(source, length - 14, protocol=6) + bytes(20)
        elif kind == 1:
            header = ethernet(0x0806) + bytes(28)
        elif kind == 2:
            header = udp_frame(source, 5000, 8080, b"", length)
        else:
            header = udp_frame((0x20010DB8 << 96) | 0xBEEF, 6000, 8443, b"", length)
        return self.run.send(header, max(length, len(header)), t=t)


def random_address(rng, ipv6_share=0.4):
    if rng.random() < ipv6_share:
        return (0x2001_0DB8 << 96) | (rng.getrandbits(16) << 64) | rng.getrandbits(64)
    return ipv4_address(rng.choice([10, 100, 172, 192, 198]), rng.randrange(256), rng.randrange(256),
                        rng.randrange(1, 255))


def frame_size(rng):
    roll = rng.random()
    if roll < 0.35:
        return 64
    if roll < 0.55:
        return rng.randrange(65, 256)
    if roll < 0.8:
        return rng.randrange(256, 1024)
    return rng.randrange(1024, 1519)


# Runs

def run_workload():
    run = Run("workload", 101)
    traffic = Traffic(run)
    rng = run.random
    ready = run.configure(AGE_NEVER)

    # Warm-up without table traffic while the commit lands
    while run.free < ready:
        traffic.other(rng.choice([64, 64, 128, 300]))

    validated = [(random_address(rng), rng.choice(CLIENT_PORTS)) for _ in range(48)]
    unvalidated = [(random_address(rng), rng.choice(CLIENT_PORTS)) for _ in range(16)]
    reflectors = [random_address(rng) for _ in range(24)]
    heavy = reflectors[:2]
    pending = list(validated)
    end = 18000
    jumbo_left = 4

    while run.free < end - 40:
        roll = rng.random()
        if pending and roll < 0.08:
            address, port = pending.pop()
            traffic.initial_token(address, port, rng.choice([1200, 1252, 1350]), phase=rng.randrange(2))
        elif roll < 0.30:
            address, port = rng.choice(validated)
            traffic.short(address, port, frame_size(rng), phase=rng.randrange(2), tag_ok=rng.random() > 0.05)
        elif roll < 0.36:
            address, port = rng.choice(unvalidated)
            if rng.random() < 0.5:
                traffic.initial_no_token(address, port, rng.choice([1200, 1300]))
            else:
                traffic.other_long(address, port, rng.choice([1, 2]), frame_size(rng))
        elif roll < 0.40:
            traffic.short(random_address(rng), rng.choice(CLIENT_PORTS), frame_size(rng))
        elif roll < 0.52:
            address = rng.choice(heavy) if rng.random() < 0.5 else rng.choice(reflectors)
            traffic.reflection(address, rng.choice(REFLECT_PORTS), rng.choice([512, 1024, 1400, 1500, 1518]))
        elif roll < 0.55:
            traffic.later_fragment(rng.choice(reflectors + [random_address(rng)]), rng.choice([600, 1500]))
        elif roll < 0.57:
            address, port = rng.choice(validated)
            traffic.initial_token(address, port, 1200, issue=traffic.now() + 5000 + rng.randrange(1000))
        elif roll < 0.58 and jumbo_left:
            jumbo_left -= 1
            traffic.reflection(rng.choice(reflectors), 53, 9000)
        else:
            traffic.other(frame_size(rng))

    # Fill to the end with minimum frames
    while run.free < end:
        traffic.other(64)
    return run


def run_minsize():
    run = Run("minsize", 202)
    traffic = Traffic(run)
    rng = run.random
    ready = run.configure(AGE_NEVER)
    while run.free < ready:
        traffic.other(64)

    clients = [(random_address(rng, 0.0), rng.choice(CLIENT_PORTS)) for _ in range(32)]
    reflectors = [random_address(rng, 0.5) for _ in range(16)]
    for address, port in clients:
        header = udp_frame(address, port, SERVER_PORT, initial(make_token(traffic.keys[0], address, port,
                                                                          traffic.now()), dcid=b""), 64)
        run.send(header, 64)

    for _ in range(1500):
        roll = rng.random()
        if roll < 0.35:
            address, port = rng.choice(clients)
            traffic.short(address, port, 64, phase=0, tag_ok=rng.random() > 0.1)
        elif roll < 0.55:
            traffic.reflection(rng.choice(reflectors), rng.choice(REFLECT_PORTS), 64)
        elif roll < 0.62:
            traffic.short(random_address(rng, 0.0), rng.choice(CLIENT_PORTS), 64)
        elif roll < 0.66:
            address, port = rng.choice(clients)
            header = udp_frame(address, port, SERVER_PORT, initial(b"", dcid=b""), 64)
            run.send(header, 64)
        elif roll < 0.70:
            traffic.later_fragment(rng.choice(reflectors), 64)
        else:
            traffic.other(64)
    return run


def same_bucket_addresses(rng, seed, count, bucket=None):
    """Addresses whose way-A bucket is equal, with distinct way-B buckets."""
    found = []
    seen_b = set()
    while len(found) < count:
        address = random_address(rng, 0.5)
        a, f, g, b = model.budget_hash(address, seed)
        if bucket is None:
            bucket = a
        if a == bucket and b not in seen_b:
            found.append(address)
            seen_b.add(b)
    return found


def run_charges():
    run = Run("charges", 303)
    traffic = Traffic(run)
    rng = run.random
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 20), (model.REG_CAP_LO, 300), (model.REG_CAP_HI, 0),
              (model.REG_AGE, 0)]
    run.configure(writes)
    while run.free < 1000:
        traffic.other(64)

    # One source at distances 1 to 4 across tick edges
    source = ipv4_address(198, 51, 100, 7)
    for distance in (1, 2, 3, 4, 1):
        start = run.free
        for k in range(48):
            traffic.reflection(source, 123, rng.randrange(56, 65), t=start + distance * k)
        run.free = start + distance * 48
        run.idle(80)

    # Two sources interleaved, and two inserts racing for the last free slot of one bucket
    fillers = same_bucket_addresses(rng, model.DEFAULT_SEED, 5)
    for address in fillers[:3]:
        traffic.reflection(address, 53, 64)
    x, y = fillers[3], fillers[4]
    start = run.free + 1
    traffic.reflection(x, 53, 64, t=start)
    traffic.reflection(y, 53, 64, t=start + 1)
    for k in range(40):
        traffic.reflection(x if k % 2 == 0 else y, 53, rng.randrange(56, 65))
    for pattern in ("xyx", "xxy", "xyyx"):
        for _ in range(6):
            for letter in pattern:
                traffic.reflection(x if letter == "x" else y, 53, rng.randrange(56, 65))
    run.idle(40)

    # Validated client charged back to back with short headers
    client, port = ipv4_address(192, 0, 2, 77), 50001
    traffic.initial_token(client, port, 64, dcid=b"")
    for distance in (1, 2, 3):
        start = run.free
        for k in range(24):
            traffic.short(client, port, 64, t=start + distance * k)
        run.free = start + distance * 24
        run.idle(30)
    return run


RUNS = {
    "workload": run_workload,
    "minsize": run_minsize,
    "charges": run_charges,
}


def main(names):
    os.makedirs(CASE_DIR, exist_ok=True)
    total_cycles = 0
    total_bytes = 0
    for name in names or list(RUNS):
        print("gen_cases: building %s" % name, flush=True)
        run = RUNS[name]()
        path, end = run.finish()
        size = os.path.getsize(path)
        total_cycles += end
        total_bytes += size
        stats = run.stats
        print("gen_cases: %s: %d cycles, %d packets (%d exact, %d dropped, %d open, %d with a budget request), "
              "%d records, %d bytes" % (name, end, stats["packets"], stats["exact"], stats["dropped"], stats["open"],
                                        stats["budget"], len(run.records), size), flush=True)
    print("gen_cases: %d cycles and %d bytes in all" % (total_cycles, total_bytes))


if __name__ == "__main__":
    main(sys.argv[1:])
