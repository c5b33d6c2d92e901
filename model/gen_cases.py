"""Testbench case generator"""

import copy
import os
import tempfile
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qpv_model as model  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

KIND_PACKET = 0x01
KIND_RING = 0x02
KIND_RESET = 0x03
KIND_MARK = 0x04
KIND_SENSOR = 0x05
KIND_END = 0xFF

RESET_CORE = 0
RESET_RING = 1

# Traffic may start once ready is certain, ring writes once the reload commit has finished
FIRST_PACKET = model.READY_LATEST + model.READY_MARGIN + 1
FIRST_WRITE = model.READY_LATEST + model.READY_SURE + 1
RING_SPACING = model.ring_cycles(2)

# Two core reads must enter the node at least 8 ring cycles apart
CORE_READ_SPACING = model.ring_cycles(10)
DRAIN = 100

# Records that the testbench loads at most
BENCH_RECORDS = 32768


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
              more_fragments=False, ipv6_extensions=b"", ipv6_first_next=None, options=b""):
    """Headers of an IPv4 or IPv6 UDP frame of a given length on the wire."""
    if (address >> 32) == 0xFFFF:
        header = ethernet(0x0800, vlan)
        total = frame_length - len(header)
        header += ipv4_header(address, total, fragment=fragment, more_fragments=more_fragments, options=options)
    else:
        header = ethernet(0x86DD, vlan)
        payload = frame_length - len(header) - 40
        header += ipv6_header(address, payload, 17 if ipv6_first_next is None else ipv6_first_next)
        header += ipv6_extensions
    udp_length = max(0, frame_length - len(header))
    return header + udp_header(source_port, destination_port, udp_length & 0xFFFF) + quic


def frame_bytes(header, length, packet_id):
    """The whole frame as the testbench sends it."""
    header = header[:min(length, model.WINDOW)]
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

    def __init__(self, name, seed, folder=""):
        self.name = name
        self.folder = folder
        self.block = model.Block()
        self.random = random.Random(seed)
        self.records = []
        self.segment = 0
        self.free = FIRST_PACKET
        self.ring_next = FIRST_WRITE
        self.next_id = 1
        self.elapsed = 0
        self.last_core_read = -CORE_READ_SPACING
        self.stats = {"packets": 0, "exact": 0, "dropped": 0, "open": 0, "budget": 0}
        self.block.sensor(None, SENSOR_CODE, 0)

    def add(self, cycle, word, kind):
        self.records.append(Record(self.segment, cycle, len(self.records), word, kind))

    # Packets

    def send(self, header, length=None, t=None, meta=None, gap=0, header_bytes=None, copies=0):
        """One packet, and copies of it back to back, which must all have one outcome."""
        length = len(header) if length is None else length
        t = self.free if t is None else t
        if t < self.free:
            raise ValueError("%s: packet at %d overlaps the one before (free at %d)" % (self.name, t, self.free))
        packet_id = self.next_id & model.MASK16
        self.next_id += 1
        frame = frame_bytes(header, length, packet_id)
        arrivals = model.beat_arrivals(length, gap)
        window, wait = model.lane_window(length, arrivals)
        cycles = arrivals[-1] + 1
        result = self.block.packet(t, frame, window, wait)
        for copy in range(1, copies + 1):
            again = self.block.packet(t + copy * cycles, frame, window, wait)
            if (again.outcome, again.klass, again.verdict) != (result.outcome, result.klass, result.verdict) or \
                    result.outcome == 2:
                raise ValueError("%s: copy %d of packet %d differs or is open" % (self.name, copy, packet_id))

        kept = min(len(header), length, model.WINDOW) if header_bytes is None else header_bytes
        self.free = t + (copies + 1) * cycles
        meta = self.random.randrange(256) if meta is None else meta

        word = field(KIND_PACKET, 2047, 2040) | field(t, 2039, 2008) | field(length, 2007, 1992)
        word |= field(meta, 1991, 1984) | field(kept, 1983, 1976) | field(result.outcome, 1975, 1968)
        word |= field(gap, 1967, 1960) | field(packet_id, 1959, 1944) | field(result.klass, 1943, 1936)
        word |= field(result.verdict, 1935, 1928) | field(copies, 1927, 1912)
        for k in range(kept):
            word |= frame[k] << (1528 - 8 * k)
        self.add(t, word, KIND_PACKET)

        sent = copies + 1
        self.stats["packets"] += sent
        if result.outcome == 2:
            self.stats["open"] += sent
        else:
            self.stats["exact"] += sent
        if result.outcome == 1:
            self.stats["dropped"] += sent
        if model.budget_request_flags(result.klass) is not None:
            self.stats["budget"] += sent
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
        if address == model.REG_COMMIT:
            cycle = max(self.ring_next if cycle is None else cycle, self.block.last_cycle +
                        model.COMMIT_BEFORE_DATA + 1)
            cycle = self.clear_of_wraps(cycle)
        return self.ring(0x4000 | address, value, cycle)

    def clear_of_wraps(self, cycle):
        """First cycle from the given one at which a commit lands clear of every tick divider wrap."""
        # A commit that changes TICK_CYCLES lands in a window of about 14 ring cycles, which the old divider may
        # wrap in. Try the commit on a copy of the model and step one ring cycle at a time until it fits.
        for delay in range(0, 4 * model.COMMIT_BUSY, model.ring_cycles(1)):
            trial = copy.deepcopy(self.block)
            try:
                trial.ring(cycle + delay, 0x4000 | model.REG_COMMIT, 1)
            except ValueError as error:
                if "divider wrap" not in str(error):
                    raise
                continue
            return cycle + delay
        raise ValueError("%s: no commit cycle after %d misses the tick divider's wraps" % (self.name, cycle))

    def read(self, address, cycle=None):
        core = (model.REG_COUNTER <= address < model.REG_COUNTER + 2 * model.COUNTERS and address % 2 == 0) or \
            address in (model.REG_TABLE_ENTRIES, model.REG_STASH_ENTRIES)
        if core:
            cycle = max(max(self.ring_next, self.free) if cycle is None else cycle, self.last_core_read +
                        CORE_READ_SPACING)
            self.last_core_read = cycle
        reply = self.ring(address, 0, cycle)

        # Keep packets out of the window in which the core may take the read
        if core and reply.mask:
            self.free = max(self.free, self.records[-1].cycle + model.COUNTER_READ_AFTER + 1)
        return reply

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
        if which == RESET_CORE and cycle < self.free:
            raise ValueError("%s: core reset at %d before the last packet ends at %d" % (self.name, cycle, self.free))
        if which == RESET_CORE:
            self.elapsed += cycle + length + 3
        word = field(KIND_RESET, 2047, 2040) | field(cycle, 2039, 2008) | field(which, 2007, 2000)
        word |= field(length, 1999, 1968)
        self.add(cycle, word, KIND_RESET)
        if which == RESET_CORE:
            self.block.core_reset()
            self.segment += 1
            self.free = 0
            self.ring_next = FIRST_WRITE
            self.last_core_read = -CORE_READ_SPACING
        else:
            self.block.ring_reset(cycle + length)

    def mark(self, cycle, number):
        self.add(cycle, field(KIND_MARK, 2047, 2040) | field(number, 2039, 2008), KIND_MARK)

    def sensor(self, cycle, code, alarm=0):
        """Drive the sensor model's code and alarm from a cycle on."""
        word = field(KIND_SENSOR, 2047, 2040) | field(cycle, 2039, 2008) | field(code, 2007, 1998)
        word |= field(alarm, 1997, 1997)
        self.add(cycle, word, KIND_SENSOR)
        self.block.sensor(cycle, code, alarm)

    # Output

    def finish(self):
        last = max([record.cycle for record in self.records if record.segment == self.segment] + [self.free])
        end = last + model.LATENCY + DRAIN
        self.add(end, field(KIND_END, 2047, 2040) | field(end, 2039, 2008), KIND_END)

        # Sort each segment by cycle, keeping a reset last in its own segment
        ordered = sorted(self.records, key=lambda record: (record.segment, record.kind == KIND_RESET and
                                                           record.kind != KIND_END, record.cycle, record.order))
        path = os.path.join(CASE_DIR, self.folder, self.name + ".hex")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py, run %s; do not edit\n" % self.name)
            for record in ordered:
                handle.write(record.text() + "\n")
        return path, self.elapsed + end


# Traffic helpers

SERVER_PORT = 443
CLIENT_PORTS = range(1024, 65535)
REFLECT_PORTS = [53, 123, 161, 389, 1900, 11211, 19, 17]
AGE_NEVER = [(model.REG_AGE, 0)]

# Code that the testbench's sensor model drives on every ring clock edge
SENSOR_CODE = 0x155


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


# Scenarios folded into a host run

def start_over(run, seed):
    """Bring the core back to its reset state in a new segment, with the scenario's own random stream."""
    # Let the last packets and ring frames leave first, since a core reset cuts whatever is still in the pipe
    run.free = max(run.free + model.LATENCY + DRAIN, run.ring_next, run.block.commit_busy_until + 1)

    # Commit the reset value of every other register that the run changed, so that the reload takes them
    defaults = model.default_shadows()
    writes = sorted((address, value) for address, value in defaults.items()
                    if address != model.REG_TICK_CYCLES and run.block.shadows[address] != value)
    if writes:
        landed = run.configure(writes, cycle=run.free)
        run.free = max(run.free, landed, run.ring_next, run.block.commit_busy_until + 1)

        # Apply the landed commit in the model now, which would otherwise wait for the next packet and let the
        # reset drop it
        run.block.configs_at(run.free)

    # Write TICK_CYCLES back but leave it uncommitted, since a commit from a short tick always meets a divider
    # wrap. The reset then skips the reload and the core takes its reset values.
    if run.block.shadows[model.REG_TICK_CYCLES] != defaults[model.REG_TICK_CYCLES]:
        run.write(model.REG_TICK_CYCLES, defaults[model.REG_TICK_CYCLES], max(run.ring_next, run.free))
        run.free = max(run.free, run.ring_next + 100)

    run.reset(RESET_CORE, run.free, 60)
    run.random = random.Random(seed)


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
    end = 16000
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

    # Handshakes from an unknown source, one a cycle, until the packet and not-validated counters carry into
    # their high halves
    stranger = ipv4_address(203, 0, 113, 99)
    header = udp_frame(stranger, rng.choice(CLIENT_PORTS), SERVER_PORT, long_header(HANDSHAKE), 64)
    for _ in range(2):
        run.send(header, 64, copies=32767)
    run.idle(60)
    for counter in (model.COUNT_PACKETS, model.COUNT_NOT_VALIDATED):
        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))
        run.read(model.REG_COUNTER + 2 * counter + 1)
    split_moves(run)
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
    landed = run.configure(writes)
    while run.free < max(1000, landed):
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

    # Closed bucket pairs whose unvalidated entry sits at, above or below the cap when a new source arrives
    cap_probes(run, traffic)

    # Start again from an empty table with an odd RATE. TICK_CYCLES is set back to 1,000 before the reset and
    # committed after it.
    run.idle(40)
    run.write(model.REG_TICK_CYCLES, 1000, max(run.ring_next, run.free))
    run.reset(RESET_CORE, run.ring_next + 100, 60)
    run.free = FIRST_PACKET
    landed = run.configure([(model.REG_TICK_CYCLES, CARRY_PROBE_TICK), (model.REG_RATE, CARRY_PROBE_RATE),
                            (model.REG_CAP_LO, 300), (model.REG_CAP_HI, 0), (model.REG_AGE, 0)])
    while run.free < landed:
        traffic.other(64)
    unwritten_forward(run, traffic)
    carry_probe(run, traffic)

    # Start again for a refresh step that writes part of its bucket and then meets a request
    run.idle(40)
    run.write(model.REG_TICK_CYCLES, 1000, max(run.ring_next, run.free))
    run.reset(RESET_CORE, max(run.ring_next, run.free) + 100, 60)
    run.free = FIRST_PACKET
    landed = run.configure([(model.REG_TICK_CYCLES, SCHEDULE_TICK), (model.REG_RATE, 0), (model.REG_CAP_LO, 600),
                            (model.REG_CAP_HI, 0), (model.REG_AGE, 0x02)])
    while run.free < landed:
        traffic.other(64)
    partial_refresh(run, traffic)
    blocked_kick(run, traffic)

    # Start again for a bank that the sweep passes over and resumes at the same row
    start_over(run, 3031)
    sweep_resume(run)

    # Start again for steps that a flood stops in their write, with no slot or with three slots written
    start_over(run, 3032)
    sweep_write_stall(run)

    # Start again for a turn of busy banks that follows a pass ended by the stash step
    start_over(run, 3033)
    stash_turn(run)

    return run


# Ticks of the turn after a pass ended by the stash step. The first flood holds both lower banks until pass 0 is
# cut at 3,584 ticks in way B's lower bank, which pass 1 resumes at row 88 and finishes before the stash step. A
# flooded bank takes one step in each period, at its free cycle, so pass 0 is still in that bank at 3,584 ticks. The
# flood ends 50 ticks after the cut, so a pass-over any later would let pass 0 finish the bank and pass 1 free P. P
# is stored in row 0 of that bank during pass 1, and the second flood holds way A's lower bank and way B's upper bank
# from shortly before pass 2 starts at tick 4,332.
STASH_TURN_CUT_END = 3634
STASH_TURN_STORE = 3997
STASH_TURN_FLOOD = 4272
STASH_TURN_CHECK = 4497
STASH_TURN_END = 4872
STASH_TURN_PERIOD = 58


def stash_turn(run):
    """The turn of busy banks after a pass without a pass-over that ends with the stash step.

    AGE_UNVAL = 1, AGE_VAL = 0 and every pass ages. Nine validated sources of one bucket pair in the two upper banks
    keep one entry in the stash, so the stash step of pass 1 ends on an entry of way A's upper bank, while the bank
    that pass 1 finished last is way B's lower one. Pass 2 must start its turn at way B's upper bank, which is busy,
    and go on to way A's upper bank, so way B's lower bank waits for at least 128 steps. The unvalidated probe P in
    row 0 of that bank is therefore still stored 660 cycles into pass 2 and its later fragment is found over budget.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    table = run.block.table
    ready = run.configure([(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 60000),
                           (model.REG_CAP_HI, 0), (model.REG_AGE, 0x01)])
    run.free = max(run.free, ready)
    if table.seed != model.DEFAULT_SEED:
        raise ValueError("%s: the table holds seed %08x" % (run.name, table.seed))

    # Fill one bucket pair of the upper banks with validated sources, so that the last one moves a victim to the stash
    groups = {}
    index = 0
    while True:
        address = ipv4_address(10, 70, index >> 8, index & 0xFF)
        index += 1
        a, f, _, b = model.budget_hash(address, model.DEFAULT_SEED)
        if (a >> 7, b >> 7) == (1, 1):
            members = groups.setdefault((a, b), {})
            members.setdefault(f, address)
            if len(members) == 2 * model.SLOTS + 1:
                break
    for address in members.values():
        if budgets.token(address, rng.choice(CLIENT_PORTS)).outcome != 0:
            raise ValueError("%s: member of the stash group not stored" % run.name)
    if table.stash_count() != 1:
        raise ValueError("%s: the stash holds %d entries" % (run.name, table.stash_count()))
    group_a = model.budget_hash(address, model.DEFAULT_SEED)[0]

    # Pick P in row 0 of way B's lower bank and fill its bucket a in way A's upper bank with validated sources
    while True:
        probe = ipv4_address(198, 53, rng.randrange(256), rng.randrange(1, 255))
        a, f, _, b = model.budget_hash(probe, model.DEFAULT_SEED)
        if b == 0 and a >> 7 == 1 and a != group_a:
            break
    fingerprints = {f}
    while len(fingerprints) <= model.SLOTS:
        filler = ipv4_address(100, 64 + rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
        a_filler, f_filler, _, _ = model.budget_hash(filler, model.DEFAULT_SEED)
        if a_filler == a and f_filler not in fingerprints:
            fingerprints.add(f_filler)
            if budgets.token(filler, rng.choice(CLIENT_PORTS)).outcome != 0:
                raise ValueError("%s: filler of bucket %02x not stored" % (run.name, a))

    # Flood absent sources of the given banks with one free cycle in every period, up to a tick
    def flood(banks, third, last_tick):
        flooders = []
        while len(flooders) < FLOOD_SOURCES:
            address = ipv4_address(10, third, rng.randrange(256), rng.randrange(1, 255))
            a_flood, _, _, b_flood = model.budget_hash(address, model.DEFAULT_SEED)
            if (a_flood >> 7, b_flood >> 7) == banks and a_flood != a and b_flood != b and address not in flooders:
                flooders.append(address)
        cycle = 0
        while run.free < tick_cycle(run, last_tick):
            if cycle % STASH_TURN_PERIOD == STASH_TURN_PERIOD - 1:
                run.idle(1)
            else:
                header = ethernet(0x0800) + ipv4_header(flooders[cycle % FLOOD_SOURCES], 100, fragment=185)
                if run.send(header, 64).outcome != 0:
                    raise ValueError("%s: flood packet not forwarded" % run.name)
            cycle += 1

    # Cut pass 0 in way B's lower bank
    flood((0, 0), 71, STASH_TURN_CUT_END)

    # Store P at B = 0 after row 0's visit in pass 0
    run.free = max(run.free, tick_cycle(run, STASH_TURN_STORE))
    if budgets.reflection(probe, 60000).outcome != 0 or table.source(probe).place[:2] != (1, 0):
        raise ValueError("%s: P not stored in row 0 of way B" % run.name)

    # Hold way A's lower bank and way B's upper bank from before pass 2 until the check
    run.free = max(run.free, tick_cycle(run, STASH_TURN_FLOOD))
    flood((0, 1), 72, STASH_TURN_CHECK)

    # Find P over budget, since the sweep has not yet reached its row in pass 2
    source = table.source(probe)
    original = run.block.possible_states

    def possible_states(entry_source, t, now):
        states = original(entry_source, t, now)
        if entry_source is source and states != model.UNKNOWN:
            states = [state for state in states if state is not None]
        return states

    run.block.possible_states = possible_states
    header = ethernet(0x0800) + ipv4_header(probe, 1500, fragment=370)
    result = run.send(header, 64)
    run.block.possible_states = original
    if result.outcome != 1:
        raise ValueError("%s: P not found over budget in pass 2" % run.name)
    flood((0, 1), 73, STASH_TURN_END)
    read_table(run)


# Ticks of the pass-over at 3,584 ticks. A flood of both lower banks holds way B's lower bank late in pass 0 but
# pauses from CUT_GAP[0] to CUT_GAP[1], so its requests leave the bank free when pass 0 reaches 3,584 ticks at tick
# 3,584. The pass must still be cut at the first wait after the pause, near tick 3,594, because the pass timer stays
# at 3,584 until the pass ends. The odd TICK_CYCLES keeps a timer that only passes through 3,584 from being
# caught by chance. Pass 1 then steps way B's upper bank and way A's upper bank at 7 cycles a step while the flood
# goes on. Row CUT_ROW of way A's upper bank is visited near tick CUT_VISIT, and the two checks lie CUT_MARGIN ticks
# on either side of it, so a cut 60 ticks early or late moves the visit past one of them.
CUT_TICK_CYCLES = 5
CUT_PERIOD = 80
CUT_ROW = 32
CUT_STORE = 3512
CUT_GAP = (3574, 3588)
CUT_VISIT = 3822
CUT_MARGIN = 25


def pass_cut(run):
    """The pass-over of a flooded bank at the first wait after pass 0 has run 3,584 ticks.

    AGE_UNVAL = 1, AGE_VAL = 0 and every pass ages. Both lower banks are flooded from the start of pass 0 with one
    free cycle in every CUT_PERIOD, so pass 0 finishes the upper banks and way A's lower bank and is still in way B's
    lower bank at 3,584 ticks. The flood pauses across that moment and the pass is cut at the first wait after it.
    The unvalidated probe Q is stored in row CUT_ROW of way A's upper bank late in pass 0 and charged to 0, and its
    visit in pass 1 frees it. A fragment sent CUT_MARGIN ticks before that visit finds Q over budget, and one sent
    CUT_MARGIN ticks after it finds no entry and is forwarded.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    table = run.block.table
    ready = run.configure([(model.REG_TICK_CYCLES, CUT_TICK_CYCLES), (model.REG_RATE, 1), (model.REG_CAP_LO, 60000),
                           (model.REG_CAP_HI, 0), (model.REG_AGE, 0x01)])
    run.free = max(run.free, ready)
    if table.seed != model.DEFAULT_SEED:
        raise ValueError("%s: the table holds seed %08x" % (run.name, table.seed))

    # Pick Q in row CUT_ROW of way A's upper bank, with its way-B bucket in the upper bank too
    while True:
        probe = ipv4_address(198, 55, rng.randrange(256), rng.randrange(1, 255))
        a, _, _, b = model.budget_hash(probe, model.DEFAULT_SEED)
        if a == model.BUCKETS // 2 + CUT_ROW and b >> 7 == 1:
            break
    flooders = flood_sources(rng, (0, 0), (a, b))
    header = ethernet(0x0800) + ipv4_header(probe, 1500, fragment=370)
    cycle = 0

    # Flood both lower banks up to a tick, with one free cycle in every period
    def flood(last_tick):
        nonlocal cycle
        while run.free < tick_cycle(run, last_tick):
            if cycle % CUT_PERIOD == CUT_PERIOD - 1:
                run.idle(1)
            else:
                flood_header = ethernet(0x0800) + ipv4_header(flooders[cycle % FLOOD_SOURCES], 100, fragment=185)
                if run.send(flood_header, 64).outcome != 0:
                    raise ValueError("%s: flood packet not forwarded" % run.name)
            cycle += 1

    # Store Q late in pass 0, after its row's visit
    flood(CUT_STORE)
    if budgets.reflection(probe, 60000).outcome != 0 or table.source(probe).place[:2] != (0, a):
        raise ValueError("%s: Q not stored in way A" % run.name)
    if budgets.budget(probe) not in (0, 1):
        raise ValueError("%s: Q holds %s bytes after its charge" % (run.name, budgets.budget(probe)))

    # Pause the flood across 3,584 ticks of pass 0
    flood(CUT_GAP[0])
    run.free = max(run.free, tick_cycle(run, CUT_GAP[1]))

    # Find Q over budget before its visit in pass 1
    flood(CUT_VISIT - CUT_MARGIN)
    source = table.source(probe)
    original = run.block.possible_states

    def possible_states(entry_source, t, now):
        states = original(entry_source, t, now)
        if entry_source is source and states != model.UNKNOWN:
            states = [state for state in states if state is not None]
        return states

    run.block.possible_states = possible_states
    result = run.send(header, 64)
    run.block.possible_states = original
    if result.outcome != 1:
        raise ValueError("%s: Q not found over budget before its visit" % run.name)

    # Find no entry after the visit, and forward the fragment
    flood(CUT_VISIT + CUT_MARGIN)
    table.forget(source)
    source.states = [None]
    if run.send(header, 64).outcome != 0:
        raise ValueError("%s: fragment of the freed Q not forwarded" % run.name)
    read_table(run)


# Probes of the at-cap test: holder slot, refilled budget minus CAP at the insert, and a tick between the
# insert's cycles 29 and 30. The slot-3 holder stays 170 bytes short with its timestamp behind now, so only a
# wrap term added in error would take it for full. The replacing probes come first, because the placement
# model stays exact only until the first victim enters the stash.
CAP_PROBES = ((7, 0, False), (7, 0, True), (7, 1, False), (3, -170, False), (7, -1, False))
CAP_PROBE_TICKS = 4
CAP_PROBE_FRAGMENT = 400


def cap_probes(run, traffic):
    """Inserts into closed bucket pairs against one unvalidated holder, with RATE even.

    The holder is stamped at a time whose low two bits are 3, so its at-cap sum takes three times the rate
    for that digit. Every other member is validated. A later fragment of the holder's address afterwards is
    longer than CAP, so it passes only where the insert replaced the holder.
    """
    budgets = Budgets(run, traffic)
    table = run.block.table
    rate, cap = run.block.config.rate, run.block.config.cap
    if rate % 2 or cap >= CAP_PROBE_FRAGMENT - 14:
        raise ValueError("at-cap probes need an even RATE and a CAP below the fragment's IPv4 length")

    # Pick pairs clear of the buckets already in use
    taken_a = {source.place[1] for source in table.sources.values() if source.place and source.place[0] == 0}
    taken_b = {source.place[1] for source in table.sources.values() if source.place and source.place[0] == 1}
    found, _ = bucket_groups(model.DEFAULT_SEED, [(9, None, None)] * (len(CAP_PROBES) + 3))
    pairs = []
    for group in found:
        a, _, _, b = model.budget_hash(group[0], model.DEFAULT_SEED)
        if a not in taken_a and b not in taken_b:
            pairs.append(group)
    ports = {address: run.random.choice(CLIENT_PORTS) for group in pairs for address in group}

    for (holder_index, excess, aligned), group in zip(CAP_PROBES, pairs):
        holder = group[holder_index]

        # Fill the pair, stamping the holder at a time that ends in digit 3
        for index, address in enumerate(group[:8]):
            if index == holder_index:
                while traffic.now(run.free + model.CYCLE_BUDGET_NOW) % 4 != 3:
                    run.idle(1)
                budgets.reflection(address, rate * CAP_PROBE_TICKS - excess)
            else:
                budgets.token(address, ports[address])

        # Insert the ninth source when the holder is exactly CAP_PROBE_TICKS old
        target = table.source(holder).states[0].ts + CAP_PROBE_TICKS
        while True:
            late = traffic.now(run.free + model.CYCLE_BUDGET_NOW)
            early = traffic.now(run.free + model.CYCLE_BUDGET_NOW - 3)
            if late == target and (early != late) == aligned:
                break
            if late > target:
                raise ValueError("ninth source of the pair with holder slot %d too late" % holder_index)
            run.idle(1)
        budgets.token(group[8], ports[group[8]])
        if not table.open_insert:
            read_stash(run)
        else:
            run.idle(40)

        # Check whether the holder is still stored
        traffic.later_fragment(holder, CAP_PROBE_FRAGMENT)


def unwritten_forward(run, traffic):
    """A request that hits the entry which the same source's failed packet, two ahead, found in cycle 30.

    The failed packet carries the address and length of its source but no request, so the budget pipeline
    carries it through as an empty slot that hits and charges the entry without writing it. The request two
    behind must take the budget of the write one stage further on, and spends exactly that.
    """
    budgets = Budgets(run, traffic)
    client, port = ipv4_address(192, 0, 2, 78), 50002
    budgets.token(client, port)
    while budgets.budget(client) < run.block.config.cap:
        run.idle(4)

    # Charge, send a failed tag, leave one cycle empty, then charge the whole budget
    budgets.short(client, port, 100)
    budgets.short(client, port, 150, tag_ok=False)
    run.idle(1)
    budgets.short(client, port, budgets.budget(client))
    budgets.short(client, port, 1)
    run.idle(40)


# Carry-save probe of the at-cap test for the next tick. With RATE 77 and CAP 300, an unvalidated holder stamped at
# tick 59 and charged 2 * RATE + 1 bytes is one byte short of the cap two ticks later. With a tick between the
# insert's cycles 29 and 30, cycle 29 then sums rows whose bit 1 holds a zero sum and a one carry, and whose next
# level meets a one in bit 13 of the sum with a zero carry and a zero in RATE; one more carry in either place takes
# the holder for full. Each slot has its own adder, so every slot of the pair holds such a holder.
CARRY_PROBE_RATE = 77
CARRY_PROBE_STAMP = 59
CARRY_PROBE_TICK = 16


def carry_probe(run, traffic):
    """Insert into a closed bucket pair of eight holders that miss the cap by one byte, on an empty table.

    The sweep takes at most one step a tick from position 0 after the reset, so a pair whose way-A bucket lies
    beyond the insert's tick is not refreshed between the holders' charges and the insert.
    """
    budgets = Budgets(run, traffic)
    table = run.block.table
    rate, cap = run.block.config.rate, run.block.config.cap
    if (rate, cap, run.block.config.tick_cycles) != (CARRY_PROBE_RATE, 300, CARRY_PROBE_TICK):
        raise ValueError("carry probe needs RATE %d, CAP 300 and TICK_CYCLES %d" % (CARRY_PROBE_RATE,
                                                                                   CARRY_PROBE_TICK))
    found, _ = bucket_groups(model.DEFAULT_SEED, [(9, None, None)] * 4)
    group = next(group for group in found if model.budget_hash(group[0], model.DEFAULT_SEED)[0] >
                 CARRY_PROBE_STAMP + 8)
    ports = {address: run.random.choice(CLIENT_PORTS) for address in group}
    holders = group[:8]

    # Fill the pair in the first cycles of the probe's tick
    if traffic.now(run.free + model.CYCLE_BUDGET_NOW) >= CARRY_PROBE_STAMP:
        raise ValueError("carry probe holders later than tick %d" % CARRY_PROBE_STAMP)
    while traffic.now(run.free + model.CYCLE_BUDGET_NOW) < CARRY_PROBE_STAMP:
        run.idle(1)
    for address in holders:
        budgets.reflection(address, 2 * rate + 1)
    if any(table.source(address).states[0].ts != CARRY_PROBE_STAMP for address in holders):
        raise ValueError("carry probe holders stamped across a tick")

    # Insert the ninth source two ticks later, with the tick between its cycles 29 and 30
    target = CARRY_PROBE_STAMP + 2
    while traffic.now(run.free + model.CYCLE_BUDGET_NOW) != target or \
            traffic.now(run.free + model.CYCLE_BUDGET_NOW - 3) == target:
        if traffic.now(run.free + model.CYCLE_BUDGET_NOW) > target:
            raise ValueError("carry probe insert later than tick %d" % target)
        run.idle(1)
    budgets.token(group[8], ports[group[8]])
    read_stash(run)

    # Find every holder still stored, over budget for a fragment longer than CAP
    for address in holders:
        traffic.later_fragment(address, CAP_PROBE_FRAGMENT)


# Cycles from a packet's entry to its bank read and to its table write, from the first cycle of a tick to the bank
# read of that tick's refresh step and to the step's first write, with the engine idle and the bank free, and from an
# insert that moves a victim to the stash to the write of the kick-out move that follows with the engine idle
PACKET_READ = 27
PACKET_WRITE = 32
STEP_READ = 3
STEP_WRITE = 7
KICK_WRITE = 34
PARTIAL_BUCKET = 40


def partial_refresh(run, traffic):
    """A refresh step that writes three slots of its bucket, then meets a new source of that bucket.

    Four unvalidated sources fill a way-A bucket under AGE_UNVAL = 2, and four more sources of that bucket fill the
    bucket b of a fifth one. In the step's first write cycle a new source of another bucket of the same bank writes
    slot 0 of its own row, which holds slot 0 of the step back, and in the next the fifth source reads the bucket,
    which holds every slot. New sources of other buckets of the bank then write slot 0 of their rows in each cycle
    until the fifth source writes, so the step writes the other three slots while slot 0 waits. The fifth source
    finds both its buckets full and takes slot 0 as its victim slot, which moves the entry there to the stash, and the
    step leaves that slot to it. The three written slots are aged once in this pass and stay stored, and so do the
    fifth source and the moved entry.
    """
    budgets = Budgets(run, traffic)
    table = run.block.table
    rng = run.random
    bucket = PARTIAL_BUCKET

    # Pick five sources of the bucket that share their bucket b
    groups = {}
    index = 0
    while True:
        address = ipv4_address(198, 18 + (index >> 16), (index >> 8) & 0xFF, index & 0xFF)
        index += 1
        a, f, _, b = model.budget_hash(address, table.seed)
        if a == bucket:
            group = groups.setdefault(b, {})
            group.setdefault(f, address)
            if len(group) == model.SLOTS + 1:
                break
    pair = list(group.values())

    # Pick the other members and the writers
    fingerprints = set(group)
    members = []
    while len(members) < model.SLOTS:
        address = random_address(rng, 0)
        a, f, _, b_member = model.budget_hash(address, table.seed)
        if a == bucket and b_member != b and f not in fingerprints:
            fingerprints.add(f)
            members.append(address)
    writers = []
    rows = {bucket}
    while len(writers) < PACKET_WRITE - PACKET_READ:
        address = random_address(rng, 0)
        a = model.budget_hash(address, table.seed)[0]
        if a >> 7 == bucket >> 7 and a not in rows and table.ways[0][a] == [None] * model.SLOTS:
            rows.add(a)
            writers.append(address)

    # Fill both buckets shortly before the visit
    read = tick_cycle(run, bucket + 1) + STEP_READ
    run.free = max(run.free, read - 400)
    for address in members + pair[:-1]:
        budgets.reflection(address, 100)
    if [table.source(address).place for address in members + pair[:-1]] != \
            [(0, bucket, slot) for slot in range(model.SLOTS)] + [(1, b, slot) for slot in range(model.SLOTS)]:
        raise ValueError("%s: bucket %02x and its partner not filled in order" % (run.name, bucket))
    if table.victim_counter != 0:
        raise ValueError("%s: victim slot %d, not slot 0" % (run.name, table.victim_counter))
    moved = table.source(members[0])

    # Hold slot 0 until the fifth source writes it
    first_write = read + STEP_WRITE - STEP_READ
    writes = [first_write] + list(range(first_write + 2, first_write + 1 + PACKET_WRITE - PACKET_READ))
    for write, address in zip(writes, writers):
        run.free = write - PACKET_WRITE
        budgets.reflection(address, 100)
    run.free = first_write + 1 - PACKET_READ
    budgets.reflection(pair[-1], 100)
    if table.source(pair[-1]).place != (0, bucket, 0) or moved.place[0] != "stash":
        raise ValueError("%s: fifth source not stored in the victim slot" % run.name)

    # The model follows no kick-out moves, so place the moved entry where its move takes it, in slot 0 of its empty
    # bucket b
    run.idle(200)
    if table.ways[1][moved.b] != [None] * model.SLOTS:
        raise ValueError("%s: bucket b of the moved entry not empty" % run.name)
    table.forget(moved)
    table.put(moved, (1, moved.b, 0))

    # Find every source stored, over budget for a fragment longer than CAP
    for address in members[1:] + [pair[-1], members[0]]:
        if traffic.later_fragment(address, 700).outcome != 1:
            raise ValueError("%s: source %08x not found over budget" % (run.name, address & model.MASK32))


def blocked_kick(run, traffic):
    """A kick-out move to an empty bucket while another row of the same macro takes a write in slot 2.

    A closed bucket pair holds an unvalidated mover in the victim slot of bucket a, and the ninth source moves it
    to the stash. Its kick-out move writes slot 0 of its empty bucket b in the cycle in which a source stored in
    slot 2 of another way-B bucket of that bank writes its row. The mover's own request reads the bank in the next
    cycle and spends the whole budget, so a later request over half the cap finds it over budget.
    """
    budgets = Budgets(run, traffic)
    table = run.block.table
    cap = run.block.config.cap

    def empty(way, bucket):
        return table.ways[way][bucket] == [None] * model.SLOTS

    # Pick two bucket pairs and a mover whose bucket b shares the second pair's bank
    found, _ = bucket_groups(model.DEFAULT_SEED, [(model.SLOTS * 2 + 1, None, None)] * 6)
    pairs = [group for group in found if empty(0, model.budget_hash(group[0], model.DEFAULT_SEED)[0]) and
             empty(1, model.budget_hash(group[0], model.DEFAULT_SEED)[3])]
    pair, neighbour = pairs[0], pairs[1][:7]
    a, _, _, b = model.budget_hash(pair[0], model.DEFAULT_SEED)
    neighbour_b = model.budget_hash(neighbour[0], model.DEFAULT_SEED)[3]
    fingerprints = {model.budget_hash(address, model.DEFAULT_SEED)[1] for address in pair}
    index = 0
    while True:
        mover = ipv4_address(172, 17, (index >> 8) & 0xFF, index & 0xFF)
        index += 1
        a_mover, f, _, b_mover = model.budget_hash(mover, model.DEFAULT_SEED)
        if a_mover == a and f not in fingerprints and b_mover >> 7 == neighbour_b >> 7 and \
                b_mover not in (b, neighbour_b) and empty(1, b_mover):
            break
    ports = {address: run.random.choice(CLIENT_PORTS) for address in pair + neighbour}

    # Store seven sources of the second pair, the last in slot 2 of its bucket b
    for address in neighbour:
        budgets.token(address, ports[address])

    # Fill the first pair with the mover in the victim slot of bucket a
    victim = table.victim_counter
    group = pair[:model.SLOTS * 2]
    for address in group[:victim] + [mover] + group[victim:-1]:
        if address == mover:
            budgets.reflection(mover, 10)
        else:
            budgets.token(address, ports[address])

    # Move the mover out between two refresh steps, with the write and the read around its move
    start = tick_cycle(run, traffic.now(run.free) + 2) - 12
    run.free = start
    budgets.token(group[-1], ports[group[-1]])
    if table.source(mover).place[0] != "stash":
        raise ValueError("mover not moved to the stash")
    write = start + KICK_WRITE
    run.free = write - PACKET_WRITE
    budgets.token(neighbour[6], ports[neighbour[6]])
    run.free = write + 1 - PACKET_READ
    budgets.reflection(mover, cap - 10)
    run.idle(100)
    result = budgets.reflection(mover, cap // 2)
    if result.outcome != 1:
        raise ValueError("mover not found over budget")


def key_words(key, base):
    return [(base + i, (key >> (16 * i)) & model.MASK16) for i in range(8)]


def run_key_rotation():
    run = Run("key_rotation", 404)
    traffic = Traffic(run)
    rng = run.random
    ready = run.configure(AGE_NEVER)
    while run.free < ready:
        traffic.other(64)

    clients = [(random_address(rng), rng.choice(CLIENT_PORTS)) for _ in range(12)]
    for address, port in clients:
        traffic.initial_token(address, port, 1200, phase=rng.randrange(2))

    def mixed(cycles, phases, keys_by_phase):
        stop = run.free + cycles
        while run.free < stop:
            address, port = rng.choice(clients)
            phase = rng.choice(phases)
            key = rng.choice(keys_by_phase[phase])
            traffic.short(address, port, rng.choice([64, 100, 300]), phase=phase, key=key)
            if rng.random() < 0.3:
                traffic.other(64)

    old0, old1 = traffic.keys[0], traffic.keys[1]
    new1 = 0x5A5A5A5A_0123456789ABCDEF_FEDCBA98
    new0 = 0xC0FFEE00_11223344_55667788_99AABBCC

    # Both slots in use, then KEY1 written but not yet committed
    mixed(300, [0, 1], {0: [old0], 1: [old1]})
    for address, value in key_words(new1, model.REG_KEY1):
        run.write(address, value)
    mixed(300, [0, 1], {0: [old0], 1: [old1, new1]})

    # Commit KEY1, and a second commit that meets the first in flight; only slot 0 traffic while it lands
    run.write(model.REG_COMMIT, 1)
    run.write(model.REG_COMMIT, 1)
    landed = run.block.pending[2] + 1
    mixed(landed - run.free, [0], {0: [old0]})
    traffic.keys[1] = new1
    mixed(400, [0, 1], {0: [old0], 1: [old1, new1]})

    # Tokens under the new slot 1 key from new clients
    fresh = [(random_address(rng), rng.choice(CLIENT_PORTS)) for _ in range(6)]
    for address, port in fresh:
        traffic.initial_token(address, port, 1200, phase=1)
        traffic.initial_token(address, port, 1200, phase=1, key=old1)
    clients += fresh

    # Rotate KEY0 while slot 1 carries the traffic
    for address, value in key_words(new0, model.REG_KEY0):
        run.write(address, value)
    run.write(model.REG_COMMIT, 1)
    landed = run.block.pending[2] + 1
    mixed(landed - run.free, [1], {1: [new1]})
    traffic.keys[0] = new0
    mixed(500, [0, 1], {0: [old0, new0], 1: [old1, new1]})
    for address, port in clients[:6]:
        traffic.initial_token(address, port, 1200, phase=0)
        traffic.initial_token(address, port, 1200, phase=0, key=old0)
    run.read(model.REG_KEY0 + 7)
    run.read(model.REG_KEY1)

    # Budgets with many bits set, read back from the table after the write stages: each new source takes all
    # of its budget, and then one byte more
    budgets = Budgets(run, traffic)
    run.free = max(run.free, run.ring_next)
    for _ in range(32):
        address = fresh_address(rng, False)
        budgets.reflection(address, rng.randrange(40, 32768))
        run.idle(12)
        budgets.reflection(address, max(40, budgets.budget(address) - rng.randrange(2)))
        run.idle(12)
        budgets.reflection(address, budgets.budget(address) + 1)

    # Start again for a flood of the two lower banks, whose turn must reach way B's lower bank
    start_over(run, 1417)
    turn_flood(run)
    return run


def run_reset_core():
    run = Run("reset_core", 505)
    traffic = Traffic(run)
    rng = run.random
    ready = run.configure(AGE_NEVER)
    while run.free < ready:
        traffic.other(64)

    clients = [(random_address(rng, 0.3), rng.choice(CLIENT_PORTS)) for _ in range(8)]
    for address, port in clients:
        traffic.initial_token(address, port, 64, dcid=b"")
    reflectors = [random_address(rng) for _ in range(6)]

    # Minimum frames up to the reset, so that no packet is cut in two
    def single_beats(cycles):
        stop = run.free + cycles
        while run.free < stop:
            roll = rng.random()
            if roll < 0.4:
                address, port = rng.choice(clients)
                traffic.short(address, port, 64)
            elif roll < 0.7:
                traffic.reflection(rng.choice(reflectors), 53, 64)
            else:
                traffic.other(64)

    single_beats(600)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, run.free + 100)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS + 1)
    single_beats(400)
    run.reset(RESET_CORE, run.free, 60)

    # First cycle after the reset: the packet is discarded and the core read fails
    traffic.short(clients[0][0], clients[0][1], 64, t=0)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, 0)
    run.read(model.REG_ID, 1)
    while run.free < model.CLEAR_CYCLES - 2:
        traffic.other(64)
    run.free = FIRST_PACKET

    # The table was cleared, so validated clients are unknown again
    for address, port in clients[:4]:
        traffic.short(address, port, 64)
    for address, port in clients[:4]:
        traffic.initial_token(address, port, 64, dcid=b"")
    single_beats(500)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, run.free + 200)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS + 1)
    run.read(model.REG_COUNTER + 2 * model.COUNT_NOT_VALIDATED)
    run.read(model.REG_STATUS)
    run.idle(300)

    # Core reset between two writes of one key: the core keeps its default key
    new0 = 0x0BADC0DE_0BADC0DE_0BADC0DE_0BADC0DE
    words = key_words(new0, model.REG_KEY0)
    run.write(*words[0], cycle=run.free)
    run.reset(RESET_CORE, run.ring_next + 60, 200)
    run.read(model.REG_STATUS, 0)
    run.free = FIRST_PACKET
    for address, port in clients[:4]:
        traffic.initial_token(address, port, 64, dcid=b"")
    half = (model.DEFAULT_KEY0 & ~model.MASK16) | words[0][1]
    for _ in range(40):
        address, port = rng.choice(clients[:4])
        traffic.short(address, port, 64, key=rng.choice([model.DEFAULT_KEY0, half]))
    run.read(model.REG_STATUS)
    for address, value in words[1:]:
        run.write(address, value)
    run.write(model.REG_COMMIT, 1)
    landed = run.block.pending[2] + 1
    while run.free < landed:
        traffic.other(64)
    traffic.keys[0] = new0
    for _ in range(60):
        address, port = rng.choice(clients[:4])
        traffic.short(address, port, 64, key=rng.choice([model.DEFAULT_KEY0, new0]))

    # A core reset two cycles long while every lane holds a packet that fails its tag: none of them is counted
    run.idle(20)
    for address, port in clients[:4] * 2:
        traffic.short(address, port, 64, tag_ok=False)
    run.reset(RESET_CORE, run.free, 2)
    run.free = FIRST_PACKET
    for _ in range(20):
        traffic.other(64)
    for counter in (model.COUNT_PACKETS, model.COUNT_TAG_FAIL, model.COUNT_PASSED):
        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))

    # Core reset in traffic with DROP_MALFORMED set, which the reload copies again
    frames = malformed_frames(clients[0][0], clients[0][1], traffic.keys[0])
    run.free = max(run.free, run.ring_next)
    landed = run.configure([(model.REG_CONTROL, 1)])
    while run.free < landed:
        traffic.other(64)
    for address, port in clients[:4]:
        traffic.initial_token(address, port, 64, dcid=b"")
    line_rate_mix(run, traffic, 200, frames, clients[:4])
    run.reset(RESET_CORE, run.free, 40)
    run.read(model.REG_CONTROL, 0)
    run.free = FIRST_PACKET
    for address, port in clients[:4]:
        traffic.initial_token(address, port, 64, dcid=b"")
    line_rate_mix(run, traffic, 200, frames, clients[:4])
    run.idle(60)
    for counter in (model.COUNT_MALFORMED, model.COUNT_PASSED):
        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))

    # A write to CONTROL sets STATUS[2], so the core reset after it skips the reload and the core keeps
    # DROP_MALFORMED clear until the next commit
    run.write(model.REG_CONTROL, 1, max(run.ring_next, run.free))
    run.read(model.REG_STATUS)
    run.reset(RESET_CORE, run.ring_next + 60, 60)
    run.read(model.REG_CONTROL, 0)
    run.read(model.REG_STATUS)
    run.free = FIRST_PACKET
    traffic.keys[0] = model.DEFAULT_KEY0
    for address, port in clients[:4]:
        traffic.initial_token(address, port, 64, dcid=b"")
    line_rate_mix(run, traffic, 150, frames, clients[:4])
    run.idle(60)
    run.read(model.REG_COUNTER + 2 * model.COUNT_MALFORMED, max(run.ring_next, run.free + 100))
    run.free = max(run.free, run.ring_next)
    landed = run.configure([])
    while run.free < landed:
        traffic.other(64)
    traffic.keys[0] = new0
    line_rate_mix(run, traffic, 150, frames, clients[:4])

    start_over(run, 2603)
    seed_reset(run)
    start_over(run, 2606)
    read_reset(run)

    # Start again for a flood that leaves one free cycle in 48, with probes in the flooded banks
    start_over(run, 1416)
    spaced_flood(run, 48, FULL_FLOOD_BANKS)
    return run


def run_reset_ring():
    run = Run("reset_ring", 606)
    traffic = Traffic(run)
    rng = run.random
    ready = run.configure([(model.REG_CAP_LO, 3000), (model.REG_CAP_HI, 0), (model.REG_AGE, 0)])
    while run.free < ready:
        traffic.other(64)

    heavy = ipv4_address(198, 51, 100, 53)
    others = [random_address(rng) for _ in range(6)]

    def traffic_mix(cycles):
        stop = run.free + cycles
        while run.free < stop:
            roll = rng.random()
            if roll < 0.25:
                traffic.reflection(heavy, 53, rng.choice([64, 700, 1500]))
            elif roll < 0.5:
                traffic.reflection(rng.choice(others), 123, rng.choice([64, 300, 1200]))
            else:
                traffic.other(frame_size(rng))

    traffic_mix(500)
    reset_cycle = run.free + 40
    traffic_mix(300)
    run.reset(RESET_RING, reset_cycle, 120)

    # First ring cycle after the reset: shadows are back to their reset values
    run.read(model.REG_CAP_LO, reset_cycle + 120)
    run.read(model.REG_CAP_HI)
    run.read(model.REG_STATUS)
    run.read(model.REG_AGE)
    traffic_mix(600)
    run.read(model.REG_COUNTER + 2 * model.COUNT_OVER_BUDGET, run.free + 100)
    run.read(model.REG_COUNTER + 2 * model.COUNT_OVER_BUDGET + 1)
    run.idle(200)
    traffic_mix(300)

    # Ring reset in traffic with DROP_MALFORMED set
    # The shadow returns to 0, and the core keeps its copy until the next commit.
    frames = malformed_frames(heavy, 5353, model.DEFAULT_KEY0)

    def malformed_mix(cycles):
        stop = run.free + cycles
        while run.free < stop:
            if rng.random() < 0.4:
                header, length = rng.choice(frames)
                run.send(header, length)
            else:
                traffic_mix(1)

    settings = [(model.REG_CAP_LO, 3000), (model.REG_CAP_HI, 0), (model.REG_AGE, 0)]
    run.free = max(run.free, run.ring_next)
    landed = run.configure(settings + [(model.REG_CONTROL, 1)])
    while run.free < landed:
        traffic.other(64)
    malformed_mix(300)
    reset_cycle = run.free + 40
    malformed_mix(300)
    run.reset(RESET_RING, reset_cycle, 80)
    run.read(model.REG_CONTROL, reset_cycle + 80)
    run.read(model.REG_STATUS)
    malformed_mix(600)
    run.idle(60)
    for counter in (model.COUNT_MALFORMED, model.COUNT_PASSED):
        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))

    # Commit the shadows again, DROP_MALFORMED clear from the ring reset
    run.free = max(run.free, run.ring_next)
    landed = run.configure(settings)
    while run.free < landed:
        traffic.other(64)
    malformed_mix(600)
    run.idle(60)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PASSED, max(run.ring_next, run.free + 100))

    # Start again for a flood that begins during pass 0
    start_over(run, 3034)
    onset_flood(run)

    # Start again for a stash entry whose own source drops its refresh in every pass
    start_over(run, 4401)
    stash_drop(run)
    return run


def plan_fill(rng, seed, early_victims, total):
    """Addresses that fill the table slot by slot, with a few early victims, then the stash."""
    table = model.BudgetTable(seed)
    plan = []
    while len(plan) < total:
        index = len(plan)
        want_victim = index in early_victims or table.occupied_slots() == model.TABLE_SLOTS
        while True:
            address = random_address(rng, 0.3)
            a, f, g, b = model.budget_hash(address, seed)
            if (a, f) in table.sources:
                continue
            free_a = None in table.ways[0][a]
            free_b = None in table.ways[1][b]
            if want_victim != (free_a or free_b):
                break
        source = table.source(address)
        if table.allocate(source, 0, 0, 1) is not True:
            raise ValueError("fill plan went open at insert %d" % index)
        plan.append(address)
    return plan


def run_table_fill():
    run = Run("table_fill", 707)
    traffic = Traffic(run)
    rng = run.random
    settings = [(model.REG_TICK_CYCLES, 16), (model.REG_RATE, 0), (model.REG_CAP_LO, 600), (model.REG_CAP_HI, 0),
                (model.REG_AGE, 0x40)]
    ready = run.configure(settings)
    while run.free < ready:
        traffic.other(64)

    plan = plan_fill(rng, model.DEFAULT_SEED, {1300, 1500, 1700}, model.TABLE_SLOTS + model.STASH_ENTRIES)
    stored = []
    for index, address in enumerate(plan):
        traffic.reflection(address, rng.choice(REFLECT_PORTS), 64)
        stored.append(address)
        if index % 4 == 3:
            traffic.reflection(rng.choice(stored[-400:]), 53, 64)

    # Every place is taken: new sources get no room, stored ones keep their budgets
    hot = stored[100:103]
    for _ in range(60):
        traffic.reflection(random_address(rng), 53, 64)
        traffic.reflection(rng.choice(stored), 53, 64)
        traffic.reflection(rng.choice(hot), 53, 64)
    run.idle(200)
    run.read(model.REG_TABLE_ENTRIES)
    run.read(model.REG_STASH_ENTRIES, run.ring_next + 150)
    run.read(model.REG_COUNTER + 2 * model.COUNT_NO_ROOM, run.ring_next + 150)
    run.read(model.REG_COUNTER + 2 * model.COUNT_NO_ROOM + 1)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PASSED, run.ring_next + 150)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PASSED + 1)

    # Every stored source is still found after the kick-out moves of the full table
    for address in stored:
        traffic.reflection(address, 53, 64)

    # With AGE_SHIFT = 4 only passes 0, 16, 32 and so on age entries. Pass 0 is over after 2,048 ticks and
    # pass 16 starts no earlier than 16 shortest passes, so an entry charged in between is kept that long even
    # with AGE_UNVAL = 1. Ticks of 16 cycles leave the sweep one step a tick.
    idler = hot[0]
    while traffic.now(run.free) < SWEEP_PASS_MOST + 8:
        run.idle(64)
    run.free = max(run.free, run.ring_next)
    run.ring_next = max(run.ring_next, run.block.commit_busy_until + 1, run.free)
    landed = run.configure([(model.REG_AGE, 0x41)])
    while run.free < landed:
        traffic.other(64)
    while traffic.now(run.free + model.CYCLE_BUDGET_NOW) < SWEEP_PASS_MOST + 40:
        run.idle(16)
    kept_until = run.free
    while traffic.now(kept_until + model.CYCLE_BUDGET_NOW) < 16 * model.PASS_TICKS_LEAST:
        kept_until += 16
    original = run.block.possible_states

    def possible_states(source, t, now):
        states = original(source, t, now)
        if source is run.block.table.source(idler) and t < kept_until and states != model.UNKNOWN:
            states = [state for state in states if state is not None]
        return states

    run.block.possible_states = possible_states
    traffic.reflection(idler, 53, 64)
    run.free = kept_until - 4 * 16
    traffic.reflection(idler, 53, 600)
    run.block.possible_states = original

    # Start again from an empty table, with the sweep at bucket 0 of way A. The TICK_CYCLES write is left
    # uncommitted, so the core keeps its reset values, and the same settings are committed once more.
    run.idle(40)
    run.write(model.REG_TICK_CYCLES, 1000, max(run.ring_next, run.free))
    run.reset(RESET_CORE, run.ring_next + 100, 60)
    run.free = FIRST_PACKET
    ready = run.configure(settings)
    while run.free < ready:
        traffic.other(64)

    # Idle counts after hits that do not charge, then inserts timed to the refresh steps of their buckets
    placed = idle_after_hits(run, traffic, 0)
    sweep_collisions(run, traffic, 2 * SWEEP_STEPS + 1, 2 * SWEEP_STEPS)

    # Requests of the first pair's sources across a stash step. Stash entry 0 is refreshed before its own
    # source's first request arrives, so no refresh is dropped.
    run.free = max(run.free, tick_cycle(run, 4 * SWEEP_STEPS) - 24)
    for address in placed[:model.SLOTS * 2 + 1] * 5:
        traffic.reflection(address, 53, 64)

    # Start again from an empty table for kick-out moves that meet requests. TICK_CYCLES is set back to 1,000
    # before the reset and committed after it with AGE = 0.
    run.idle(40)
    run.write(model.REG_TICK_CYCLES, 1000, max(run.ring_next, run.free))
    run.reset(RESET_CORE, run.ring_next + 100, 60)
    run.free = FIRST_PACKET
    ready = run.configure([(model.REG_AGE, 0)])
    while run.free < ready:
        traffic.other(64)
    stash_moves(run, traffic)

    # Start again for the sweep schedule, with ticks of 32 cycles and every pass aging
    run.idle(40)
    run.reset(RESET_CORE, max(run.ring_next, run.free) + 100, 60)
    run.free = FIRST_PACKET
    ready = run.configure([(model.REG_TICK_CYCLES, SCHEDULE_TICK), (model.REG_RATE, 0), (model.REG_CAP_LO, 600),
                           (model.REG_CAP_HI, 0), (model.REG_AGE, 0x01)])
    while run.free < ready:
        traffic.other(64)
    sweep_schedule(run, traffic)

    start_over(run, 2602)
    tick_kick(run)

    # Start again for steps that floods hold at their read
    start_over(run, 2607)
    sweep_revisit(run)

    # Start again for stash entries stopped at 16 moves while floods meet the steps of pass 0
    start_over(run, 2608)
    held_moves(run)

    # Start again for a flood of one bank in each way in every cycle
    start_over(run, 2609)
    spared = (1 - FULL_FLOOD_BANKS[0], 1 - FULL_FLOOD_BANKS[1])
    full_flood(run, {"Z": spared, "W": (spared[0], FULL_FLOOD_BANKS[1]), "S": "stash"})
    return run


def run_idle_wrap():
    run = Run("idle_wrap", 808)
    traffic = Traffic(run)
    rng = run.random
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 20000), (model.REG_CAP_HI, 0),
              (model.REG_AGE, 0)]
    landed = run.configure(writes)
    while run.free < max(1000, landed):
        traffic.other(64)

    # Drain one source, then leave it idle for more than 4,096 ticks
    sleeper = ipv4_address(198, 51, 100, 99)
    for _ in range(13):
        traffic.reflection(sleeper, 53, 1500)
    idle_from = traffic.now()

    client, port = (0x20010DB8 << 96) | 0xC11E, 44444
    traffic.initial_token(client, port, 200)
    others = [random_address(rng) for _ in range(10)]
    while traffic.now() < idle_from + 1500:
        traffic.short(client, port, 100)
        traffic.reflection(rng.choice(others), 123, 64)
        run.idle(40)

    # Commit a new seed while packets flow; lookups keep hitting the entries stored under the old one
    run.configure([(model.REG_SEED_LO, 0x1357), (model.REG_SEED_HI, 0x2468)], cycle=run.free)
    while traffic.now() < idle_from + 4110:
        traffic.short(client, port, 100)
        if rng.random() < 0.5:
            traffic.reflection(rng.choice(others), 123, 64)
        run.idle(30)
    for _ in range(6):
        traffic.reflection(sleeper, 53, 1500)
    for _ in range(4):
        traffic.short(client, port, 100)
    run.read(model.REG_SEED_LO)
    run.free = max(run.free, run.ring_next)
    sweep_aging(run, traffic)

    # Start again for a flood of one bank in each way
    start_over(run, 2604)
    bank_flood(run)
    return run


# Header layouts

VLAN_ID = 0x0123
HANDSHAKE = 2
SIP_INIT = (0x736F6D6570736575, 0x646F72616E646F6D, 0x6C7967656E657261, 0x7465646279746573)
NEXT_KNOWN = (0, 17, 43, 44, 60)
MASK128 = (1 << 128) - 1


class Layout:
    """Ethernet and IP headers in front of the UDP header.

    An IPv6 chain is a list of (next header, size in bytes) pairs, with (44, (offset, more)) for a fragment header.
    """

    def __init__(self, ipv6, vlan=False, options=b"", chain=()):
        self.ipv6 = ipv6
        self.vlan = VLAN_ID if vlan else None
        self.options = options
        self.chain = list(chain)

    def extensions(self, last_next=17):
        data = b""
        for index, (kind, value) in enumerate(self.chain):
            next_header = self.chain[index + 1][0] if index + 1 < len(self.chain) else last_next
            if kind == 44:
                data += fragment_header(next_header, value[0], value[1])
            else:
                data += extension(next_header, value)
        return (self.chain[0][0] if self.chain else last_next), data

    def udp_start(self):
        start = 14 if self.vlan is None else 18
        if self.ipv6:
            return start + 40 + sum(8 if kind == 44 else value for kind, value in self.chain)
        return start + 20 + len(self.options)

    def header(self, address, source_port, destination_port, quic, last_next=17):
        # Charged lengths stay small whatever the header size, so that budgets never decide these verdicts
        first, data = self.extensions(last_next)
        return udp_frame(address, source_port, destination_port, quic, 64, vlan=self.vlan, options=self.options,
                         ipv6_extensions=data, ipv6_first_next=first)


def random_chain(rng, size, most=4):
    """One to four extension headers that add up to size bytes."""
    count = rng.randint(1, max(1, min(most, size // 8)))
    sizes = [8] * count
    for _ in range((size - 8 * count) // 8):
        sizes[rng.randrange(count)] += 8
    chain = []
    for part in sizes:
        if part == 8 and rng.random() < 0.3:
            chain.append((44, (0, rng.random() < 0.5)))
        else:
            chain.append((rng.choice((0, 43, 60)), part))
    return chain


def layout_at(rng, udp, ipv6=None):
    """A random layout whose UDP header starts at byte udp (34 + 4n)."""
    v4_fits = udp <= 78
    v6_fits = udp >= 54
    if ipv6 is None:
        ipv6 = v6_fits and (not v4_fits or rng.random() < 0.5)
    if ipv6:
        vlan = (udp - 54) % 8 == 4
        size = udp - 54 - (4 if vlan else 0)
        return Layout(True, vlan, chain=random_chain(rng, size) if size else [])
    vlan = udp >= 38 and (udp > 74 or rng.random() < 0.5)
    options = udp - 34 - (4 if vlan else 0)
    return Layout(False, vlan, options=bytes(rng.randrange(256) for _ in range(options)))


def fresh_address(rng, ipv6):
    if ipv6:
        return (0x20010DB8 << 96) | (0x5EEB << 80) | rng.getrandbits(64)
    return ipv4_address(rng.choice([10, 100, 172]), rng.randrange(256), rng.randrange(256), rng.randrange(1, 255))


def flip_bit(data, rng, first, last):
    data = bytearray(data)
    data[rng.randrange(first, last)] ^= 1 << rng.randrange(8)
    return bytes(data)


def stale_fold(key, word0=0):
    """Fold of one SipRound on a unit's initial state, what a unit that never started would compare."""
    k0, k1 = key & model.MASK64, key >> 64
    state = model.sip_round(k0 ^ SIP_INIT[0], k1 ^ SIP_INIT[1], k0 ^ SIP_INIT[2], k1 ^ SIP_INIT[3] ^ word0)
    return state[0] ^ state[1] ^ state[2] ^ state[3]


def sweep_layouts(run, traffic):
    rng = run.random
    server = traffic.server_port

    def send(header, frame_length=None):
        return run.send(header, max(64, len(header)) if frame_length is None else frame_length)

    def token(address, port, phase=0, issue=None, tag_ok=True):
        issue = traffic.now(run.free + model.CYCLE_TOKEN_NOW) if issue is None else issue
        data = make_token(traffic.keys[phase], address, port, issue & model.MASK32, phase)
        return data if tag_ok else flip_bit(data, rng, 0, 14)

    def short_quic(nonce, phase=0, tag_ok=True):
        quic = short_header(traffic.keys[phase], nonce, phase)
        return quic if tag_ok else flip_bit(quic, rng, 1, len(quic))

    def initial_quic(data, dcid_length, scid_length, size):
        dcid = bytes(rng.randrange(256) for _ in range(dcid_length))
        scid = bytes(rng.randrange(256) for _ in range(scid_length))
        return initial(data, dcid=dcid, scid=scid, length_size=size)

    def validated_client(ipv6):
        address, port = fresh_address(rng, ipv6), rng.choice(CLIENT_PORTS)
        layout = layout_at(rng, 54 if ipv6 else 34, ipv6)
        send(layout.header(address, port, server, initial_quic(token(address, port), 8, 0, 1)))
        return address, port

    def sensor(address=None, ipv6=False):
        """A Handshake packet from an unknown source, dropped when its UDP header is found."""
        return (fresh_address(rng, ipv6) if address is None else address), rng.choice(CLIENT_PORTS), \
            long_header(HANDSHAKE)

    # Keys with every bit at each value in one of the two halves of the token sweep
    pattern = rng.getrandbits(128)

    def use_keys(key0, key1):
        commit(key_words(key0, model.REG_KEY0) + key_words(key1, model.REG_KEY1))
        traffic.keys = {0: key0, 1: key1}

    def commit(writes):
        run.ring_next = max(run.ring_next, run.free, run.block.commit_busy_until + 1)
        landed = run.configure(writes)
        while run.free < landed:
            traffic.other(64)

    # Tokens at every varint position and encoding, eight in a row so that each lane takes both key phases, then
    # short headers from the same clients
    pools = {ipv6: [(fresh_address(rng, ipv6), rng.choice(CLIENT_PORTS)) for _ in range(96)] for ipv6 in (False, True)}
    for half, keys in enumerate([(pattern, ~pattern & MASK128), (~pattern & MASK128, pattern)]):
        use_keys(*keys)
        for varint_start in range(49 + half, 178, 2):
            for size in (1, 2, 4, 8):
                if varint_start + size + 14 > model.WINDOW:
                    continue
                udp = rng.choice([u for u in range(34, 170, 4) if varint_start - 55 <= u <= varint_start - 15])
                layout = layout_at(rng, udp)
                cids = varint_start - 15 - udp
                dcid_length = rng.randint(max(0, cids - 20), min(20, cids))
                clients = rng.sample(pools[layout.ipv6], 8)
                for phase, (address, port) in zip([0, 0, 0, 0, 1, 1, 1, 1], clients):
                    send(layout.header(address, port, server, initial_quic(token(address, port, phase), dcid_length,
                                                                           cids - dcid_length, size)))
                for phase in (0, 1):
                    address, port = rng.choice(clients)
                    send(layout.header(address, port, server, initial_quic(token(address, port, phase, tag_ok=False),
                                                                           dcid_length, cids - dcid_length, size)))
                if udp + 8 + 10 + traffic.nonce_len + 8 <= model.WINDOW:
                    for address, port in clients[:4]:
                        nonce = bytes(rng.randrange(256) for _ in range(traffic.nonce_len))
                        send(layout.header(address, port, server, short_quic(nonce, rng.randrange(2),
                                                                             rng.random() < 0.75)))

    # Token lengths other than 14 fail even when the tag would pass
    address, port = validated_client(False)
    layout = layout_at(rng, 34, False)
    good = token(address, port)
    for size, bits in ((1, 6), (2, 14), (4, 30), (8, 62)):
        prefix = {1: 0, 2: 1, 4: 2, 8: 3}[size] << (8 * size - 2)
        for bit in range(bits):
            for value in (14 ^ (1 << bit), 1 << bit):
                quic = long_header(0, b"", b"") + (prefix | value).to_bytes(size, "big") + good
                send(layout.header(address, port, server, quic))
        quic = long_header(0, b"", b"") + prefix.to_bytes(size, "big") + good
        send(layout.header(address, port, server, quic))

    # Wrong-length tokens right behind back-to-back short headers, carrying the tag that a round unit would
    # fold from its initial state if the forced fail were lost
    clients = [validated_client(False) for _ in range(4)]
    while traffic.now(run.free) != traffic.now(run.free + 60):
        traffic.other(64)
    for k in range(16):
        address, port = clients[k % 4]
        send(udp_frame(address, port, server, short_quic(bytes(rng.randrange(256) for _ in range(8)))))
    stale = bytes(2) + bytes(4) + stale_fold(traffic.keys[0]).to_bytes(8, "little")
    for k in range(12):
        address = fresh_address(rng, False)
        quic = long_header(0, b"", b"") + bytes([(1, 13, 15, 7)[k % 4]]) + stale
        send(udp_frame(address, rng.choice(CLIENT_PORTS), server, quic))

    # Issue times one bit in the future, twelve in a row so that every round unit of every lane takes one
    for bit in range(32):
        for _ in range(12):
            address, port = fresh_address(rng, False), rng.choice(CLIENT_PORTS)
            now = traffic.now(run.free + model.CYCLE_TOKEN_NOW)
            base = (now - rng.randrange(4)) & model.MASK32
            if base >> bit & 1:
                base -= 1 << bit
            quic = long_header(0, b"", b"") + b"\x0e" + token(address, port, issue=base | (1 << bit))
            send(udp_frame(address, port, server, quic))

    # Token ages at the lifetime and one past it
    for _ in range(8):
        address, port = fresh_address(rng, False), rng.choice(CLIENT_PORTS)
        now = traffic.now(run.free + model.CYCLE_TOKEN_NOW)
        lifetime = run.block.config.lifetime
        quic = long_header(0, b"", b"") + b"\x0e" + token(address, port, issue=now - lifetime - rng.randrange(2))
        send(udp_frame(address, port, server, quic))

    # Fragment headers at every slot with each offset bit, and first fragments
    for slot in range(17):
        for offset in [0] + [1 << bit for bit in range(13)]:
            vlan = rng.random() < 0.5
            before = random_chain(rng, 8 * slot, 3) if slot else []
            layout = Layout(True, vlan, chain=before + [(44, (offset, rng.random() < 0.5))])
            if layout.udp_start() + 9 > model.WINDOW:
                continue
            address, port, quic = sensor(ipv6=True)
            send(layout.header(address, port, server, quic))

    # Extension header lengths at every slot, lengths that end past the window, and other next headers
    for slot in range(17):
        for length in range(0, 17):
            vlan = rng.random() < 0.5
            before = random_chain(rng, 8 * slot, 3) if slot else []
            layout = Layout(True, vlan, chain=before + [(rng.choice((0, 43, 60)), 8 * (length + 1))])
            if layout.udp_start() + 9 > model.WINDOW:
                continue
            address, port, quic = sensor(ipv6=True)
            send(layout.header(address, port, server, quic))
        for high in (0x40, 0x80, 0xC0):
            gap = rng.randrange(0, max(1, 16 - slot))
            vlan = rng.random() < 0.5
            before = random_chain(rng, 8 * slot, 3) if slot else []
            layout = Layout(True, vlan, chain=before + [(rng.choice((0, 43, 60)), 8 * (gap + 1))])
            address, port, quic = sensor(ipv6=True)
            header = bytearray(layout.header(address, port, server, quic))
            header[layout.udp_start() - 8 * (gap + 1) + 1] |= high
            send(bytes(header[:model.WINDOW]))
        for last_next in sorted({x ^ (1 << bit) for x in NEXT_KNOWN for bit in range(8)} - set(NEXT_KNOWN)):
            if rng.random() > 0.25:
                continue
            before = random_chain(rng, 8 * slot, 4) if slot else []
            layout = Layout(True, rng.random() < 0.5, chain=before)
            address, port, quic = sensor(ipv6=True)
            send(layout.header(address, port, server, quic, last_next))

    # Five extension headers, the fifth at every slot it can reach
    for size in range(32, 136, 8):
        chain = random_chain(rng, size, 4)
        while len(chain) < 4:
            chain = random_chain(rng, size, 4)
        fifth = rng.choice([(0, 8), (43, 8), (60, 8), (44, (0, True))])
        layout = Layout(True, rng.random() < 0.5, chain=chain + [fifth])
        address, port, quic = sensor(ipv6=True)
        send(layout.header(address, port, server, quic))

    # IPv4 fragments with each offset bit, first fragments, and headers that are not IPv4 UDP
    for vlan in (None, VLAN_ID):
        for offset in [0] + [1 << bit for bit in range(13)]:
            for more in (False, True):
                address, port, quic = sensor()
                send(udp_frame(address, port, server, quic, 64, vlan=vlan, fragment=offset, more_fragments=more))
        for protocol in sorted({17 ^ (1 << bit) for bit in range(8)}):
            address, port, quic = sensor()
            header = bytearray(udp_frame(address, port, server, quic, 64, vlan=vlan))
            header[(18 if vlan else 14) + 9] = protocol
            send(bytes(header))
        for first in [0x45 ^ (1 << bit) for bit in range(4, 8)] + [0x40 | ihl for ihl in range(5)]:
            address, port, quic = sensor()
            header = bytearray(udp_frame(address, port, server, quic, 64, vlan=vlan))
            header[18 if vlan else 14] = first
            send(bytes(header))
        for first in [0x60 ^ (1 << bit) for bit in range(4, 8)]:
            address, port, quic = sensor(ipv6=True)
            header = bytearray(udp_frame(address, port, server, quic, 64, vlan=vlan))
            header[18 if vlan else 14] = first
            send(bytes(header))
    for ether_type in (0x0800, 0x86DD, 0x8100):
        for bit in range(16):
            address, port, quic = sensor(ipv6=ether_type == 0x86DD)
            header = bytearray(udp_frame(address, port, server, quic, 64))
            header[12:14] = (ether_type ^ (1 << bit)).to_bytes(2, "big")
            send(bytes(header))

    # Server and reflection ports, their neighbours one bit away, and port 0 against unused entries
    config = run.block.config
    servers = [port for port in config.server_ports if port]
    for destination in servers + [0] + [port ^ (1 << bit) for port in servers for bit in range(16)]:
        address, port, quic = sensor(ipv6=rng.random() < 0.5)
        layout = layout_at(rng, rng.choice(range(54, 130, 4)), (address >> 32) != 0xFFFF)
        send(layout.header(address, port, destination, quic))
    reflectors = [port for port in config.reflect_ports if port]
    for source in reflectors + [0] + [port ^ (1 << bit) for port in reflectors for bit in range(16)]:
        if source in servers:
            continue
        address = fresh_address(rng, False)
        header = bytearray(udp_frame(address, source, 40000 + rng.randrange(20000), b"", 64))
        header[16:18] = (0xFFFF).to_bytes(2, "big")
        send(bytes(header))

    # Charged lengths one bit at a time: insert, take the rest, then one byte more
    for ipv6 in (False, True):
        for vlan in (None, VLAN_ID):
            offset = (18 if vlan else 14) + (4 if ipv6 else 2)
            extra = 40 if ipv6 else 0
            for bit in range(16):
                length = max(1 << bit, extra + 8)
                while traffic.now(run.free + model.CYCLE_BUDGET_NOW) != \
                        traffic.now(run.free + model.CYCLE_BUDGET_NOW + 4):
                    traffic.other(64)
                address = fresh_address(rng, ipv6)
                rest = max(extra - 1, 0)
                charges = [length] if length > config.cap else [length, config.cap - length - rest, rest + 1]
                for charge in charges:
                    header = bytearray(udp_frame(address, 53, 40000 + rng.randrange(20000), b"", 64, vlan=vlan))
                    header[offset:offset + 2] = (min(charge - extra, model.MASK16)).to_bytes(2, "big")
                    send(bytes(header))
            for payload in (0xFFD6, 0xFFD7, 0xFFE0, 0xFFFF):
                if not ipv6:
                    continue
                address = fresh_address(rng, True)
                header = bytearray(udp_frame(address, 53, 40000, b"", 64, vlan=vlan))
                header[offset:offset + 2] = payload.to_bytes(2, "big")
                send(bytes(header))

    # Short headers at every UDP position for each nonce length
    clients = {False: [validated_client(False) for _ in range(6)], True: [validated_client(True) for _ in range(6)]}
    for nonce_len in list(range(1, 12)) + [8]:
        if nonce_len != traffic.nonce_len:
            run.ring_next = max(run.ring_next, run.free, run.block.commit_busy_until + 1)
            landed = run.configure([(model.REG_NONCE_LEN, nonce_len)])
            while run.free < landed:
                traffic.other(64)
            traffic.nonce_len = nonce_len
        for udp in range(34, model.WINDOW - 8 - 10 - nonce_len - 8 + 1, 4):
            layout = layout_at(rng, udp)
            for tag_ok in (True, False):
                address, port = rng.choice(clients[layout.ipv6])
                nonce = bytes(rng.randrange(256) for _ in range(nonce_len))
                send(layout.header(address, port, server, short_quic(nonce, rng.randrange(2), tag_ok)))

    # Next header 145, UDP with its top bit set, in the fixed header and in a header at every slot
    for vlan in (False, True):
        layout = Layout(True, vlan)
        address, port, quic = sensor(ipv6=True)
        send(layout.header(address, port, server, quic, 145))
        for slot in range(17):
            before = random_chain(rng, 8 * slot, 3) if slot else []
            layout = Layout(True, vlan, chain=before + [(rng.choice((0, 43, 60)), 8)])
            if layout.udp_start() + 9 > model.WINDOW:
                continue
            address, port, quic = sensor(ipv6=True)
            send(layout.header(address, port, server, quic, 145))

    # Server port neighbours with the UDP header in the last coarse rows, which the sweep above stops short of
    for udp in range(130, 178, 4):
        for bit in range(16):
            layout = layout_at(rng, udp, True)
            address, port, quic = sensor(ipv6=True)
            send(layout.header(address, port, server ^ (1 << bit), quic)[:model.WINDOW])

    # Every counter, low and high half
    run.idle(60)
    for counter in range(model.COUNTERS):
        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))
        run.read(model.REG_COUNTER + 2 * counter + 1)


def run_protocols():
    run = Run("protocols", 909)
    traffic = Traffic(run)
    rng = run.random
    ready = run.configure([(model.REG_CAP_LO, 4000), (model.REG_CAP_HI, 0), (model.REG_AGE, 0),
                           (model.REG_SERVER_PORT + 1, 4433)])
    while run.free < ready:
        traffic.other(64)
    key0 = traffic.keys[0]

    # Reflection answer in three IPv4 fragments, first by its UDP header, the rest charged to the stored source
    dns = ipv4_address(198, 51, 100, 10)
    header = udp_frame(dns, 53, 33000, b"", 1500, more_fragments=True)
    run.send(header, 1500)
    for offset in (185, 370):
        traffic.later_fragment(dns, 1500, offset)
    traffic.later_fragment(dns, 1500, 555)

    # Later fragments from an unknown source pass and store nothing
    stranger = ipv4_address(203, 0, 113, 200)
    for offset in (100, 200, 300):
        traffic.later_fragment(stranger, 1500, offset)

    # IPv6 fragments
    dns6 = (0x20010DB8 << 96) | 0x53
    first = udp_frame(dns6, 53, 33001, b"", 1400, ipv6_extensions=fragment_header(17, 0), ipv6_first_next=44)
    run.send(first, 1400)
    for offset in (169, 338, 507):
        traffic.later_fragment(dns6, 1400, offset)

    # Validated IPv6 client behind an extension header chain
    client6, port6 = (0x20010DB8 << 96) | 0xC1, 51000
    traffic.initial_token(client6, port6, 1200)
    chain = extension(43) + extension(60, 24) + fragment_header(17, 0)
    for phase_key in (0, 0, 1):
        quic = short_header(traffic.keys[phase_key], bytes(range(8)), phase_key)
        run.send(udp_frame(client6, port6, SERVER_PORT, quic, 300, ipv6_extensions=extension(0) + chain,
                           ipv6_first_next=0), 300)
    five = extension(0) + extension(43) + extension(60) + extension(60) + extension(17)
    run.send(udp_frame(client6, port6, SERVER_PORT, short_header(key0, bytes(8)), 300, ipv6_extensions=five,
                       ipv6_first_next=0), 300)

    # VLAN tagged Initial and short header, IPv4 options
    client4, port4 = ipv4_address(192, 0, 2, 44), 52000
    token = make_token(key0, client4, port4, traffic.now())
    run.send(udp_frame(client4, port4, SERVER_PORT, initial(token), 1200, vlan=100), 1200)
    run.send(udp_frame(client4, port4, SERVER_PORT, short_header(key0, bytes(8)), 200, vlan=100), 200)
    options = ethernet(0x0800) + ipv4_header(client4, 186, options=b"\x01\x01\x01\x00") + \
        udp_header(port4, SERVER_PORT) + short_header(key0, bytes(range(8, 16)))
    run.send(options, 200)

    # Handshake, 0-RTT and Retry from validated, inserted-only and unknown sources
    inserted, inserted_port = ipv4_address(192, 0, 2, 45), 52001
    traffic.initial_no_token(inserted, inserted_port, 1200)
    unknown = ipv4_address(192, 0, 2, 46)
    for packet_type in (1, 2, 3):
        traffic.other_long(client4, port4, packet_type, 300)
        traffic.other_long(inserted, inserted_port, packet_type, 300)
        traffic.other_long(unknown, 52002, packet_type, 300)
    traffic.short(inserted, inserted_port, 200)

    # Server destination port and reflection source port together: the QUIC class wins
    both = ipv4_address(192, 0, 2, 47)
    token = make_token(key0, both, 53, traffic.now())
    run.send(udp_frame(both, 53, SERVER_PORT, initial(token), 1200), 1200)
    run.send(udp_frame(both, 53, SERVER_PORT, short_header(key0, bytes(8)), 200), 200)
    run.send(udp_frame(both, 53, SERVER_PORT, long_header(2), 300), 300)
    both2 = ipv4_address(192, 0, 2, 48)
    run.send(udp_frame(both2, 123, SERVER_PORT, short_header(key0, bytes(8)), 200), 200)
    run.send(udp_frame(both2, 123, SERVER_PORT, long_header(1), 300), 300)
    run.send(udp_frame(both2, 123, SERVER_PORT, initial(b""), 1200), 1200)
    run.send(udp_frame(both2, 123, SERVER_PORT, short_header(key0, bytes(8)), 200), 200)

    # Second server port, a two-byte token length, a token of the wrong length
    run.send(udp_frame(client4, port4, 4433, short_header(key0, bytes(8)), 200), 200)
    token = make_token(key0, client4, port4, traffic.now())
    run.send(udp_frame(client4, port4, SERVER_PORT, initial(token, length_size=2), 1200), 1200)
    run.send(udp_frame(client4, port4, SERVER_PORT, initial(bytes(20)), 1200), 1200)

    # Failed tags and old tokens are not charged
    tight, tight_port = ipv4_address(192, 0, 2, 49), 52003
    traffic.initial_token(tight, tight_port, 1200)
    for _ in range(3):
        traffic.short(tight, tight_port, 1500, tag_ok=False)
        traffic.initial_token(tight, tight_port, 1500, tag_ok=False)
        traffic.initial_token(tight, tight_port, 1500, issue=traffic.now() + 100000)
    for _ in range(3):
        traffic.short(tight, tight_port, 1500)

    # Gaps after the header beats
    spaced, spaced_port = ipv4_address(192, 0, 2, 50), 52004
    traffic.initial_token(spaced, spaced_port, 1200, gap=2)
    for gap in (1, 2, 3):
        traffic.short(spaced, spaced_port, 700, gap=gap)
        traffic.reflection(ipv4_address(198, 51, 100, 11), 53, 700, gap=gap)
    run.idle(50)
    run.read(model.REG_COUNTER + 2 * model.COUNT_TAG_FAIL, run.free + 100)
    run.read(model.REG_COUNTER + 2 * model.COUNT_TOO_OLD, run.ring_next + 150)
    run.read(model.REG_COUNTER + 2 * model.COUNT_MALFORMED, run.ring_next + 150)
    run.free = max(run.free, run.ring_next)
    sweep_layouts(run, traffic)

    start_over(run, 2601)
    gap_window(run)
    return run


def malformed_frames(address, port, key):
    """Frames of class Malformed, one or several beats long, with their lengths on the wire."""
    frames = []
    cut = udp_frame(address, port, SERVER_PORT, short_header(key, bytes(8)), 64)
    frames += [(cut, length) for length in (1, 14, 41, 59)]
    frames.append((udp_frame(address, port, SERVER_PORT, short_header(key, bytes(8)), 64, vlan=7), 63))
    for dcid_length, scid_length in ((21, 0), (8, 21)):
        quic = long_header(0, bytes(min(dcid_length, 20)), bytes(min(scid_length, 20)),
                           dcid_length=dcid_length, scid_length=scid_length) + b"\x00"
        frames.append((udp_frame(address, port, SERVER_PORT, quic, 200), 200))
    address6 = (0x20010DB8 << 96) | (address & model.MASK32)
    five = extension(0) + extension(0) + extension(0) + extension(0) + extension(17)
    frames.append((udp_frame(address6, port, SERVER_PORT, b"", 600, ipv6_extensions=five, ipv6_first_next=0), 600))
    return frames


def line_rate_mix(run, traffic, count, frames, clients, share=0.4):
    """Back-to-back packets, a share of them Malformed and the rest of other classes."""
    rng = run.random
    for _ in range(count):
        roll = rng.random()
        if roll < share:
            header, length = rng.choice(frames)
            result = run.send(header, length)
            if result.klass != model.MALFORMED:
                raise ValueError("%s: frame of the Malformed set classed %d" % (run.name, result.klass))
        elif roll < share + 0.25:
            address, port = rng.choice(clients)
            traffic.short(address, port, rng.choice([64, 64, 200]))
        elif roll < share + 0.4:
            traffic.reflection(ipv4_address(198, 51, 100, 40 + rng.randrange(4)), 53, rng.choice([64, 300]))
        else:
            traffic.other(rng.choice([64, 64, 128]))


def run_malformed():
    run = Run("malformed", 1010)
    traffic = Traffic(run)
    rng = run.random
    ready = run.configure(AGE_NEVER)
    while run.free < ready:
        traffic.other(64)
    key0 = traffic.keys[0]
    client, port = ipv4_address(192, 0, 2, 60), 53000
    traffic.initial_token(client, port, 1200)
    client6, port6 = (0x20010DB8 << 96) | 0x60, 53001

    # Frames cut inside each header
    good_short = udp_frame(client, port, SERVER_PORT, short_header(key0, bytes(8)), 64)
    for length in (1, 10, 13, 14, 20, 33, 34, 40, 41, 42, 43, 50, 59, 60):
        run.send(good_short, length, header_bytes=min(length, len(good_short)))
    tagged = udp_frame(client, port, SERVER_PORT, short_header(key0, bytes(8)), 64, vlan=7)
    for length in (16, 17, 18, 50, 63, 64):
        run.send(tagged, length, header_bytes=min(length, len(tagged)))

    # Long headers with bad CID lengths, and tokens cut by the frame end
    for dcid_length, scid_length in ((21, 0), (255, 0), (8, 21), (20, 20)):
        quic = long_header(0, bytes(min(dcid_length, 20)), bytes(min(scid_length, 20)),
                           dcid_length=dcid_length, scid_length=scid_length) + b"\x00"
        run.send(udp_frame(client, port, SERVER_PORT, quic, 200), 200)
    token = make_token(key0, client, port, traffic.now())
    full = udp_frame(client, port, SERVER_PORT, initial(token, dcid=b""), 64)
    for length in (50, 56, 57, 63, 64):
        run.send(full, length, header_bytes=min(length, len(full)))
    cut_varint = udp_frame(client, port, SERVER_PORT, long_header(0, b"", b"") + b"\x80\x00", 64)
    for length in (50, 52, 53):
        run.send(cut_varint, length, header_bytes=min(length, len(cut_varint)))

    # Headers that end past the window
    for options in (112, 128, 136, 144):
        chain = extension(17, options)
        for ending in (0, 1):
            quic = short_header(key0, bytes(8), tag_ok=bool(ending))
            header = udp_frame(client6, port6, SERVER_PORT, quic, 600, ipv6_extensions=chain, ipv6_first_next=60)
            run.send(header, 600)
    chain = extension(0, 40) + extension(43, 40) + extension(60, 40) + fragment_header(17, 0)
    run.send(udp_frame(client6, port6, SERVER_PORT, short_header(key0, bytes(8)), 600, ipv6_extensions=chain,
                       ipv6_first_next=0), 600)
    five = extension(0) + extension(0) + extension(0) + extension(0) + extension(17)
    run.send(udp_frame(client6, port6, 53, b"", 300, ipv6_extensions=five, ipv6_first_next=0), 300)

    # A short header that ends at the window edge, and the same one pushed 4 bytes further by a VLAN tag
    for vlan in (None, 9):
        quic = short_header(key0, bytes(8), tag_ok=False)
        run.send(udp_frame(client6, port6, SERVER_PORT, quic, 600, vlan=vlan, ipv6_extensions=extension(17, 112),
                           ipv6_first_next=60), 600)

    # Other EtherTypes, a second VLAN tag, bad IP versions
    run.send(ethernet(0x88CC) + bytes(50), 64)
    run.send(ethernet(0x8100, vlan=5) + (5).to_bytes(2, "big") + bytes(46), 64)
    run.send(ethernet(0x0800) + ipv4_header(client, 50, version=5) + udp_header(port, SERVER_PORT), 64)
    run.send(ethernet(0x86DD) + bytes([0x40]) + bytes(39) + udp_header(port, SERVER_PORT), 64)
    run.send(ethernet(0x0800) + bytes([0x44]) + bytes(19), 64)
    for _ in range(40):
        traffic.short(client, port, 64, tag_ok=rng.random() < 0.5)

    # Length bytes with a high bit set in slots 1 to 7
    # Each header runs past the window, but an extension header sits where the low bits alone would end it and
    # leads to a short header with a failed tag. A walk that lost the high bit would reach it and drop the packet.
    for vlan in (None, 11):
        for slot in range(1, 8):
            for target in range(slot + 1, 9):
                for high in (0x40, 0x80):
                    middle = bytearray(extension(60, 8 * (target - slot)))
                    middle[1] |= high
                    chain = extension(43, 8 * slot) + bytes(middle) + extension(17)
                    quic = short_header(key0, bytes(8), tag_ok=False)
                    run.send(udp_frame(client6, port6, SERVER_PORT, quic, 200, vlan=vlan, ipv6_extensions=chain,
                                       ipv6_first_next=0), 200)

    run.idle(60)
    run.read(model.REG_COUNTER + 2 * model.COUNT_MALFORMED, run.free + 100)
    run.read(model.REG_COUNTER + 2 * model.COUNT_MALFORMED + 1)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, run.ring_next + 150)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PASSED, run.ring_next + 150)

    # Malformed packets at line rate with DROP_MALFORMED set, then clear, each committed without packets in flight
    frames = malformed_frames(client, port, key0)
    clients = [(client, port)]
    for value in (1, 0):
        run.free = max(run.free, run.ring_next)
        landed = run.configure([(model.REG_CONTROL, value)])
        while run.free < landed:
            traffic.other(64)
        line_rate_mix(run, traffic, 300, frames, clients)
        run.idle(60)
        for counter in (model.COUNT_MALFORMED, model.COUNT_PASSED, model.COUNT_PACKETS):
            run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))

    # Commit that sets DROP_MALFORMED while Malformed packets flow at line rate
    run.write(model.REG_CONTROL, 1, max(run.ring_next, run.free))
    commit_cycle = run.ring_next + 200
    while run.free < commit_cycle - model.COMMIT_BEFORE_DATA - 20:
        header, length = rng.choice(frames)
        run.send(header, length)
    run.write(model.REG_COMMIT, 1, commit_cycle)
    landed = run.block.pending[2] + 1
    while run.free < landed + 200:
        header, length = rng.choice(frames)
        run.send(header, length)
    run.idle(60)
    run.read(model.REG_COUNTER + 2 * model.COUNT_MALFORMED, max(run.ring_next, run.free + 100))
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, max(run.ring_next, run.free + 100))
    run.read(model.REG_CONTROL)

    # Start again for a pass-over at the first wait after 3,584 ticks
    start_over(run, 3035)
    pass_cut(run)
    return run


def run_ring_config():
    run = Run("ring_config", 1111)
    traffic = Traffic(run)
    rng = run.random
    clients = [(random_address(rng), rng.choice(CLIENT_PORTS)) for _ in range(6)]

    # Registers that only read
    run.read(model.REG_ID, FIRST_WRITE)
    run.read(model.REG_STATUS)
    run.read(model.REG_COMMIT)
    for address in (0x04, 0x0F, 0x24, 0x3B, 0x52, 0x7F, 0xFF):
        run.read(address)
    run.read(model.REG_CONTROL)
    run.ring(model.REG_SENSOR, 0, reply=model.RingReply(0x2000 | model.REG_SENSOR, SENSOR_CODE, 0x3FF))

    # Every code bit and the alarm at both levels, in SENSOR, STATUS and at the alarm port
    for code, alarm in ((0x2AA, 1), (SENSOR_CODE, 0)):
        run.sensor(run.ring_next, code, alarm)
        run.ring_next += model.SENSOR_SETTLE
        run.read(model.REG_SENSOR)
        run.read(model.REG_STATUS)
    run.write(model.REG_ID, 0x1234)
    run.read(model.REG_ID)
    run.read(model.REG_TABLE_ENTRIES, run.ring_next + 150)
    run.read(model.REG_STASH_ENTRIES, run.ring_next + 150)

    # Frames for other nodes and frames already served
    run.ring(0x0310, 0xBEEF)
    run.ring(0x4F37, 0x1111)
    run.ring(0x2010, 0x2222)
    run.ring(0x7010, 0x3333)
    run.ring(0x8010, 0x4444)
    run.ring(0xC137, 0x5555)

    # Every shadow register, written with a pattern and read back
    for address in sorted(model.default_shadows()):
        run.write(address, (0xA5C3 ^ (address * 0x0101)) & model.MASK16)
    for address in sorted(model.default_shadows()):
        run.read(address)
    run.read(model.REG_STATUS)
    for value in (0xFFFE, 0xFFFF):
        run.write(model.REG_CONTROL, value)
        run.read(model.REG_CONTROL)

    # A configuration to commit in traffic
    new0 = 0x00112233_44556677_8899AABB_CCDDEEFF
    new1 = 0xFFEEDDCC_BBAA9988_77665544_33221100
    final = key_words(new0, model.REG_KEY0) + key_words(new1, model.REG_KEY1)
    final += [(model.REG_SERVER_PORT, 443), (model.REG_SERVER_PORT + 1, 8443), (model.REG_SERVER_PORT + 2, 0),
              (model.REG_SERVER_PORT + 3, 0)]
    final += [(model.REG_REFLECT_PORT + i, port) for i, port in enumerate([53, 123, 0, 0, 0, 0, 0, 1900])]
    final += [(model.REG_NONCE_LEN, 6), (model.REG_TICK_CYCLES, 1000), (model.REG_LIFETIME_LO, 5000),
              (model.REG_LIFETIME_HI, 0), (model.REG_RATE, 125), (model.REG_CAP_LO, 0), (model.REG_CAP_HI, 1),
              (model.REG_AGE, 0), (model.REG_SEED_LO, 0x79B9), (model.REG_SEED_HI, 0x9E37)]
    for address, value in final:
        run.write(address, value)
    run.free = max(run.free, run.ring_next)

    # Old configuration in traffic up to the commit, Malformed packets forwarded
    frames = malformed_frames(clients[0][0], clients[0][1], traffic.keys[0])
    for address, port in clients:
        traffic.initial_token(address, port, 300)
    for header, length in frames:
        run.send(header, length)
    for _ in range(60):
        address, port = rng.choice(clients)
        traffic.short(address, port, 64)
        traffic.other(64)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, run.free + 100)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS + 1)
    run.idle(100)

    # Commit in traffic, then a write and a commit that meet the first commit in flight
    commit_cycle = run.free
    run.write(model.REG_COMMIT, 1, commit_cycle)
    run.write(model.REG_CONTROL, 0)
    run.write(model.REG_RATE, 999)
    landed = run.block.pending[2] + 1
    while run.free < landed:
        traffic.other(64)
    run.ring_next = max(run.ring_next, run.block.commit_busy_until + 1)
    run.read(model.REG_RATE)
    run.read(model.REG_CONTROL)
    run.read(model.REG_STATUS)
    for header, length in frames:
        run.send(header, length)
    traffic.keys = {0: new0, 1: new1}
    traffic.nonce_len = 6
    for address, port in clients:
        traffic.short(address, port, 64, phase=rng.randrange(2))
    for address, port in clients[:3]:
        traffic.initial_token(address, port, 300, phase=1)
        traffic.initial_token(address, port, 300, issue=traffic.now() - 5001)
    traffic.server_port = 8443
    for address, port in clients:
        traffic.short(address, port, 64, phase=rng.randrange(2))
    traffic.reflection(random_address(rng), 161, 64)
    traffic.reflection(random_address(rng), 1900, 64)
    run.idle(100)

    # Every counter, low then high
    run.idle(model.COUNTER_READ_BEFORE)
    for counter in range(model.COUNTERS):
        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free))
        run.read(model.REG_COUNTER + 2 * counter + 1, run.ring_next)
    run.read(model.REG_TABLE_ENTRIES, max(run.ring_next, run.free))
    run.read(model.REG_STASH_ENTRIES, max(run.ring_next, run.free))

    # Core reads during a core reset fail; the ring's own registers answer. The first read is served while the
    # ring still sees ready, but its request reaches the core only after the reset has started, so no
    # acknowledge comes back before the data word leaves.
    reset_cycle = max(run.ring_next, run.free) + 100
    served = model.RingReply
    raced = model.REG_COUNTER + 2 * model.COUNT_PASSED
    run.ring(raced, 0, reset_cycle - 20, served(raced | 0x3000, 0, model.MASK16))
    for _ in range(4):
        run.ring(model.REG_ID, 0, reset_cycle, served(model.REG_ID | 0x2000, model.ID_VALUE, model.MASK16))
    for address in (model.REG_COUNTER, model.REG_TABLE_ENTRIES, model.REG_COUNTER + 2):
        run.ring(address, 0, reset_cycle, served(address | 0x3000, 0, model.MASK16))
    run.reset(RESET_CORE, reset_cycle, 400)
    run.free = FIRST_PACKET
    for _ in range(20):
        traffic.other(64)
    run.read(model.REG_COUNTER, run.free + 100)
    late_count(run, traffic)

    # Start again for a flood that leaves one free cycle in 200, with probes in the other banks. Each flood
    # segment sits in a run of its own, because a run holds at most 32,768 records.
    start_over(run, 1415)
    spaced_flood(run, 200, (1 - FULL_FLOOD_BANKS[0], 1 - FULL_FLOOD_BANKS[1]))
    return run


# A packet that starts this many cycles after a core read's frame is queued is counted after the core has taken
# the read and before the node samples the value. Any start from 12 to 20 cycles after the frame does so with a
# core clock of 0.8 ns as with 1 ns, whatever the phase of the ring clock, and 16 sits in the middle.
LATE_COUNT_LEAD = 16


def late_count(run, traffic):
    """Read PACKETS with a count landing while the request is still high, which must not reach the value."""
    free = run.free
    reply = run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, max(run.ring_next, run.free + 100))
    if reply.mask != model.MASK16:
        raise ValueError("%s: PACKETS is not settled for the late count read" % run.name)

    # Send the packet inside the window that the read keeps clear, since its count is known to land late
    read_cycle = run.records[-1].cycle
    run.free = free
    traffic.other(64, t=read_cycle + LATE_COUNT_LEAD)


# Sweep ageing and floods

# With ticks longer than a refresh step, the sweep takes one step a tick, in the order way A buckets 0 to 255,
# way B buckets 0 to 255, then the stash, so the step of the tick that brings now to n visits position
# (n - 1) mod 513. A packet whose ingress cycle is STEP_LEAD cycles before that tick sends its table write
# between the step's bank read and its write-back.
SWEEP_STEPS = 513
STEP_LEAD = 26


def tick_cycle(run, tick):
    """First cycle at which now reaches a tick, for a tick in the time base's last segment."""
    start, base, tick_cycles = run.block.time.segments[-1]
    if tick < base:
        raise ValueError("tick %d before the last TICK_CYCLES change" % tick)
    return start + (tick - base) * tick_cycles


def commit_at(run, traffic, tick, writes):
    """Commit a configuration whose frames enter at the first cycle of a tick, with no packet in the 40 cycles
    before them."""
    cycle = tick_cycle(run, tick)
    while run.free < cycle - 40:
        traffic.other(64)
    run.free = max(run.free, cycle)
    run.ring_next = max(run.ring_next, run.block.commit_busy_until + 1, cycle)
    return run.configure(writes, run.ring_next)


def idle_after_hits(run, traffic, start):
    """Idle counts of unvalidated entries after a request that finds them not validated.

    start is the tick of a stash step. Nine sources of each of four bucket pairs insert right after it with
    AGE = 0, which leaves one of each pair in stash entries 0 to 3 and ages every one in the next pass. Each is
    charged after the next stash step and found not validated two cycles later. AGE_UNVAL = 2 is then committed,
    and an entry in slot 2 of a way-A bucket is charged and found not validated just before the sweep visits it.
    The charges after the following stash step find all of them kept, since none has met more than one aging
    visit since its charge. A stash entry moves only just after a stash step, because its moves stop at 16.
    Returns the new sources in the order of their inserts.
    """
    rng = run.random
    budgets = Budgets(run, traffic)
    table = run.block.table
    cap = run.block.configs_at(run.free)[-1].cap
    stash_step = start + SWEEP_STEPS
    placed = []

    # Find bucket pairs whose way-A bucket the sweep reaches only after the age limit is lifted again
    groups = {}
    pairs = []
    while len(pairs) < model.STASH_ENTRIES // 2:
        address = ipv4_address(100, rng.randrange(128, 192), rng.randrange(256), rng.randrange(1, 255))
        a, f, _, b = model.budget_hash(address, table.seed)
        if not 60 <= a < model.BUCKETS or any(a == other[0] or b == other[1] for other, _ in pairs):
            continue
        members = groups.setdefault((a, b), {})
        members[f] = address
        if len(members) == model.SLOTS * 2 + 1:
            pairs.append(((a, b), list(members.values())))
    paired = [address for _, members in pairs for address in members]
    holder_bucket = rng.randrange(220, model.BUCKETS)

    # Fill the pairs
    commit_at(run, traffic, start + 2, [(model.REG_AGE, 0)])
    run.free = max(run.free, tick_cycle(run, start + 10))
    for address in paired:
        budgets.reflection(address, rng.randrange(40, 500))
    placed += paired

    # Charge each member, then send a Handshake two cycles later
    run.free = max(run.free, tick_cycle(run, stash_step + 200))
    for first, second in zip(paired[0::2], paired[1::2] + [None]):
        for address in (first, second):
            if address is not None:
                budgets.reflection(address, cap)
        for address in (first, second):
            if address is not None:
                budgets.send(address, 40000, SERVER_PORT, long_header(HANDSHAKE), 100)
            else:
                traffic.other(64)
    limits = commit_at(run, traffic, stash_step + 203, [(model.REG_AGE, 0x02)])

    # Insert an unvalidated holder into slot 2 and send it a short header
    while table.ways[0][holder_bucket].index(None) < 2:
        while True:
            address = ipv4_address(100, rng.randrange(192, 256), rng.randrange(256), rng.randrange(1, 255))
            a, f, _, _ = model.budget_hash(address, table.seed)
            if a == holder_bucket and (a, f) not in table.sources:
                break
        budgets.token(address, rng.choice(CLIENT_PORTS))
        placed.append(address)
    while True:
        holder = ipv4_address(100, rng.randrange(192, 256), rng.randrange(256), rng.randrange(1, 255))
        a, f, _, _ = model.budget_hash(holder, table.seed)
        if a == holder_bucket and (a, f) not in table.sources:
            break
    visit = tick_cycle(run, stash_step + holder_bucket + 1)
    if visit <= limits or visit < run.free + 80:
        raise ValueError("holder of slot 2 inserted after its sweep visit or before the age limit holds")
    run.free = visit - 80
    budgets.reflection(holder, rng.randrange(40, 500))
    budgets.short(holder, 40001, 100)
    placed.append(holder)

    # Find them all after the next stash step, before a moved entry can meet a second aging visit
    run.free = max(run.free, tick_cycle(run, stash_step + SWEEP_STEPS + 8))
    for address in paired + [holder]:
        budgets.reflection(address, cap)
    lifted = commit_at(run, traffic, traffic.now(run.free) + 3, [(model.REG_AGE, 0x40)])

    # Charge them once more where no age limit holds
    run.free = max(run.free, lifted)
    for address in paired + [holder]:
        budgets.reflection(address, cap)
    return placed


def sweep_collisions(run, traffic, first, steps):
    """Insert a new validated source into a way-A bucket at every other tick of the one-step-a-tick schedule, then
    check that it is found.

    The ticks from first to first + steps - 1 are used, even buckets in even passes and odd ones in odd passes. No
    insert is made into a full bucket. Each insert reads its bank in the cycle before the step of its tick would
    start there, so that step mostly goes to another bank. Only about one insert in six meets the step of its own
    bucket, which reads the slot free and leaves it to the insert.
    """
    rng = run.random
    budgets = Budgets(run, traffic)
    table = run.block.table
    checks = []
    for tick in range(max(first, traffic.now(run.free + STEP_LEAD) + 1), first + steps):
        position = (tick - 1) % SWEEP_STEPS
        t = tick_cycle(run, tick) - STEP_LEAD
        if position >= model.BUCKETS or position % 2 != (tick - 1) // SWEEP_STEPS % 2 or t < run.free or \
                None not in table.ways[0][position]:
            continue
        while True:
            address = ipv4_address(100, rng.randrange(64, 128), rng.randrange(256), rng.randrange(1, 255))
            a, f, _, _ = model.budget_hash(address, table.seed)
            if a == position and (a, f) not in table.sources:
                break
        port = rng.choice(CLIENT_PORTS)
        run.free = t
        budgets.token(address, port)
        checks.append((address, port))

        # Check the source of two inserts back
        if len(checks) > 2:
            budgets.short(*checks.pop(0), 100)
    for address, port in checks:
        budgets.short(address, port, 100)


# With ticks of 32 cycles the sweep keeps to one step a tick, also after a stash step of eight entries. A packet
# that enters 39 cycles before a tick is past its cycle 33 when the step of that tick reads its bucket, and it
# reaches its cycle 27 only after the step of the tick before has written.
SCHEDULE_TICK = 32
SCHEDULE_LEAD = 39


def sweep_schedule(run, traffic):
    """Aging visits on the sweep's schedule.

    Every pass ages and AGE_UNVAL = 1, so each visit frees the unvalidated entries of its bucket. New validated
    sources of two way-A buckets write a free slot of their bucket just after its step in pass 0 has read it, and
    each step leaves that slot to the insert. The step of the second bucket frees an unvalidated entry stored there
    just before, so the next request of that source inserts it again. Eight closed bucket pairs then fill the stash
    for the stash step that ends pass 0. An unvalidated entry stored just after its bucket's visit in pass 0 is
    charged again one tick before the visit in pass 1, and it is still found.
    """
    rng = run.random
    budgets = Budgets(run, traffic)
    table = run.block.table
    first, second, late = 8, 12, 60

    def new_source(bucket):
        while True:
            address = ipv4_address(100, rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
            a, f, _, _ = model.budget_hash(address, table.seed)
            if a == bucket and (a, f) not in table.sources:
                return address

    # Store an unvalidated entry ahead of the second bucket's first visit, then meet both steps
    freed = new_source(second)
    budgets.reflection(freed, 590)
    for position in (first, second):
        t = tick_cycle(run, position + 1) - STEP_LEAD
        if t < run.free:
            raise ValueError("request for the step of bucket %d too late" % position)
        run.free = t
        budgets.token(new_source(position), rng.choice(CLIENT_PORTS))

    # Forget the entry that the step has freed, and insert it again
    table.forget(table.source(freed))
    table.source(freed).states = [None]
    run.free = max(run.free, tick_cycle(run, second + 4))
    budgets.reflection(freed, 300)

    # Store an unvalidated entry just after its bucket's first visit
    run.free = max(run.free, tick_cycle(run, late + 3))
    kept = new_source(late)
    budgets.reflection(kept, 590)
    kept_source = table.source(kept)

    # Fill the stash from pairs clear of the three buckets
    found, _ = bucket_groups(table.seed, [(9, None, None)] * 11)
    pairs = [group for group in found if model.budget_hash(group[0], table.seed)[0] not in (first, second, late)]
    for group in pairs[:model.STASH_ENTRIES]:
        for address in group:
            budgets.token(address, rng.choice(CLIENT_PORTS))
    if table.stash_count() != model.STASH_ENTRIES or tick_cycle(run, SWEEP_STEPS) < run.free + 1000:
        raise ValueError("stash not full well ahead of the stash step")

    # Charge the entry one tick before its visit in pass 1, which no visit can have freed yet
    run.free = tick_cycle(run, SWEEP_STEPS + late + 1) - SCHEDULE_LEAD
    original = run.block.possible_states

    def possible_states(source, t, now):
        states = original(source, t, now)
        if source is kept_source and states != model.UNKNOWN:
            states = [state for state in states if state is not None]
        return states

    run.block.possible_states = possible_states
    result = budgets.reflection(kept, 300)
    run.block.possible_states = original
    if result.outcome != 1:
        raise ValueError("entry kept to pass 1 not found over budget")


def stash_moves(run, traffic):
    """Requests of a source whose stash entry moves back to the table.

    Seven validated sources of one bucket pair and one unvalidated source of the same bucket a, whose bucket b is
    empty, fill both buckets, the unvalidated one in the victim slot of bucket a. An eighth validated source of the
    pair moves it to the stash, and with the engine idle the kick-out move to its bucket b follows at once. Its own
    request enters 6 cycles after that insert for the first pair and 7 for the second, which brings it to cycle 28 in
    the cycle in which the move writes, and it must find the entry over budget.
    """
    rng = run.random
    budgets = Budgets(run, traffic)
    table = run.block.table
    cap = run.block.configs_at(run.free)[-1].cap
    found, _ = bucket_groups(table.seed, [(model.SLOTS * 2, None, None)] * 2)
    used_b = {model.budget_hash(group[0], table.seed)[3] for group in found}
    index = 0
    for lead, group in zip((6, 7), found):
        a = model.budget_hash(group[0], table.seed)[0]
        fingerprints = {model.budget_hash(address, table.seed)[1] for address in group}
        while True:
            mover = ipv4_address(172, 16, (index >> 8) & 0xFF, index & 0xFF)
            index += 1
            a_mover, f, _, b_mover = model.budget_hash(mover, table.seed)
            if a_mover == a and f not in fingerprints and b_mover not in used_b and \
                    table.ways[1][b_mover] == [None] * model.SLOTS:
                break
        used_b.add(b_mover)
        ports = {address: rng.choice(CLIENT_PORTS) for address in group}

        # Fill the pair with the mover in the victim slot of bucket a
        victim = table.victim_counter
        for address in group[:victim] + [mover] + group[victim:-1]:
            if address == mover:
                budgets.reflection(mover, cap - 10)
            else:
                budgets.token(address, ports[address])

        # Insert the last source away from any tick, while the engine is idle
        run.idle(20)
        while traffic.now(run.free - 20) != traffic.now(run.free + 80):
            run.idle(10)
        start = run.free
        budgets.token(group[-1], ports[group[-1]])
        if table.source(mover).place[0] != "stash":
            raise ValueError("mover of pair %02x not moved to the stash" % a)
        run.free = start + lead
        result = budgets.reflection(mover, cap // 2)
        if result.outcome != 1:
            raise ValueError("mover of pair %02x not found over budget" % a)
        run.idle(60)

# A sweep pass completes within 2,048 ticks, so an entry idle for its age limit plus one passes is freed for sure
SWEEP_PASS_MOST = 2048

# Slots and timestamps (modulo 4,096 ticks) at which, with RATE 1703 and CAP 10801025, an entry 3,407 bytes below
# the cap and two ticks old gives the at-cap adder a zero carry into bit 13 of its third level (slot 0), and a
# zero bit 0 in its fourth or fifth level (slot 2, at an odd and an even time)
CARRY_TIMESTAMPS = ((0, 124), (2, 400), (2, 601))


def bucket_groups(seed, wanted):
    """Addresses of ::ffff:10.0.0.0/8 grouped by their (a, b) buckets.

    wanted is a list of (size, a bank or None, b bank or None); the result holds one group of each, in order.
    """
    groups = {}
    found = [None] * len(wanted)
    index = 0
    while None in found:
        address = ipv4_address(10, (index >> 16) & 0xFF, (index >> 8) & 0xFF, index & 0xFF)
        index += 1
        a, f, g, b = model.budget_hash(address, seed)
        members = groups.setdefault((a, b), [])
        if any(model.budget_hash(other, seed)[1] == f for other in members):
            continue
        members.append(address)
        for slot, (size, a_bank, b_bank) in enumerate(wanted):
            taken = [pair for pair in found if pair is not None and (pair[0] == a or pair[1] == b)]
            if found[slot] is None and len(members) >= size and not taken and \
                    a_bank in (None, a >> 7) and b_bank in (None, b >> 7):
                found[slot] = (a, b)
                break
    return [groups[pair][:size] for pair, (size, _, _) in zip(found, wanted)], groups


def sweep_freed(run, traffic, limits_from, validated):
    """Drop from the model's table every entry that the sweep has freed for sure.

    The age limits in force since the tick limits_from are 1, for unvalidated entries only or for all. With
    validated set, no request may have come since limits_from.
    """
    table = run.block.table
    now = traffic.now(run.free + model.CYCLE_BUDGET_NOW)
    if validated and now - limits_from < 2 * SWEEP_PASS_MOST + 64:
        raise ValueError("entries freed before two passes under the new limits")
    for source in list(table.sources.values()):
        if source.place is None:
            continue
        if not validated:
            if source.states == model.UNKNOWN or None in source.states:
                continue
            entry = source.states[0]
            if entry.validated or now - max(entry.charged, limits_from) < 2 * SWEEP_PASS_MOST + 64:
                continue
        table.forget(source)
        source.states = [None]
    if not any(entry is not None for entry in table.stash) and table.occupied_slots() == 0:
        table.stash_used = False
        table.open_insert = False


class Budgets:
    """Packets from IPv4 sources whose charged length is set in the header, with the model's budget at hand."""

    def __init__(self, run, traffic):
        self.run = run
        self.traffic = traffic

    def send(self, address, source_port, destination_port, quic, length):
        header = bytearray(udp_frame(address, source_port, destination_port, quic, 64))
        header[16:18] = length.to_bytes(2, "big")
        return self.run.send(bytes(header), max(64, len(header)))

    def token(self, address, port, length=200):
        issue = self.traffic.now(self.run.free + model.CYCLE_TOKEN_NOW)
        token = make_token(self.traffic.keys[0], address, port, issue)
        return self.send(address, port, SERVER_PORT, initial(token, dcid=b""), length)

    def short(self, address, port, length, tag_ok=True):
        nonce = bytes(self.run.random.randrange(256) for _ in range(self.traffic.nonce_len))
        quic = short_header(self.traffic.keys[0], nonce, 0, tag_ok)
        return self.send(address, port, SERVER_PORT, quic, length)

    def reflection(self, address, length):
        return self.send(address, 53, 40000 + address % 20000, b"", length)

    def budget(self, address, t=None):
        t = self.run.free if t is None else t
        states = self.run.block.table.source(address).states
        if states == model.UNKNOWN or len(states) != 1 or states[0] is None:
            return None
        config = self.run.block.config
        return states[0].refilled(self.traffic.now(t + model.CYCLE_BUDGET_NOW), config.rate, config.cap)


def read_stash(run, quiet=200):
    """Read STASH_ENTRIES where every stashed entry belongs to a closed bucket pair, which always keeps one there."""
    run.idle(quiet)
    cycle = max(run.ring_next, run.free + 150)
    run.ring(model.REG_STASH_ENTRIES, 0, cycle,
             model.RingReply(0x2000 | model.REG_STASH_ENTRIES, run.block.table.stash_count(), model.MASK16))
    run.free = max(run.free, cycle + model.COUNTER_READ_AFTER + 1)


def read_table(run, quiet=200):
    run.idle(quiet)
    run.read(model.REG_TABLE_ENTRIES, max(run.ring_next, run.free))
    run.read(model.REG_STASH_ENTRIES, max(run.ring_next, run.free + 150))


def sweep_aging(run, traffic):
    rng = run.random
    budgets = Budgets(run, traffic)
    cap = 6000

    def commit(writes):
        run.ring_next = max(run.ring_next, run.free, run.block.commit_busy_until + 1)
        landed = run.configure(writes)
        while run.free < landed:
            traffic.other(64)
        return traffic.now(run.free)

    commit([(model.REG_CAP_LO, cap), (model.REG_CAP_HI, 0), (model.REG_AGE, 0)])

    wanted = [(9, k >> 1 & 1, k & 1) for k in range(8)] + [(9, None, None), (10, 0, 1)] + \
        [(9, k & 1, k >> 1 & 1) for k in range(8)] + [(9, k >> 2 & 1, k & 1) for k in range(8)] + \
        [(8, None, None)] * 8 + [(9, None, None)] * len(CARRY_TIMESTAMPS) + [(9, None, None)]
    found, groups = bucket_groups(model.DEFAULT_SEED, wanted)
    replace = found[0:8]
    unvalidated, spare = found[8:10]
    closed = found[10:18]
    boundary = found[18:26]
    probed = found[26:34]
    carried = found[34:34 + len(CARRY_TIMESTAMPS)]
    replace_next_tick = found[-1]
    ports = {address: rng.choice(CLIENT_PORTS) for group in found for address in group}
    homes = {model.budget_hash(group[0], model.DEFAULT_SEED)[0::3] for group in closed}
    strangers = [members[0] for (a, b), members in sorted(groups.items())
                 if any((a == home_a) != (b == home_b) for home_a, home_b in homes)][:24]
    for address in strangers:
        ports[address] = rng.choice(CLIENT_PORTS)
    used = {model.budget_hash(group[0], model.DEFAULT_SEED)[0::3] for group in found}
    active = []
    while len(active) < 8:
        address = ipv4_address(10, 200, rng.randrange(256), rng.randrange(1, 255))
        a, _, _, b = model.budget_hash(address, model.DEFAULT_SEED)
        if all(a != home_a and b != home_b for home_a, home_b in used):
            active.append((address, rng.choice(CLIENT_PORTS)))
            used.add((a, b))

    def unit(address):
        return address, ports[address]

    def busy(until, spacing=(4, 12), probes=()):
        while run.free < until - 150:
            address, port = rng.choice(active)
            budget = budgets.budget(address)
            budgets.short(address, port, max(1, budget + rng.choice([-3, -1, 0, 1, 3])))
            if probes and rng.random() < 0.1:
                stranger = rng.choice(probes)
                budgets.short(stranger, ports[stranger], 100)
            run.idle(rng.randrange(*spacing))
        run.free = max(run.free, until)

    def wait_ticks(address, ticks):
        while budgets.budget(address) is not None and \
                traffic.now(run.free + model.CYCLE_BUDGET_NOW) < run.block.table.source(address).states[0].ts + ticks:
            traffic.other(64)

    # Validated clients that keep their budgets near zero
    for address, port in active:
        budgets.token(address, port)
        budgets.short(address, port, budgets.budget(address) - 20)

    # An unvalidated entry whose refill has just reached the cap gives its slot to a new source, in each of the
    # eight slots. Every other insert has a tick between its cycles 29 and 30, where the budget partition takes
    # its at-cap flags from the variant built for the next tick.
    def bucket_pair(group, holder_index, ticks, aligned, charge=10, before_insert=None):
        for index, address in enumerate(group[:8]):
            if index == holder_index:
                while not traffic.now(run.free + model.CYCLE_BUDGET_NOW) & 0x40:
                    traffic.other(64)
                budgets.reflection(address, charge)
            else:
                budgets.token(*unit(address))
        holder = group[holder_index]
        if before_insert:
            before_insert()
        wait_ticks(holder, ticks - 1)
        target = run.block.table.source(holder).states[0].ts + ticks
        while True:
            late = traffic.now(run.free + model.CYCLE_BUDGET_NOW)
            early = traffic.now(run.free + model.CYCLE_BUDGET_NOW - 3)
            if late == target and (early != late) == bool(aligned):
                break
            if late > target:
                raise ValueError("new source of bucket pair %d later than %d ticks" % (holder_index, ticks))
            run.idle(1)
        budgets.token(*unit(group[8]))
        return holder

    # Slot 2 once more with a tick between the insert's cycles 29 and 30. RATE is odd, so the at-cap sum for the
    # next tick is exactly 0 while the shared carry-save sum is odd, where an error of one in that sum flips the
    # flag and moves a victim to the stash instead.
    for holder_index, group, aligned in [(index, group, index & 1) for index, group in enumerate(replace)] + \
            [(2, replace_next_tick, 1)]:
        bucket_pair(group, holder_index, 10, aligned)
        for address in group[:8]:
            if address != group[holder_index]:
                budgets.short(*unit(address), 100)
    read_table(run)

    # Unvalidated sources fill one bucket pair and go idle; AGE_UNVAL = 1 frees them within two passes, while
    # requests to other buckets keep coming
    limits_from = commit([(model.REG_AGE, 0x01)])
    for address in unvalidated[:8]:
        budgets.reflection(address, 5990)
    busy(run.free + 4 * (2 * SWEEP_PASS_MOST + 64))
    sweep_freed(run, traffic, limits_from, False)
    read_table(run)

    # A new validated source of the same pair takes the first freed slot, and nothing goes to the stash
    budgets.token(*unit(unvalidated[8]))
    read_table(run)

    # Eight closed bucket pairs of nine validated sources each fill the stash
    for group in closed:
        for address in group:
            budgets.token(*unit(address))

    # Two sources of one pair a few cycles apart, each charged exactly to its budget, with other buckets between
    for group in closed:
        for distance in range(1, 7):
            first, second = rng.sample(group, 2)
            start = run.free
            budgets.short(*unit(first), max(1, budgets.budget(first, start) - rng.randrange(2)))
            for k in range(1, distance):
                traffic.other(64, t=start + k)
            budgets.short(*unit(second), max(1, budgets.budget(second, start + distance) - rng.randrange(2)))
            budgets.short(*unit(first), budgets.budget(first) + 1)
            budgets.short(*unit(second), budgets.budget(second) + 1)
    for group in closed:
        for address in group:
            for distance in (1, 2, 3):
                start = run.free
                budgets.short(*unit(address), max(1, budgets.budget(address, start) // 2))
                run.free = start + distance
                budgets.short(*unit(address), max(1, budgets.budget(address) - rng.randrange(2)))
                budgets.short(*unit(address), budgets.budget(address) + 1)
    drained_at = run.free

    # Sources that share only one bucket with a closed pair never match its stash entry
    busy(run.free + 4 * 600, (10, 40), strangers)

    # After more than 4,096 idle ticks every entry, the stashed ones included, has kept its refill
    busy(drained_at + 4 * 4200, (20, 80), strangers)
    everyone = [address for group in closed for address in group]
    for address in everyone:
        budgets.short(*unit(address), 3000)
    for address in everyone:
        budgets.short(*unit(address), budgets.budget(address) + 1)

    # A request that finds an unvalidated entry not validated leaves its idle count alone, so with AGE_UNVAL = 2
    # the entry outlives the next sweep visit
    commit([(model.REG_AGE, 0x02)])
    for holder_index, group in enumerate(probed):
        for address in group[:holder_index]:
            budgets.token(*unit(address))
    checks = []
    for holder_index, group in enumerate(probed):
        holder = group[holder_index]
        budgets.reflection(holder, cap - 10)
        budgets.short(*unit(holder), 100)
        budgets.send(holder, ports[holder], SERVER_PORT, long_header(HANDSHAKE), 100)
        checks.append((run.free + 4 * 440, holder))
        busy(run.free + 4 * 150)
        while checks and checks[0][0] <= run.free + 4 * 150:
            at, address = checks.pop(0)
            busy(at)
            budgets.reflection(address, 1000)
    for at, address in checks:
        busy(at)
        budgets.reflection(address, 1000)

    # Validated entries age too once AGE_VAL is 1; the table and the stash then empty. The new rate and cap serve
    # the at-cap checks below.
    rate = 1703
    cap = 10801025
    limits_from = commit([(model.REG_AGE, 0x05), (model.REG_RATE, rate), (model.REG_CAP_LO, cap & 0xFFFF),
                          (model.REG_CAP_HI, cap >> 16)])
    run.idle(4 * (2 * SWEEP_PASS_MOST + 64))
    sweep_freed(run, traffic, limits_from, True)
    read_table(run)
    budgets.token(*unit(spare[0]))
    read_table(run)

    # Unvalidated entries one byte short of the cap at timestamps where a carry or sum bit of the at-cap adder is
    # zero, so that a stuck or inverted bit would take them for full. Each pair is closed, so its new source
    # leaves exactly one entry in the stash. The earlier holders are charged again first, so that no entry
    # elsewhere is at the cap.
    commit([(model.REG_AGE, 0)])
    holders = []
    for group, (holder_index, stamp) in zip(carried, CARRY_TIMESTAMPS):
        while traffic.now(run.free + model.CYCLE_BUDGET_NOW) % 4096 != stamp or \
                traffic.now(run.free + model.CYCLE_BUDGET_NOW + len(holders)) % 4096 != stamp:
            run.idle(1)
        for address in holders:
            budgets.reflection(address, model.MASK16)
        for index, address in enumerate(group[:8]):
            if index == holder_index:
                budgets.reflection(address, 2 * rate + 1)
            else:
                budgets.token(*unit(address))
        holder = group[holder_index]
        holder_ts = run.block.table.source(holder).states[0].ts
        while traffic.now(run.free + model.CYCLE_BUDGET_NOW - 3) != holder_ts + 2 or \
                traffic.now(run.free + model.CYCLE_BUDGET_NOW) != holder_ts + 2:
            run.idle(1)
        budgets.token(*unit(group[8]))
        holders.append(holder)
        read_stash(run)

    # An unvalidated entry one tick short of the cap stays, and the new source's victim goes to the stash, in
    # slots 3 to 7
    def charge_holders():
        for address in holders:
            budgets.reflection(address, model.MASK16)

    for holder_index, group in enumerate(boundary):
        if holder_index < 3:
            continue
        holders.append(bucket_pair(group, holder_index, 9, True, 10 * rate, charge_holders))
    read_stash(run)


def run_flood():
    run = Run("flood", 1414)
    traffic = Traffic(run)
    rng = run.random
    budgets = Budgets(run, traffic)
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 6000), (model.REG_CAP_HI, 0),
              (model.REG_AGE, 0)]
    ready = run.configure(writes)
    while run.free < ready:
        traffic.other(64)

    # Validated sources that share a bucket with the flooding source, in either way, and others that share none
    flooder, flooder_port = ipv4_address(198, 51, 100, 66), 40666
    a, _, _, b = model.budget_hash(flooder, model.DEFAULT_SEED)
    mates = []
    bystanders = []
    index = 0
    while len(mates) < 6 or len(bystanders) < 4:
        address = ipv4_address(10, 77, (index >> 8) & 0xFF, index & 0xFF)
        index += 1
        a_mate, _, _, b_mate = model.budget_hash(address, model.DEFAULT_SEED)
        if (a_mate == a and len([m for m in mates if m[2] == "a"]) < 3) or \
                (b_mate == b and len([m for m in mates if m[2] == "b"]) < 3):
            mates.append((address, rng.choice(CLIENT_PORTS), "a" if a_mate == a else "b"))
        elif a_mate != a and b_mate != b and len(bystanders) < 4 and index % 97 == 0:
            bystanders.append((address, rng.choice(CLIENT_PORTS), "none"))
    budgets.token(flooder, flooder_port)
    for address, port, _ in mates + bystanders:
        budgets.token(address, port)

    # One request a cycle from one source for more than 4,096 ticks
    for address, port, _ in mates + bystanders:
        budgets.short(address, port, budgets.budget(address) - 10)
    for k in range(4 * 4200):
        budgets.reflection(flooder, 50 + (k & 15))
    run.idle(40)

    # The refresh sweep keeps every timestamp within 2,048 ticks, so the idle sources have refilled. A small
    # charge first tells a wrapped timestamp (pass, then the large one fails) from a lost entry (both fail).
    for address, port, _ in mates + bystanders:
        budgets.short(address, port, 50)
    for address, port, _ in mates + bystanders:
        budgets.short(address, port, 3000)
    for address, port, _ in mates + bystanders:
        budgets.short(address, port, budgets.budget(address) + 1)
    return run


# Window with gaps

def charged_frame(header, charged, vlan):
    """Set the charged length of an IPv4 or IPv6 frame's header."""
    header = bytearray(header)
    network = 18 if vlan is not None else 14
    if header[network] >> 4 == 4:
        header[network + 2:network + 4] = charged.to_bytes(2, "big")
    else:
        header[network + 4:network + 6] = (charged - 40).to_bytes(2, "big")
    return bytes(header)


def deep_frame(address, source_port, destination_port, quic, length, charged, depth):
    """A frame with a VLAN tag whose UDP header is pushed back by IPv4 options or IPv6 extension headers.

    depth 1 puts the UDP header at byte 74 (IPv6 hop-by-hop of 16 bytes) or 78 (IPv4, 40 bytes of options),
    depth 2 at byte 138 (IPv6 hop-by-hop of 16 and destination options of 64 bytes).
    """
    if (address >> 32) == 0xFFFF:
        header = udp_frame(address, source_port, destination_port, quic, length, vlan=VLAN_ID, options=b"\x01" * 40)
    elif depth == 1:
        header = udp_frame(address, source_port, destination_port, quic, length, vlan=VLAN_ID,
                           ipv6_extensions=extension(17, 16), ipv6_first_next=0)
    else:
        header = udp_frame(address, source_port, destination_port, quic, length, vlan=VLAN_ID,
                           ipv6_extensions=extension(60, 16) + extension(17, 64), ipv6_first_next=0)
    return charged_frame(header, charged, VLAN_ID)


def gap_window(run):
    traffic = Traffic(run)
    rng = run.random
    key = traffic.keys[0]
    run.free = max(FIRST_PACKET, run.configure(AGE_NEVER))

    # Initials with token whose headers end in beat 2, and short headers behind them over budget
    clients = [(random_address(rng, 0.5 if k else 1.0), rng.choice(CLIENT_PORTS)) for k in range(8)]
    for index, (address, port) in enumerate(clients):
        gap = 1 + index % 2
        token = make_token(key, address, port, traffic.now(run.free + model.CYCLE_TOKEN_NOW))
        quic = initial(token, dcid=bytes(range(20)), scid=bytes(range(40, 60)))
        length = 174 if index == 0 else rng.randrange(150, 400)
        run.send(deep_frame(address, port, SERVER_PORT, quic, length, 840, 1), length, gap=gap)
        run.idle(rng.randrange(4, 12))
    for index, (address, port) in enumerate(clients):
        nonce = bytes(rng.randrange(256) for _ in range(traffic.nonce_len))
        quic = short_header(key, nonce)
        length = rng.randrange(200, 600)
        run.send(deep_frame(address, port, SERVER_PORT, quic, length, 65535, 2), length, gap=2 - index % 2)
        run.idle(rng.randrange(4, 12))

    # Reflections whose UDP header is in beat 1 or 2, inserted, then over budget
    reflectors = [random_address(rng, 0.5) for _ in range(8)]
    for charged in (1000, 65535):
        for index, address in enumerate(reflectors):
            length = rng.randrange(180, 700)
            frame = deep_frame(address, REFLECT_PORTS[index], 40000 + index, b"", length, charged, 1 + index % 2)
            run.send(frame, length, gap=1 + (index >> 1) % 2)
            run.idle(rng.randrange(4, 12))

    # Malformed by their bytes: the headers run past the end of the packet
    for index in range(2):
        address = random_address(rng, 1.0)
        frame = deep_frame(address, 53, 40000, b"", 200, 1000, 2)
        run.send(frame[:100], 100, gap=1)
        run.idle(8)

    # Counters and table
    for counter in (model.COUNT_PACKETS, model.COUNT_PASSED, model.COUNT_OVER_BUDGET, model.COUNT_NOT_VALIDATED,
                    model.COUNT_MALFORMED):
        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))
    run.read(model.REG_TABLE_ENTRIES)


# Kick-out moves at short ticks

def tick_kick(run):
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 0), (model.REG_CAP_LO, 100000 & model.MASK16),
              (model.REG_CAP_HI, 100000 >> 16), (model.REG_AGE, 0x0001)]
    ready = run.configure(writes)
    run.free = max(run.free, ready)

    # Start well into the sweep, after the moves that follow the configuration
    run.idle(4400)

    # Nine sources of one bucket pair, the unvalidated one first in bucket b
    (group,), _ = bucket_groups(model.DEFAULT_SEED, [(9, None, None)])
    table = run.block.table
    for index, address in enumerate(group):
        if index == 4:
            budgets.send(address, rng.choice(CLIENT_PORTS), SERVER_PORT, initial(b"", dcid=b""), 10)
        else:
            budgets.token(address, rng.choice(CLIENT_PORTS))
        run.idle(12)
    if table.stash_count() != 1 or table.occupied_slots() != 8:
        raise ValueError("%s: the ninth insert did not move a victim to the stash" % run.name)

    # The unvalidated entry ages out, and the stash entry must move into its slot
    while not settled_yet(run):
        run.idle(1000)
    if not run.block.settle_background(run.free):
        raise ValueError("%s: table counts still open" % run.name)
    read_table(run, quiet=0)


def settled_yet(run):
    """True once the model can settle the background work of its table."""
    trial = copy.deepcopy(run.block)
    try:
        trial.settle_background(run.free)
    except ValueError:
        return False
    return True


# Seed after a core reset

def hash_collision(rng):
    """Two 128-bit hash inputs (address xor seed key) that give one bucket a and fingerprint."""
    seen = {}
    while True:
        value = rng.getrandbits(128)
        a, f, _, _ = model.budget_hash(value, 0)
        other = seen.setdefault((a, f), value)
        if other != value:
            return other, value


def seed_key(seed):
    """The 128-bit word that the hash xors onto the address, so that budget_hash(x ^ seed_key(s), s) is the
    hash of x under seed 0."""
    return seed_key_of(seed) ^ seed_key_of(0)


def seed_key_of(seed):
    return (seed << 96) | ((seed ^ 0x85EBCA6B) << 64) | ((seed & 0xFFFF) << 48) | ((seed >> 16) << 32) | \
        (~seed & model.MASK32)


def seed_reset(run):
    traffic = Traffic(run)
    rng = run.random
    seed = rng.getrandbits(32)
    run.free = FIRST_WRITE
    landed = run.configure([(model.REG_SEED_LO, seed & model.MASK16), (model.REG_SEED_HI, seed >> 16)])
    run.free = max(run.free, landed, run.block.commit_busy_until + 1)
    run.read(model.REG_STATUS, run.free)
    run.free = max(run.free, run.ring_next)
    run.reset(RESET_CORE, run.free, 5)

    # Pairs that collide under the committed seed and under the default one
    first, second = hash_collision(rng)
    pairs = []
    for which in (seed, model.DEFAULT_SEED):
        x, y = first ^ seed_key(which), second ^ seed_key(which)
        if model.budget_hash(x, which)[:2] != model.budget_hash(y, which)[:2]:
            raise ValueError("%s: no collision under seed %08x" % (run.name, which))
        other = seed if which == model.DEFAULT_SEED else model.DEFAULT_SEED
        if model.budget_hash(x, other)[:2] == model.budget_hash(y, other)[:2]:
            raise ValueError("%s: pair collides under both seeds" % run.name)
        pairs.append((x, y))

    # An Initial with token from X, and a short header from Y 10 cycles later
    run.free = FIRST_PACKET
    for x, y in pairs:
        for _ in range(2):
            port = rng.choice(CLIENT_PORTS)
            start = run.free
            traffic.initial_token(x, port, 200)
            traffic.short(y, rng.choice(CLIENT_PORTS), 200, t=start + 10)
            run.idle(40)
    for counter in (model.COUNT_PASSED, model.COUNT_NOT_VALIDATED):
        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))
    run.read(model.REG_TABLE_ENTRIES)


# Refresh sweep under a flood of one bank in each way

FLOOD_SOURCES = 512
FLOOD_TICKS = 5000
FLOOD_BURST = 24


def flood_sources(rng, banks, buckets):
    """Absent IPv4 sources whose way-A and way-B buckets lie in the given banks, clear of the given buckets."""
    found = []
    while len(found) < FLOOD_SOURCES:
        address = ipv4_address(10, 66, rng.randrange(256), rng.randrange(1, 255))
        a, _, _, b = model.budget_hash(address, model.DEFAULT_SEED)
        if (a >> 7, b >> 7) == banks and a != buckets[0] and b != buckets[1] and address not in found:
            found.append(address)
    return found


def bank_flood(run):
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 60000), (model.REG_CAP_HI, 0),
              (model.REG_AGE, 0)]
    ready = run.configure(writes)
    run.free = max(run.free, ready)

    # Charge X, whose banks are flooded, and Z, whose banks are not, down to 0
    flooded = ipv4_address(198, 51, 100, 77)
    a, _, _, b = model.budget_hash(flooded, model.DEFAULT_SEED)
    while True:
        spared = ipv4_address(198, 51, 101, run.random.randrange(1, 255))
        a_spared, _, _, b_spared = model.budget_hash(spared, model.DEFAULT_SEED)
        if (a_spared >> 7, b_spared >> 7) == (1 - (a >> 7), 1 - (b >> 7)):
            break
    for target in (flooded, spared):
        if budgets.reflection(target, 60000).outcome != 0:
            raise ValueError("%s: source not inserted" % run.name)
    charged_at = traffic.now(run.free)

    # Send 42-byte later fragments from a different absent source in each cycle, since back-to-back requests of
    # one source read the bank only once. Every FLOOD_BURST cycles one is left free.
    flooders = flood_sources(run.random, (a >> 7, b >> 7), (a, b))
    index = 0
    while traffic.now(run.free) < charged_at + FLOOD_TICKS:
        header = ethernet(0x0800) + ipv4_header(flooders[index % FLOOD_SOURCES], 42, fragment=185)
        run.send(header, 64)
        index += 1
        if index % (FLOOD_BURST - 1) == 0:
            run.idle(1)

    # Both later fragments find 5,000 ticks of refill
    run.idle(8)
    for target in (spared, flooded):
        header = ethernet(0x0800) + ipv4_header(target, 4900, fragment=370)
        if run.send(header, 64).outcome != 0:
            raise ValueError("%s: later fragment not forwarded" % run.name)
        run.idle(4)
    run.read(model.REG_COUNTER + 2 * model.COUNT_OVER_BUDGET, max(run.ring_next, run.free + 100))


# Refresh sweep under a flood of one bank in each way in every cycle

FULL_FLOOD_BANKS = (1, 0)
FULL_FLOOD_PROBE = 4900
STASH_GROUP = 9
STASH_READS = (200, 8000, 16000)


def full_flood_sources(rng, stored, banks=FULL_FLOOD_BANKS):
    """Absent IPv4 sources in the flooded banks, clear of every bucket that a stored source holds."""
    taken_a = {a for a, _ in stored}
    taken_b = {b for _, b in stored}
    found = []
    while len(found) < FLOOD_SOURCES:
        address = ipv4_address(10, 67, rng.randrange(256), rng.randrange(1, 255))
        a, _, _, b = model.budget_hash(address, model.DEFAULT_SEED)
        if (a >> 7, b >> 7) == banks and a not in taken_a and b not in taken_b and \
                address not in found:
            found.append(address)
    return found


def source_in(rng, third, banks, taken):
    """An IPv4 source of 198.51.third.0/24 with its buckets in the given banks, clear of the taken buckets."""
    while True:
        address = ipv4_address(198, 51, third, rng.randrange(1, 255))
        a, _, _, b = model.budget_hash(address, model.DEFAULT_SEED)
        if (a >> 7, b >> 7) == banks and all(a != other_a and b != other_b for other_a, other_b in taken):
            return address


def stash_group(taken):
    """Nine sources of one bucket pair, with bucket a in way A's spared bank and bucket b in way B's flooded one."""
    groups = {}
    index = 0
    while True:
        address = ipv4_address(10, 68, index >> 8, index & 0xFF)
        index += 1
        a, f, _, b = model.budget_hash(address, model.DEFAULT_SEED)
        if (a >> 7, b >> 7) != (1 - FULL_FLOOD_BANKS[0], FULL_FLOOD_BANKS[1]):
            continue
        if any(a == other_a or b == other_b for other_a, other_b in taken):
            continue
        members = groups.setdefault((a, b), {})
        members.setdefault(f, address)
        if len(members) == STASH_GROUP:
            return list(members.values())


def full_flood(run, probes):
    """Charge the probes to 0, flood in every cycle for FLOOD_TICKS, and check that every probe is forwarded.

    probes maps a name to the banks of the probe's buckets a and b, or to "stash" for an entry that the last
    insert moves to the stash.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 60000), (model.REG_CAP_HI, 0),
              (model.REG_AGE, 0)]
    ready = run.configure(writes)
    run.free = max(run.free, ready)
    if run.block.config.drop_malformed:
        raise ValueError("%s: DROP_MALFORMED set" % run.name)

    # Pick the probes and their buckets
    chosen = {}
    taken = []
    for name, banks in probes.items():
        if banks == "stash":
            continue
        chosen[name] = source_in(run.random, 102 + len(chosen), banks, taken)
        taken.append(model.budget_hash(chosen[name], model.DEFAULT_SEED)[0::3])
    group = stash_group(taken) if "stash" in probes.values() else []
    if group:
        taken.append(model.budget_hash(group[0], model.DEFAULT_SEED)[0::3])

    # Insert every probe at B = CAP and charge it to 0
    for address in list(chosen.values()) + group:
        if budgets.reflection(address, 60000).outcome != 0:
            raise ValueError("%s: source %08x not inserted" % (run.name, address & model.MASK32))
        if budgets.budget(address) != 0:
            raise ValueError("%s: source %08x not charged to 0" % (run.name, address & model.MASK32))
    for name, address in chosen.items():
        if run.block.table.source(address).place[:2] != (0, model.budget_hash(address, model.DEFAULT_SEED)[0]):
            raise ValueError("%s: probe %s not stored in its bucket a" % (run.name, name))
    charged_at = traffic.now(run.free)

    # The last member of the group finds both its buckets full, so the first member moves to the stash
    if group:
        table = run.block.table
        stashed = table.source(group[0])
        if stashed.place is None or stashed.place[0] != "stash":
            raise ValueError("%s: the group's first source is not in the stash" % run.name)
        if stashed.b >> 7 != FULL_FLOOD_BANKS[1]:
            raise ValueError("%s: the stashed entry can leave the stash during the flood" % run.name)
        chosen.update({name: group[0] for name, banks in probes.items() if banks == "stash"})

    # Start the flood in the next cycle, before the kick-out can take the stashed entry out. Every cycle has a
    # 100-byte later fragment from another absent source, since back-to-back requests of one source read the
    # bank only once.
    flooders = full_flood_sources(run.random, taken)
    index = 0
    while traffic.now(run.free) < charged_at + FLOOD_TICKS:
        header = ethernet(0x0800) + ipv4_header(flooders[index % FLOOD_SOURCES], 100, fragment=185)
        run.send(header, 64)
        index += 1

        # Check that the stash still holds S. The model leaves STASH_ENTRIES open while packets flow, so the
        # reply is given here: no flood request inserts, and the kick-out cannot read S's other bank.
        if group and index in STASH_READS:
            cycle = max(run.ring_next, run.free)
            run.last_core_read = cycle
            run.ring(model.REG_STASH_ENTRIES, 0, cycle,
                     model.RingReply(0x2000 | model.REG_STASH_ENTRIES, 1, model.MASK16))

    # Every probe finds 5,000 ticks of refill
    run.idle(8)
    for name, address in chosen.items():
        refill = budgets.budget(address)
        if refill is None or refill < FULL_FLOOD_PROBE:
            raise ValueError("%s: probe %s holds %s bytes after the flood" % (run.name, name, refill))
        header = ethernet(0x0800) + ipv4_header(address, FULL_FLOOD_PROBE, fragment=370)
        if run.send(header, 64).outcome != 0:
            raise ValueError("%s: later fragment of probe %s not forwarded" % (run.name, name))
        run.idle(4)
    run.read(model.REG_COUNTER + 2 * model.COUNT_OVER_BUDGET, max(run.ring_next, run.free + 100))


# Refresh sweep under a flood with one free cycle in every period

SPACED_PROBE_TICKS = (5000, 7000)
SPACED_PROBE_SHORT = 200


def spaced_flood(run, period, banks):
    """Charge four probes whose buckets lie in the given banks to 0, then flood the banks of FULL_FLOOD_BANKS
    in all but one cycle of every period. Each probe's later fragment asks for 200 bytes less than the ticks
    since its own charge and must be forwarded.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 60000), (model.REG_CAP_HI, 0),
              (model.REG_AGE, 0)]
    ready = run.configure(writes)
    run.free = max(run.free, ready)
    if run.block.config.drop_malformed:
        raise ValueError("%s: DROP_MALFORMED set" % run.name)
    if run.block.table.seed != model.DEFAULT_SEED:
        raise ValueError("%s: the table holds seed %08x" % (run.name, run.block.table.seed))

    # Pick the probes, clear of one another's buckets
    probes = []
    taken = []
    for index in range(len(SPACED_PROBE_TICKS)):
        address = source_in(run.random, 110 + index, banks, taken)
        probes.append(address)
        taken.append(model.budget_hash(address, model.DEFAULT_SEED)[0::3])

    # Insert every probe at B = CAP and charge it to 0
    charged = []
    for address in probes:
        charged.append(traffic.now(run.free + model.CYCLE_BUDGET_NOW))
        if budgets.reflection(address, 60000).outcome != 0:
            raise ValueError("%s: probe %08x not inserted" % (run.name, address & model.MASK32))
        if budgets.budget(address) != 0:
            raise ValueError("%s: probe %08x not charged to 0" % (run.name, address & model.MASK32))
    due = [charged[0] + ticks for ticks in SPACED_PROBE_TICKS]

    # Flood with a new absent source in each cycle, leave the last cycle of every period free, and send each
    # probe at its tick in place of a flood packet
    flooders = full_flood_sources(run.random, taken)
    cycle = 0
    index = 0
    probe = 0
    while probe < len(probes):
        now = traffic.now(run.free + model.CYCLE_BUDGET_NOW)
        if cycle % period == period - 1:
            run.idle(1)
        elif now >= due[probe]:
            address = probes[probe]
            ticks = now - charged[probe]
            if budgets.budget(address) != ticks:
                raise ValueError("%s: probe %d holds %s bytes after %d ticks" % (run.name, probe + 1,
                                                                              budgets.budget(address), ticks))
            header = ethernet(0x0800) + ipv4_header(address, ticks - SPACED_PROBE_SHORT, fragment=370)
            if run.send(header, 64).outcome != 0:
                raise ValueError("%s: later fragment of probe %d not forwarded" % (run.name, probe + 1))
            probe += 1
        else:
            header = ethernet(0x0800) + ipv4_header(flooders[index % FLOOD_SOURCES], 100, fragment=185)
            if run.send(header, 64).outcome != 0:
                raise ValueError("%s: flood packet not forwarded" % run.name)
            index += 1
        cycle += 1
    run.read(model.REG_COUNTER + 2 * model.COUNT_OVER_BUDGET, max(run.ring_next, run.free + 100))


# Refresh sweep under a flood of way A's lower bank, with entries in way B's flooded bank

TURN_FLOOD_BANKS = (0, 0)
TURN_PROBE_BUCKETS = (100, 120, 127)
TURN_PROBE_TICKS = 4500
TURN_FLOOD_PERIOD = 48


def turn_flood(run):
    """Flood both lower banks in all but one cycle of every TURN_FLOOD_PERIOD, with probes in way B's flooded bank.

    Each step of a flooded bank needs one free cycle, so pass 0 takes about 3,500 ticks and ends without a
    pass-over. Each probe is stored in a late row of way B's lower bank and charged to 0 before the flood. Its
    later fragment after TURN_PROBE_TICKS asks for 200 bytes less than the ticks since its charge and must be
    forwarded, which needs a visit within 4,096 ticks of the charge.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 60000), (model.REG_CAP_HI, 0),
              (model.REG_AGE, 0)]
    ready = run.configure(writes)
    run.free = max(run.free, ready)
    if run.block.table.seed != model.DEFAULT_SEED:
        raise ValueError("%s: the table holds seed %08x" % (run.name, run.block.table.seed))

    # Pick each probe by its way-B bucket, with its bucket a in way A's upper bank, which stays free
    probes = []
    taken = []
    while len(probes) < len(TURN_PROBE_BUCKETS):
        address = ipv4_address(198, 52, rng.randrange(256), rng.randrange(1, 255))
        a, _, _, b = model.budget_hash(address, model.DEFAULT_SEED)
        if b == TURN_PROBE_BUCKETS[len(probes)] and a >> 7 == 1 and all(a != other for other, _ in taken):
            probes.append(address)
            taken.append((a, b))

    # Fill each probe's bucket a, so that the probe is stored in way B
    for address, (a, _) in zip(probes, taken):
        fingerprints = {model.budget_hash(address, model.DEFAULT_SEED)[1]}
        while len(fingerprints) <= model.SLOTS:
            filler = ipv4_address(100, 64 + rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
            a_filler, f_filler, _, _ = model.budget_hash(filler, model.DEFAULT_SEED)
            if a_filler == a and f_filler not in fingerprints:
                fingerprints.add(f_filler)
                if budgets.reflection(filler, 100).outcome != 0:
                    raise ValueError("%s: filler of bucket %02x not stored" % (run.name, a))

    # Insert every probe at B = CAP and charge it to 0
    charged = []
    for address, (_, b) in zip(probes, taken):
        charged.append(traffic.now(run.free + model.CYCLE_BUDGET_NOW))
        if budgets.reflection(address, 60000).outcome != 0:
            raise ValueError("%s: probe %08x not inserted" % (run.name, address & model.MASK32))
        if run.block.table.source(address).place[:2] != (1, b) or budgets.budget(address) != 0:
            raise ValueError("%s: probe %08x not charged to 0 in way B" % (run.name, address & model.MASK32))
    due = charged[0] + TURN_PROBE_TICKS

    # Flood with a new absent source in each cycle and leave the last cycle of every period free
    flooders = full_flood_sources(rng, taken, TURN_FLOOD_BANKS)
    cycle = 0
    index = 0
    probe = 0
    while probe < len(probes):
        now = traffic.now(run.free + model.CYCLE_BUDGET_NOW)
        if cycle % TURN_FLOOD_PERIOD == TURN_FLOOD_PERIOD - 1:
            run.idle(1)
        elif now >= due:
            address = probes[probe]
            ticks = now - charged[probe]
            if budgets.budget(address) != ticks:
                raise ValueError("%s: probe %d holds %s bytes after %d ticks" % (run.name, probe + 1,
                                                                              budgets.budget(address), ticks))
            header = ethernet(0x0800) + ipv4_header(address, ticks - SPACED_PROBE_SHORT, fragment=370)
            if run.send(header, 64).outcome != 0:
                raise ValueError("%s: later fragment of probe %d not forwarded" % (run.name, probe + 1))
            probe += 1
        else:
            header = ethernet(0x0800) + ipv4_header(flooders[index % FLOOD_SOURCES], 100, fragment=185)
            if run.send(header, 64).outcome != 0:
                raise ValueError("%s: flood packet not forwarded" % run.name)
            index += 1
        cycle += 1
    run.read(model.REG_COUNTER + 2 * model.COUNT_OVER_BUDGET, max(run.ring_next, run.free + 100))


# Refresh sweep under a flood that begins during a pass

ONSET_FLOOD_BANKS = (0, 1)
ONSET_PROBES = ((0, 4300), (1, 4300))
ONSET_FLOOD_PERIOD = 48


def onset_flood(run):
    """A flood of way A's lower bank and way B's upper bank that begins during pass 0.

    The flood leaves one free cycle in every ONSET_FLOOD_PERIOD. In its second period each probe is stored at its
    way-A bucket in way A's lower bank and charged to 0, so it is written after the flood began. The steps must keep
    the turn of busy banks in the pass in which the flood begins, or they alternate between the two flooded banks and
    the probe in bucket 0 goes more than 4,096 ticks without a visit. Each probe's later fragment, at its ticks after
    its charge, asks for 200 bytes less than the ticks since its charge and must be forwarded.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 60000), (model.REG_CAP_HI, 0),
              (model.REG_AGE, 0)]
    ready = run.configure(writes)
    run.free = max(run.free, ready)
    if run.block.table.seed != model.DEFAULT_SEED:
        raise ValueError("%s: the table holds seed %08x" % (run.name, run.block.table.seed))

    # Pick each probe by its way-A bucket
    probes = []
    taken = []
    while len(probes) < len(ONSET_PROBES):
        address = ipv4_address(198, 54, rng.randrange(256), rng.randrange(1, 255))
        a, _, _, b = model.budget_hash(address, model.DEFAULT_SEED)
        if a == ONSET_PROBES[len(probes)][0] and all(b != other for _, other in taken):
            probes.append(address)
            taken.append((a, b))

    # Flood with a new absent source in each cycle and leave the last cycle of every period free. From the second
    # period, insert every probe at B = CAP and charge it to 0 in place of a flood packet, then send each later
    # fragment at its ticks.
    flooders = full_flood_sources(rng, taken, ONSET_FLOOD_BANKS)
    charged = []
    due = []
    cycle = 0
    index = 0
    sent = 0
    while len(charged) < len(probes) or sent < len(due):
        now = traffic.now(run.free + model.CYCLE_BUDGET_NOW)
        if cycle % ONSET_FLOOD_PERIOD == ONSET_FLOOD_PERIOD - 1:
            run.idle(1)
        elif cycle >= ONSET_FLOOD_PERIOD and len(charged) < len(probes):
            address = probes[len(charged)]
            a = taken[len(charged)][0]
            charged.append(now)
            if budgets.reflection(address, 60000).outcome != 0:
                raise ValueError("%s: probe %08x not inserted" % (run.name, address & model.MASK32))
            if run.block.table.source(address).place[:2] != (0, a) or budgets.budget(address) != 0:
                raise ValueError("%s: probe %08x not charged to 0 in way A" % (run.name, address & model.MASK32))
            if len(charged) == len(probes):
                due = sorted((charged[probe] + ticks, probe) for probe, (_, ticks) in enumerate(ONSET_PROBES))
        elif sent < len(due) and now >= due[sent][0]:
            probe = due[sent][1]
            address = probes[probe]
            ticks = now - charged[probe]
            if budgets.budget(address) != ticks:
                raise ValueError("%s: probe %d holds %s bytes after %d ticks" % (run.name, probe + 1,
                                                                              budgets.budget(address), ticks))
            header = ethernet(0x0800) + ipv4_header(address, ticks - SPACED_PROBE_SHORT, fragment=370)
            if run.send(header, 64).outcome != 0:
                raise ValueError("%s: later fragment of probe %d not forwarded" % (run.name, probe + 1))
            sent += 1
        else:
            header = ethernet(0x0800) + ipv4_header(flooders[index % FLOOD_SOURCES], 100, fragment=185)
            if run.send(header, 64).outcome != 0:
                raise ValueError("%s: flood packet not forwarded" % run.name)
            index += 1
        cycle += 1
    run.read(model.REG_COUNTER + 2 * model.COUNT_OVER_BUDGET, max(run.ring_next, run.free + 100))


# Entries in the two flooded banks cannot be refreshed while every cycle reads them, so their age wraps
def run_flood_held():
    run = Run("flood_held", 813, "misses")
    full_flood(run, {"X": FULL_FLOOD_BANKS})
    return run


# Bucket pairs filled up to the stash

FULL_PAIR = 2 * model.SLOTS + model.STASH_ENTRIES
PAIR_SPACING = 4
PAIR_GROUPS = {}


def pair_group(a_bank=None, b_bank=None):
    """Seventeen sources of one bucket pair, enough to fill both buckets and the stash with one left over."""
    if (a_bank, b_bank) not in PAIR_GROUPS:
        (group,), _ = bucket_groups(model.DEFAULT_SEED, [(FULL_PAIR + 1, a_bank, b_bank)])
        PAIR_GROUPS[(a_bank, b_bank)] = group
    return PAIR_GROUPS[(a_bank, b_bank)]


def fill_pair(run, budgets, members):
    """Insert each member at B = CAP and charge it to 0, filling bucket a, then bucket b, then the stash.

    The members that go to the stash start PAIR_SPACING cycles apart, so that a request for the pair is in flight in
    every cycle and drops every kick-out move. The stash keeps the model's placement while the caller goes on with
    requests for the pair at the same spacing.
    """
    table = run.block.table
    for index, address in enumerate(members):
        if budgets.reflection(address, 60000).outcome != 0 or budgets.budget(address) != 0:
            raise ValueError("%s: member %d of the pair not charged to 0" % (run.name, index))
        if index >= 2 * model.SLOTS - 1:
            run.idle(PAIR_SPACING - 1)
    if len(members) >= FULL_PAIR and table.stash_count() != model.STASH_ENTRIES:
        raise ValueError("%s: the stash is not full" % run.name)


def probe_refill(run, budgets, address):
    """A later fragment that asks for SPACED_PROBE_SHORT bytes less than the model's refill, which must pass."""
    refill = budgets.budget(address)
    if refill is None or refill <= 4096:
        raise ValueError("%s: probe %08x holds %s bytes" % (run.name, address & model.MASK32, refill))
    header = ethernet(0x0800) + ipv4_header(address, refill - SPACED_PROBE_SHORT, fragment=370)
    if run.send(header, 64).outcome != 0:
        raise ValueError("%s: later fragment of probe %08x not forwarded" % (run.name, address & model.MASK32))


def flood_settings(run):
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 60000), (model.REG_CAP_HI, 0),
              (model.REG_AGE, 0)]
    ready = run.configure(writes)
    run.free = max(run.free, ready)
    if run.block.table.seed != model.DEFAULT_SEED:
        raise ValueError("%s: the table holds seed %08x" % (run.name, run.block.table.seed))


# Refresh of a stash entry whose own source keeps dropping it

STASH_DROP_TICKS = 4096 + 200


def stash_drop(run):
    """Fill a bucket pair and the stash, then let the source in stash entry 0 send every PAIR_SPACING cycles.

    Each of its requests drops the refresh of its own entry, twice in a row in every pass, and the stash step must go
    on to the other seven entries. Their sources stay idle for STASH_DROP_TICKS, and each later fragment asks for 200
    bytes less than the ticks since the source's charge.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    flood_settings(run)
    members = pair_group()[:FULL_PAIR]
    fill_pair(run, budgets, members)
    charged = traffic.now(run.free)

    # Send from stash entry 0, probe the others
    table = run.block.table
    sender = next(address for address in members if table.source(address).place == ("stash", 0))
    stashed = [address for address in members if table.source(address).place[0] == "stash" and address != sender]
    while stashed:
        header = ethernet(0x0800) + ipv4_header(sender, 42, fragment=185)
        run.send(header, 64)
        run.idle(PAIR_SPACING - 1)
        if traffic.now(run.free) >= charged + STASH_DROP_TICKS:
            probe_refill(run, budgets, stashed.pop(0))
            run.idle(PAIR_SPACING - 2)


# Entries of a pair whose other member finds no room and keeps sending
def run_no_room_repeats():
    run = Run("no_room_repeats", 4301, "floods")
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    flood_settings(run)
    group = pair_group()
    members, newcomer = group[:FULL_PAIR], group[FULL_PAIR]
    fill_pair(run, budgets, members)
    charged = traffic.now(run.free)

    # Reflections from the newcomer
    while traffic.now(run.free) < charged + STASH_DROP_TICKS:
        budgets.reflection(newcomer, 64)
        run.idle(PAIR_SPACING - 1)

    # Probe each bucket
    table = run.block.table
    for way in (0, 1):
        probe_refill(run, budgets, next(address for address in members if table.source(address).place[0] == way))
        run.idle(PAIR_SPACING - 1)
    return run


# Entries in slot 0 of a bank whose validated sources write slot 0 in 47 of every 48 cycles

SLOT_FLOOD_SOURCES = 16
SLOT_FLOOD_PERIOD = 48


def run_flood_slot_writes():
    run = Run("flood_slot_writes", 4101, "floods")
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    flood_settings(run)

    # Pick probe and senders
    bank = FULL_FLOOD_BANKS[0]
    sources = []
    buckets = set()
    while len(sources) < SLOT_FLOOD_SOURCES + 1:
        address = ipv4_address(198, 55, rng.randrange(256), rng.randrange(1, 255))
        a = model.budget_hash(address, model.DEFAULT_SEED)[0]
        if a >> 7 == bank and a not in buckets:
            sources.append(address)
            buckets.add(a)
    probe, senders = sources[0], sources[1:]
    ports = {address: rng.choice(CLIENT_PORTS) for address in senders}

    # Store each in slot 0
    table = run.block.table
    if budgets.reflection(probe, 60000).outcome != 0 or budgets.budget(probe) != 0:
        raise ValueError("%s: probe not charged to 0" % run.name)
    for address in senders:
        if budgets.token(address, ports[address]).outcome != 0:
            raise ValueError("%s: sender %08x not validated" % (run.name, address & model.MASK32))
    for address in sources:
        if table.source(address).place != (0, model.budget_hash(address, model.DEFAULT_SEED)[0], 0):
            raise ValueError("%s: source %08x not in slot 0 of its bucket a" % (run.name, address & model.MASK32))
    charged = traffic.now(run.free)

    # Flood with short headers
    cycle = 0
    while traffic.now(run.free) < charged + STASH_DROP_TICKS:
        if cycle % SLOT_FLOOD_PERIOD == SLOT_FLOOD_PERIOD - 1:
            run.idle(1)
        else:
            address = senders[cycle % SLOT_FLOOD_SOURCES]
            budgets.short(address, ports[address], 64)
        cycle += 1
    probe_refill(run, budgets, probe)
    return run


# Entries of the flooded banks while stash entries wait for a move into them

STASH_FLOOD_PROBE = 5500
STASH_FLOOD_PERIOD = 48


def run_flood_stash_moves():
    run = Run("flood_stash_moves", 4201, "floods")
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    flood_settings(run)

    # Charge the probes before the stash fills, since the model leaves an insert open once the stash is full
    members = pair_group(*FULL_FLOOD_BANKS)[:FULL_PAIR]
    taken = [model.budget_hash(members[0], model.DEFAULT_SEED)[0::3]]
    probes = []
    for index in range(2):
        address = source_in(run.random, 120 + index, FULL_FLOOD_BANKS, taken)
        probes.append(address)
        taken.append(model.budget_hash(address, model.DEFAULT_SEED)[0::3])
    charged = traffic.now(run.free)
    for address in probes:
        if budgets.reflection(address, 60000).outcome != 0 or budgets.budget(address) != 0:
            raise ValueError("%s: probe %08x not charged to 0" % (run.name, address & model.MASK32))

    # Fill pair and stash
    fill_pair(run, budgets, members)

    # Flood, one free cycle a period
    flooders = full_flood_sources(run.random, taken)
    cycle = 0
    while traffic.now(run.free + model.CYCLE_BUDGET_NOW) < charged + STASH_FLOOD_PROBE:
        if cycle % STASH_FLOOD_PERIOD == STASH_FLOOD_PERIOD - 1:
            run.idle(1)
        else:
            header = ethernet(0x0800) + ipv4_header(flooders[cycle % FLOOD_SOURCES], 100, fragment=185)
            run.send(header, 64)
        cycle += 1
    for address in probes:
        probe_refill(run, budgets, address)
    return run


# Idle stash entry between an early stash step and a late one, more than 4,096 ticks apart, so its age wraps
# The flood leaves one free cycle in 48 up to STASH_GAP_FLOOD, so pass 0 takes its stash step early, at about tick
# 460, once both free banks are done, and ends at about tick 3,540. Pass 1 then has a free cycle in every 6, which
# never holds a step 8 cycles at its read, so its stash step comes last, at about tick 4,780. The probe's later
# fragment lies between the two visits and more than 4,096 ticks after the first.

STASH_GAP_FLOOD = 3560
STASH_GAP_PROBE = 4670
STASH_GAP_PERIODS = (48, 6)


def run_stash_gap():
    run = Run("stash_gap", 4601, "misses")
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    flood_settings(run)
    table = run.block.table

    # Fill pair and stash
    members = pair_group(*FULL_FLOOD_BANKS)[:FULL_PAIR]
    fill_pair(run, budgets, members)
    a, _, _, b = model.budget_hash(members[0], model.DEFAULT_SEED)
    placed = {table.source(address).place: address for address in members}
    if (0, a, 0) not in placed or ("stash", 0) not in placed:
        raise ValueError("%s: slot 0 of bucket a or stash entry 0 holds no member" % run.name)
    sender, probe = placed[(0, a, 0)], placed[("stash", 0)]
    stored = table.source(probe)
    if not stored.certain() or stored.states[0].budget != 0:
        raise ValueError("%s: the probe is not charged to 0" % run.name)
    charged = stored.states[0].ts

    # The sender's requests for the pair keep one in flight in every cycle, so every kick-out move of the stash is
    # dropped and the probe stays in stash entry 0. Both buckets of the pair lie in the flooded banks.
    flooders = full_flood_sources(run.random, [(a, b)])
    start = traffic.now(run.free)
    print("gen_cases: %s: flood from tick %d, one free cycle in %d" % (run.name, start, STASH_GAP_PERIODS[0]),
          flush=True)
    cycle = 0
    index = 0
    light = False
    while traffic.now(run.free + model.CYCLE_BUDGET_NOW) < start + STASH_GAP_PROBE:
        if not light and traffic.now(run.free) >= start + STASH_GAP_FLOOD:
            light = True
            print("gen_cases: %s: one free cycle in %d from tick %d" % (run.name, STASH_GAP_PERIODS[1],
                                                                       traffic.now(run.free)), flush=True)
        period = STASH_GAP_PERIODS[light]
        if cycle % period == period - 1:
            run.idle(1)
        elif cycle % PAIR_SPACING == 0:
            header = ethernet(0x0800) + ipv4_header(sender, 42, fragment=185)
            run.send(header, 64)
        else:
            address = flooders[index % FLOOD_SOURCES]
            header = ethernet(0x0800) + ipv4_header(address, 100, fragment=185)
            if run.send(header, 64).outcome != 0 or table.source(address).place is not None:
                raise ValueError("%s: flood packet not forwarded or stored" % run.name)
            index += 1
        cycle += 1

    # Probe the stash entry
    now = traffic.now(run.free + model.CYCLE_BUDGET_NOW)
    if table.source(probe).place != ("stash", 0) or table.source(sender).place != (0, a, 0):
        raise ValueError("%s: the probe or the sender left its place" % run.name)
    if budgets.budget(probe) != now - charged:
        raise ValueError("%s: the probe holds %s bytes after %d ticks" % (run.name, budgets.budget(probe),
                                                                        now - charged))
    probe_refill(run, budgets, probe)
    print("gen_cases: %s: probe is packet %d, %d ticks after its charge at tick %d" %
          (run.name, (run.next_id - 1) & model.MASK16, now - charged, charged), flush=True)
    return run


# Entry of a bank whose round spans a pass of each parity
# Under this flood pass 0 runs into its 3,584-tick limit in way B's lower bank, row 28, and pass 1 finishes that bank,
# so only pass 1 visits the idle entry before the probe. With AGE_SHIFT 1 pass 1 is not an aging pass, but the bank's
# round began in pass 0 and took the aging round that pass 0 owed it.

PARITY_PERIOD = 80
PARITY_ROW = 100
PARITY_AGE = 0x11


def run_aging_parity():
    run = Run("aging_parity", 4501, "floods")
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    writes = [(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 1), (model.REG_CAP_LO, 60000), (model.REG_CAP_HI, 0),
              (model.REG_AGE, PARITY_AGE)]
    ready = run.configure(writes)
    run.free = max(run.free, ready)

    # Pick the idle source by its way-B bucket
    bucket = (FULL_FLOOD_BANKS[1] << 7) | PARITY_ROW
    while True:
        idle = ipv4_address(198, 56, rng.randrange(256), rng.randrange(1, 255))
        a, fingerprint, _, b = model.budget_hash(idle, model.DEFAULT_SEED)
        if b == bucket and a >> 7 != FULL_FLOOD_BANKS[0]:
            break

    # Fill its bucket a with validated sources
    fingerprints = {fingerprint}
    while len(fingerprints) <= model.SLOTS:
        filler = ipv4_address(100, 64 + rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
        a_filler, f_filler, _, _ = model.budget_hash(filler, model.DEFAULT_SEED)
        if a_filler == a and f_filler not in fingerprints:
            fingerprints.add(f_filler)
            if budgets.token(filler, rng.choice(CLIENT_PORTS)).outcome != 0:
                raise ValueError("%s: filler of bucket %02x not stored" % (run.name, a))

    # Store it in way B at 0 bytes
    table = run.block.table
    charged = traffic.now(run.free + model.CYCLE_BUDGET_NOW)
    if budgets.reflection(idle, 60000).outcome != 0 or budgets.budget(idle) != 0:
        raise ValueError("%s: idle source not charged to 0" % run.name)
    if table.source(idle).place[:2] != (1, b):
        raise ValueError("%s: idle source not stored in way B" % run.name)

    # Flood, one free cycle a period
    flooders = full_flood_sources(rng, [(a, b)])
    cycle = 0
    while traffic.now(run.free + model.CYCLE_BUDGET_NOW) < charged + 3 * SWEEP_PASS_MOST + 64:
        if cycle % PARITY_PERIOD == PARITY_PERIOD - 1:
            run.idle(1)
        else:
            header = ethernet(0x0800) + ipv4_header(flooders[cycle % FLOOD_SOURCES], 100, fragment=185)
            run.send(header, 64)
        cycle += 1

    # Free the entry in the model, which expects an aging pass to visit every bucket within three passes of at most
    # 2,048 ticks. A later fragment of an absent source passes, where the stored entry is over budget.
    source = table.source(idle)
    table.forget(source)
    source.states = [None]
    header = ethernet(0x0800) + ipv4_header(idle, 60000, fragment=370)
    if run.send(header, 64).outcome != 0:
        raise ValueError("%s: later fragment of the freed source not forwarded" % run.name)
    return run


# Ticks of the floods and of the checks that follow them: two floods on way B's upper bank in pass 1, then one on
# way A's upper bank in pass 2
REVISIT_STORE = SWEEP_STEPS - 10
REVISIT_ROUNDS = (
    (((SWEEP_STEPS + 387, (1, 1)), (SWEEP_STEPS + 397, (0, 1))), SWEEP_STEPS + 412),
    (((2 * SWEEP_STEPS + 131, (1, 1)),), 2 * SWEEP_STEPS + 146),
)
REVISIT_FLOOD_CYCLES = 64


def sweep_revisit(run):
    """Steps that floods hold at their read, and the banks that the sweep has finished in the pass.

    Every pass ages and AGE_UNVAL = 2. Unvalidated entries in way-A buckets 0 and 128 are stored late in pass 0,
    after their visits, so pass 1 ages each of them once. Two floods then meet steps of way B's upper bank in
    pass 1, the first with way A's upper bank busy as well and the second with its lower one. The waiting step
    has no other bank left in this pass and stays on its own, and the first flood runs the stash step of pass 1
    early. Both entries are charged less than 450 ticks after they were stored, and both are found over budget.
    Pass 2 ages them once more before a flood meets a step of way A's upper bank, with way B's upper bank busy
    too, which moves the step on to way B's lower bank, and they are found again.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    table = run.block.table
    ready = run.configure([(model.REG_TICK_CYCLES, SCHEDULE_TICK), (model.REG_RATE, 0), (model.REG_CAP_LO, 600),
                           (model.REG_CAP_HI, 0), (model.REG_AGE, 0x02)])
    run.free = max(run.free, ready)

    def new_source(bucket):
        while True:
            address = ipv4_address(100, 64 + rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
            a, f, _, _ = model.budget_hash(address, table.seed)
            if a == bucket and (a, f) not in table.sources:
                return address

    # Store both entries late in pass 0
    kept = [new_source(0x00), new_source(0x80)]
    run.free = max(run.free, tick_cycle(run, REVISIT_STORE))
    for address in kept:
        if budgets.reflection(address, 590).outcome != 0:
            raise ValueError("%s: revisit entry not stored" % run.name)
    charged = traffic.now(run.free)

    for floods, check in REVISIT_ROUNDS:

        # One absent source a cycle over the step's read
        for tick, banks in floods:
            flooders = [address for address in flood_sources(rng, banks, (0x00, 0x00))
                        if model.budget_hash(address, table.seed)[0] not in (0x00, 0x80)]
            t = tick_cycle(run, tick) - STEP_LEAD
            if t < run.free:
                raise ValueError("%s: flood of tick %d too late" % (run.name, tick))
            run.free = t
            for index in range(REVISIT_FLOOD_CYCLES):
                header = ethernet(0x0800) + ipv4_header(flooders[index], 42, fragment=185)
                run.send(header, 64)

        # One aging visit each since the last charge, so both are still over budget
        run.free = max(run.free, tick_cycle(run, check))
        if traffic.now(run.free) + 1 >= charged + model.PASS_TICKS_LEAST:
            raise ValueError("%s: revisit check too late" % run.name)
        charged = traffic.now(run.free)
        for address in kept:
            if budgets.reflection(address, 300).outcome != 1:
                raise ValueError("%s: revisit entry not found over budget" % run.name)
            run.idle(4)
    read_table(run)


# Ticks and banks of the floods in pass 0. The first holds the step of way A's lower bank at row 15, and the sweep
# moves on to way A's upper bank. The second meets way B's lower bank at row 9, whose step starts on the turn bank,
# way A's lower one, instead. The third comes while the sweep is in way B's lower bank and meets no step. The
# pairs' buckets a lie in way A's lower bank from row 24 on, and their buckets b in way B's lower bank between rows
# 12 and 35.
HELD_FLOODS = ((16, (0, 1)), (153, (1, 0)), (193, (0, 1)))
HELD_ROWS_A = (24, 128)
HELD_ROWS_B = (12, 36)
HELD_PAIRS = 5
HELD_CHECK = 240


def held_pairs(seed):
    """Bucket pairs of nine sources each, with bucket a in way A's lower bank and bucket b in way B's lower bank."""
    groups = {}
    found = []
    index = 0
    while len(found) < HELD_PAIRS:
        address = ipv4_address(10, (index >> 16) & 0xFF, (index >> 8) & 0xFF, index & 0xFF)
        index += 1
        a, f, _, b = model.budget_hash(address, seed)
        if a >> 7 or b >> 7 or not HELD_ROWS_A[0] <= a < HELD_ROWS_A[1] or not HELD_ROWS_B[0] <= b < HELD_ROWS_B[1]:
            continue
        members = groups.setdefault((a, b), [])
        if any(model.budget_hash(other, seed)[1] == f for other in members):
            continue
        members.append(address)
        taken = [pair for pair in found if pair[0] == a or pair[1] == b]
        if len(members) == 9 and not taken:
            found.append((a, b))
    return [groups[pair][:9] for pair in found]


def held_moves(run):
    """Stash entries stopped at 16 moves while floods meet the steps of pass 0.

    Every pass ages and AGE_UNVAL = 2. Five bucket pairs of nine sources, all charged early in pass 0, each keep
    one entry in the stash, and these stop moving after 16 moves. The floods move the sweep between banks but
    never keep a step waiting for 8 cycles, so no stash step runs before the check and the moves stay stopped.
    Each source is aged at most once, by the visit of its bucket b, and all nine of the last pair are found over
    budget. Moves held back after an early stash step are covered by split_moves.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    table = run.block.table
    ready = run.configure([(model.REG_TICK_CYCLES, SCHEDULE_TICK), (model.REG_RATE, 0), (model.REG_CAP_LO, 600),
                           (model.REG_CAP_HI, 0), (model.REG_AGE, 0x02)])
    run.free = max(run.free, ready)
    pairs = held_pairs(table.seed)

    def buckets(address):
        a, _, _, b = model.budget_hash(address, table.seed)
        return {a, 0x100 | b}

    held = set().union(*(buckets(group[0]) for group in pairs))

    # One absent source a cycle over the step's read, clear of the pairs' buckets
    def flood(tick, banks, cycles):
        flooders = [address for address in flood_sources(run.random, banks, (-1, -1))
                    if not held & buckets(address)]
        t = tick_cycle(run, tick) - STEP_LEAD
        if t < run.free:
            raise ValueError("%s: flood of tick %d too late" % (run.name, tick))
        run.free = t
        for index in range(cycles):
            header = ethernet(0x0800) + ipv4_header(flooders[index], 42, fragment=185)
            run.send(header, 64)

    # Move the sweep from way A's lower bank to its upper one
    first, second, third = HELD_FLOODS
    flood(*first, REVISIT_FLOOD_CYCLES)

    # Fill each pair, with one entry over in the stash
    for group in pairs:
        charged = traffic.now(run.free)
        for address in group:
            if budgets.reflection(address, 590).outcome != 0:
                raise ValueError("%s: held entry not stored" % run.name)
            run.idle(12)
    if table.stash_count() != HELD_PAIRS:
        raise ValueError("%s: stash holds %d entries" % (run.name, table.stash_count()))

    # Send a step of way B's lower bank to the turn bank, then flood way A's lower bank and way B's upper one
    flood(*second, REVISIT_FLOOD_CYCLES)
    flood(*third, 3 * REVISIT_FLOOD_CYCLES // 2)

    # At most one aging visit each since the charge
    run.free = max(run.free, tick_cycle(run, HELD_CHECK))
    if traffic.now(run.free) + 1 >= charged + model.PASS_TICKS_LEAST:
        raise ValueError("%s: held check too late" % run.name)
    for address in pairs[-1]:
        if budgets.reflection(address, 300).outcome != 1:
            raise ValueError("%s: held entry not found over budget" % run.name)
        run.idle(4)


# Row of way B's lower bank at which floods start to meet the sweep's steps in pass 0, the tick of that step, and
# the cycles of each flood on the two banks of way B. A flood that keeps the step from the lower bank for four
# cycles and from the upper bank, which the step turns to, for four more makes the stash step run early. That
# needs its turn from one bank to the other in exactly the right cycle, so a flood meets each step from that row
# on, each one cycle longer on the lower bank. The floods that are too short only delay a step of the lower bank,
# and those after the stash step can turn the sweep back to the lower bank, so the check waits until the sweep has
# finished that bank and reached row 36 of the upper one. The pairs are charged late enough for that check, but
# before the sweep reaches their buckets a in the upper half of way A's upper bank. Their buckets b lie in way B's
# upper bank between rows 8 and 35.
SPLIT_ROW = 40
SPLIT_TICK = model.BUCKETS + SPLIT_ROW + 1
SPLIT_LEAD = STEP_LEAD + 4
SPLIT_LOWER = range(7, 14)
SPLIT_UPPER = 12
SPLIT_FILL = 150
SPLIT_ROWS_A = (0xC0, 0x100)
SPLIT_ROWS_B = (8, 36)
SPLIT_CHECK = SPLIT_TICK + 140


def split_pairs(seed):
    """Bucket pairs of nine sources each, with bucket a in rows 64 to 127 of way A's upper bank and bucket b in
    rows 8 to 35 of way B's upper bank."""
    groups = {}
    found = []
    index = 0
    while len(found) < HELD_PAIRS:
        address = ipv4_address(10, 128 | (index >> 16) & 0x7F, (index >> 8) & 0xFF, index & 0xFF)
        index += 1
        a, f, _, b = model.budget_hash(address, seed)
        if not SPLIT_ROWS_A[0] <= a < SPLIT_ROWS_A[1] or b >> 7 != 1 or \
                not SPLIT_ROWS_B[0] <= b & 0x7F < SPLIT_ROWS_B[1]:
            continue
        members = groups.setdefault((a, b), [])
        if any(model.budget_hash(other, seed)[1] == f for other in members):
            continue
        members.append(address)
        taken = [pair for pair in found if pair[0] == a or pair[1] == b]
        if len(members) == 9 and not taken:
            found.append((a, b))
    return [groups[pair][:9] for pair in found]


def split_moves(run):
    """Stash entry 4 after an early stash step, with the other bank of its bucket's way further on.

    Every pass ages and AGE_UNVAL = 2. Five bucket pairs of nine sources are charged in pass 0, so each keeps one
    entry in the stash, the last pair's in entry 4. Floods then run the stash step early at row 40 or a little
    after in way B's lower bank, before the sweep has reached way B's upper bank, which holds every bucket b. The
    stash step ages the five entries and restarts their move counts. Their moves wait until the sweep has visited
    their buckets b, so every source is aged once, and all nine of the last pair are found over budget.
    """
    start_over(run, 2612)
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    table = run.block.table
    ready = run.configure([(model.REG_TICK_CYCLES, SCHEDULE_TICK), (model.REG_RATE, 0), (model.REG_CAP_LO, 600),
                           (model.REG_CAP_HI, 0), (model.REG_AGE, 0x02)])
    run.free = max(run.free, ready)
    pairs = split_pairs(table.seed)

    # Fill each pair, with one entry over in the stash
    run.free = max(run.free, tick_cycle(run, SPLIT_FILL))
    charged = traffic.now(run.free)
    for group in pairs:
        for address in group:
            if budgets.reflection(address, 590).outcome != 0:
                raise ValueError("%s: split entry not stored" % run.name)
            run.idle(12)
    if table.stash_count() != HELD_PAIRS:
        raise ValueError("%s: stash holds %d entries" % (run.name, table.stash_count()))
    if traffic.now(run.free) >= SPLIT_ROWS_A[0]:
        raise ValueError("%s: pairs filled after the sweep reached their buckets a" % run.name)

    # One absent source a cycle on way B's lower bank, then on its upper one
    held = set()
    for group in pairs:
        a, _, _, b = model.budget_hash(group[0], table.seed)
        held |= {a, 0x100 | b}

    def flooders(banks):
        found = []
        for address in flood_sources(run.random, banks, (-1, -1)):
            a, _, _, b = model.budget_hash(address, table.seed)
            if not held & {a, 0x100 | b}:
                found.append(address)
        return found

    lower = flooders((0, 0))
    upper = flooders((0, 1))
    for step, cycles in enumerate(SPLIT_LOWER):
        t = tick_cycle(run, SPLIT_TICK + step) - SPLIT_LEAD
        if t < run.free:
            raise ValueError("%s: split flood too late" % run.name)
        run.free = t
        for address in lower[:cycles] + upper[:SPLIT_UPPER]:
            header = ethernet(0x0800) + ipv4_header(address, 42, fragment=185)
            run.send(header, 64)

    # One aging visit each since the charge
    run.free = max(run.free, tick_cycle(run, SPLIT_CHECK))
    if traffic.now(run.free) + 1 >= charged + model.PASS_TICKS_LEAST:
        raise ValueError("%s: split check too late" % run.name)
    for address in pairs[-1]:
        if budgets.reflection(address, 300).outcome != 1:
            raise ValueError("%s: split entry not found over budget" % run.name)
        run.idle(4)


# Row of way B's upper bank, the last bank of a pass, at which a flood stops the sweep in pass 0, and the tick of
# its step. The flood's first request reads the bank RESUME_LEAD - 1 cycles before that tick, after the write of
# the row before. It covers the step's 256 cycles of waiting, the early stash step and the tick between them with
# about 100 cycles to spare.
RESUME_ROW = 24
RESUME_TICK = model.BUCKETS + model.BUCKETS // 2 + RESUME_ROW + 1
RESUME_LEAD = 12
RESUME_FLOOD_CYCLES = 420
RESUME_BUCKETS_A = (64, 112)


def sweep_resume(run):
    """A bank that the sweep passes over after 256 cycles of requests, resumed at the same row in the next pass.

    Every pass ages, AGE_UNVAL = 1 and AGE_VAL = 0. Four validated sources fill a way-A bucket, so an unvalidated
    source E of that bucket is stored in row RESUME_ROW of way B's upper bank. A flood of both upper banks meets
    the step of that row in pass 0, when no other bank is open, until the pass ends without the bank. E is found
    over budget after the flood. Pass 1 starts that bank at E's row and frees E, so a fragment sent half a pass
    before the row's visit in pass 2 finds no entry and is forwarded.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    table = run.block.table
    ready = run.configure([(model.REG_TICK_CYCLES, SCHEDULE_TICK), (model.REG_RATE, 0), (model.REG_CAP_LO, 600),
                           (model.REG_CAP_HI, 0), (model.REG_AGE, 0x01)])
    run.free = max(run.free, ready)

    # Pick E and four sources of its bucket a
    row = model.BUCKETS // 2 + RESUME_ROW
    while True:
        held = ipv4_address(100, 128 + rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
        a, f, _, b = model.budget_hash(held, table.seed)
        if b == row and RESUME_BUCKETS_A[0] <= a < RESUME_BUCKETS_A[1] and (a, f) not in table.sources:
            break
    fingerprints = {f}
    fillers = []
    while len(fillers) < model.SLOTS:
        address = ipv4_address(100, 192 + rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
        a_filler, f_filler, _, _ = model.budget_hash(address, table.seed)
        if a_filler == a and f_filler not in fingerprints:
            fingerprints.add(f_filler)
            fillers.append(address)

    # Fill bucket a, then store E in its bucket b
    for address in fillers:
        if budgets.token(address, rng.choice(CLIENT_PORTS)).outcome != 0:
            raise ValueError("%s: filler of bucket %02x not stored" % (run.name, a))
    if budgets.reflection(held, 590).outcome != 0 or table.source(held).place[:2] != (1, row):
        raise ValueError("%s: resumed entry not stored in way B" % run.name)
    if traffic.now(run.free + PACKET_WRITE) + 2 >= a + 1:
        raise ValueError("%s: inserts meet the step of bucket %02x" % (run.name, a))

    # Hold way B's upper bank from just before the step of E's row
    start = tick_cycle(run, RESUME_TICK) - STEP_LEAD - RESUME_LEAD
    if start < run.free:
        raise ValueError("%s: flood of tick %d too late" % (run.name, RESUME_TICK))
    run.free = start
    flooders = flood_sources(rng, (1, 1), (a, row))
    for index in range(RESUME_FLOOD_CYCLES):
        header = ethernet(0x0800) + ipv4_header(flooders[index % FLOOD_SOURCES], 42, fragment=185)
        run.send(header, 64)

    # Find E still stored, since no step has read its row
    run.free = max(run.free, tick_cycle(run, RESUME_TICK + SCHEDULE_TICK))
    source = table.source(held)
    original = run.block.possible_states

    def possible_states(entry_source, t, now):
        states = original(entry_source, t, now)
        if entry_source is source and states != model.UNKNOWN:
            states = [state for state in states if state is not None]
        return states

    run.block.possible_states = possible_states
    header = ethernet(0x0800) + ipv4_header(held, 300, fragment=370)
    result = run.send(header, 64)
    run.block.possible_states = original
    if result.outcome != 1:
        raise ValueError("%s: resumed entry not found over budget after the flood" % run.name)

    # Check that E is gone between the row's visits in pass 1 and pass 2. A sweep that moved the bank on past the
    # row would free E only at the second.
    first_visit = RESUME_TICK + SWEEP_STEPS - model.BUCKETS // 2
    second_visit = RESUME_TICK + SWEEP_STEPS + 3 * model.BUCKETS // 2
    run.free = max(run.free, tick_cycle(run, (first_visit + second_visit) // 2))
    if not first_visit + 64 < traffic.now(run.free + model.CYCLE_BUDGET_NOW) < second_visit - 64:
        raise ValueError("%s: resume check outside its window" % run.name)
    table.forget(source)
    source.states = [None]
    if run.send(header, 64).outcome != 0:
        raise ValueError("%s: fragment of the freed entry not forwarded" % run.name)
    read_table(run)


# Rows of the steps that wait in their write, E's in way A's upper bank and F's in way B's upper bank, and the tick
# of E's step in pass 0. Requests for E's row then read it in every cycle from the second one after the step's read,
# and G, a source of that row stored in one of the first four rows of way B's lower bank, is looked up among them
# 200 cycles in. In pass 1 the writes of sources stored in slot 3 of other rows of way B's upper bank take that
# slot's macro in every cycle from the sixth one after the read of F's row. Each flood outlasts the step's 256 cycles
# of waiting by about 60.
WRITE_STALL_ROWS = (40, 72)
WRITE_STALL_TICK = model.BUCKETS // 2 + WRITE_STALL_ROWS[0] + 1
WRITE_STALL_FLOOD_CYCLES = 320
WRITE_STALL_PROBE = 200
WRITE_STALL_OTHER_ROWS = 4
WRITE_STALL_ROW_SOURCES = 32
WRITE_STALL_WRITERS = 2


def sweep_write_stall(run):
    """Steps that read their bucket and then wait 256 cycles to write it, with nothing or with three slots written.

    Every pass ages, AGE_UNVAL = 1 and AGE_VAL = 0. Validated sources and the unvalidated source E fill a bucket of
    way A's upper bank, so the unvalidated source G of that bucket is stored in one of the first rows of way B's
    lower bank. In pass 0 requests for E's row read that row in every cycle from the second one after the step of
    the row has read it. They hold every write of the step, which keeps the engine and is passed over after 256
    cycles with nothing written. G is found over budget late in that wait, since no step of way B's lower bank has
    run, though that bank is free and not yet finished. Pass 1 resumes way A's upper bank at the row after E's, so
    E is still found over budget after the visit that a pass 1 resumed at E's row would have made, and it is gone
    after the visit in pass 2.

    A closed bucket pair fills a way-A bucket and F's row in way B's upper bank, with validated sources in slots 0
    to 2 of the row and the unvalidated source F in slot 3, stored in pass 1 once pass 0 has visited the row. No word
    has waited for the lookup since the reset, so the step of that row in pass 1 refreshes slot 0 first and F last.
    Validated sources stored in slot 3 of other rows of the bank are charged in every cycle after the step has read
    the row. The step writes slots 0 to 2, while F's word waits for the macro that their writes take, and it is
    passed over after 256 cycles. The bank's pass 2 then starts at the row after F's, so F is still found over
    budget after the row's visit in a pass 2 that resumed there, and it is gone after the visit in pass 3.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    table = run.block.table
    ready = run.configure([(model.REG_TICK_CYCLES, SCHEDULE_TICK), (model.REG_RATE, 0), (model.REG_CAP_LO, 600),
                           (model.REG_CAP_HI, 0), (model.REG_AGE, 0x01)])
    run.free = max(run.free, ready)
    rows = [model.BUCKETS // 2 + row for row in WRITE_STALL_ROWS]

    # Pick E, G and the fillers of E's row
    while True:
        held = ipv4_address(100, 128 + rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
        a, f, _, _ = model.budget_hash(held, table.seed)
        if a == rows[0] and (a, f) not in table.sources:
            break
    fingerprints = {f}
    while True:
        other = ipv4_address(100, 192 + rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
        a_other, f_other, _, b_other = model.budget_hash(other, table.seed)
        if a_other == a and b_other < WRITE_STALL_OTHER_ROWS and f_other not in fingerprints:
            fingerprints.add(f_other)
            break
    fillers = []
    while len(fillers) < model.SLOTS - 1:
        address = ipv4_address(100, 192 + rng.randrange(64), rng.randrange(256), rng.randrange(1, 255))
        a_filler, f_filler, _, _ = model.budget_hash(address, table.seed)
        if a_filler == a and f_filler not in fingerprints:
            fingerprints.add(f_filler)
            fillers.append(address)

    # Pick the pair of F's row
    groups = {}
    index = 0
    while True:
        address = ipv4_address(100, 64 + (index >> 16), (index >> 8) & 0xFF, index & 0xFF)
        index += 1
        a_pair, f_pair, _, b_pair = model.budget_hash(address, table.seed)
        if b_pair == rows[1] and model.BUCKETS // 4 <= a_pair < model.BUCKETS // 2 and \
                (a_pair, f_pair) not in table.sources:
            members = groups.setdefault(a_pair, {})
            members.setdefault(f_pair, address)
            if len(members) == 2 * model.SLOTS:
                break
    pair = list(members.values())

    # Pick the writers' pairs, clear of E's and F's rows
    found, _ = bucket_groups(table.seed, [(2 * model.SLOTS, 1, 1)] * (WRITE_STALL_WRITERS + 2))
    writer_pairs = [group for group in found if model.budget_hash(group[0], table.seed)[0] != rows[0] and
                    model.budget_hash(group[0], table.seed)[3] != rows[1]]
    writer_pairs = writer_pairs[:WRITE_STALL_WRITERS]
    if len(writer_pairs) < WRITE_STALL_WRITERS:
        raise ValueError("%s: too few writer pairs clear of the held rows" % run.name)
    writers = [group[-1] for group in writer_pairs]
    ports = {}

    # Store E, G, the writers and F's pair but F
    for filler in fillers:
        if budgets.token(filler, rng.choice(CLIENT_PORTS)).outcome != 0:
            raise ValueError("%s: filler of bucket %02x not stored" % (run.name, a))
    if budgets.reflection(held, 590).outcome != 0 or table.source(held).place[:2] != (0, rows[0]):
        raise ValueError("%s: E not stored in way A" % run.name)
    if budgets.reflection(other, 590).outcome != 0 or table.source(other).place[:2] != (1, b_other):
        raise ValueError("%s: G not stored in way B" % run.name)
    for address in pair[:-1] + [address for group in writer_pairs for address in group]:
        ports[address] = rng.choice(CLIENT_PORTS)
        if budgets.token(address, ports[address]).outcome != 0:
            raise ValueError("%s: member of a pair not stored" % run.name)
    for address in writers:
        if table.source(address).place[::2] != (1, 3):
            raise ValueError("%s: writer not stored in slot 3 of way B" % run.name)
    stored_a = [a, a_pair] + [model.budget_hash(group[0], table.seed)[0] for group in writer_pairs]
    if traffic.now(run.free + PACKET_WRITE) + 2 >= min(stored_a) + 1:
        raise ValueError("%s: inserts meet the steps of their buckets a" % run.name)
    sources = [table.source(held), table.source(other)]

    # Pick absent sources of E's row. Their buckets b lie in way B's upper bank, which leaves the lower bank free
    # for a step that would give way.
    row_sources = []
    while len(row_sources) < WRITE_STALL_ROW_SOURCES:
        address = ipv4_address(10, 67, rng.randrange(256), rng.randrange(1, 255))
        a_row, f_row, _, b_row = model.budget_hash(address, table.seed)
        if a_row == rows[0] and b_row >> 7 == 1 and (a_row, f_row) not in table.sources and \
                address not in row_sources:
            row_sources.append(address)

    def flood(start, cycles):
        if start < run.free:
            raise ValueError("%s: flood at cycle %d too late" % (run.name, start))
        run.free = start
        for index in range(cycles):
            header = ethernet(0x0800) + ipv4_header(row_sources[index % len(row_sources)], 42, fragment=185)
            if run.send(header, 64).outcome != 0:
                raise ValueError("%s: flood packet not forwarded" % run.name)

    def found(source, address, gap=4):
        original = run.block.possible_states

        def possible_states(entry_source, t, now):
            states = original(entry_source, t, now)
            if entry_source is source and states != model.UNKNOWN:
                states = [state for state in states if state is not None]
            return states

        run.block.possible_states = possible_states
        header = ethernet(0x0800) + ipv4_header(address, 300, fragment=370)
        result = run.send(header, 64)
        run.block.possible_states = original
        if result.outcome != 1:
            raise ValueError("%s: held entry %s not found over budget" % (run.name, address))
        run.idle(gap)

    def gone(source, address):
        table.forget(source)
        source.states = [None]
        header = ethernet(0x0800) + ipv4_header(address, 300, fragment=370)
        if run.send(header, 64).outcome != 0:
            raise ValueError("%s: fragment of the freed entry %s not forwarded" % (run.name, address))
        run.idle(4)

    # Flood E's row from the second cycle after its step's read, with G's lookup among the flood. A step that gave
    # way would have visited G's row by then.
    first = WRITE_STALL_TICK
    flood(tick_cycle(run, first) + STEP_READ + 2 - PACKET_READ, WRITE_STALL_PROBE)
    found(sources[1], other, gap=0)
    flood(run.free, WRITE_STALL_FLOOD_CYCLES - WRITE_STALL_PROBE - 1)

    # Check E between the visit of its row in a pass 1 that resumed there and the step of F's row, and G, which
    # the sweep has freed after the pass-over. The pass-over takes no step, so from E's tick on pass 0 has only way
    # B's banks and the stash left, and pass 1 takes way A's upper bank from the row after E's.
    resumed = first + model.BUCKETS + 1 + model.BUCKETS // 2
    second = resumed + model.BUCKETS // 2 - WRITE_STALL_ROWS[0] - 1 + model.BUCKETS // 2 + WRITE_STALL_ROWS[1]
    run.free = max(run.free, tick_cycle(run, (resumed + second) // 2))
    if not resumed + 64 < traffic.now(run.free + model.CYCLE_BUDGET_NOW) < second - 64:
        raise ValueError("%s: check of the unwritten row outside its window" % run.name)
    found(sources[0], held)
    gone(sources[1], other)

    # Store F now that pass 0 has visited its row
    if budgets.reflection(pair[-1], 590).outcome != 0 or table.source(pair[-1]).place != (1, rows[1], 3):
        raise ValueError("%s: F not stored in slot 3 of its row" % run.name)
    sources.append(table.source(pair[-1]))

    # Charge the writers in turn from the step of F's row
    start = tick_cycle(run, second) + STEP_READ + 1 - PACKET_READ
    if start < run.free:
        raise ValueError("%s: writers of tick %d too late" % (run.name, second))
    run.free = start
    for index in range(WRITE_STALL_FLOOD_CYCLES):
        writer = writers[index % len(writers)]
        budgets.short(writer, ports[writer], 64)

    # Check F between the visit of its row in a pass 2 that resumed there and the visit in pass 3, and E, which
    # pass 2 has freed before it reaches way B. A sweep that resumed the bank at F's row would have freed F by now.
    resumed = second + SWEEP_STEPS - model.BUCKETS // 2
    revisit = second + SWEEP_STEPS + 3 * model.BUCKETS // 2
    run.free = max(run.free, tick_cycle(run, (resumed + revisit) // 2))
    if not resumed + 64 < traffic.now(run.free + model.CYCLE_BUDGET_NOW) < revisit - 64:
        raise ValueError("%s: check of the partly written row outside its window" % run.name)
    found(sources[2], pair[-1])
    gone(sources[0], held)

    # Find F gone after its row's visit in pass 3
    run.free = max(run.free, tick_cycle(run, revisit + 40))
    gone(sources[2], pair[-1])
    read_table(run)


# Core read overlapped by a core reset

# The bench releases its first core reset at core cycle 64 and starts each segment 3 cycles after a release. Its
# ring clock first rises at 8.7 ns, and it drives ring words at the falling edge.
BENCH_FIRST_CYCLE = 67
BENCH_RING_RISE_NS = 8.7
BENCH_PERIODS_NS = (0.8, 1.0)


def read_reset_timing(run, cycle, delay, length, period):
    """Nanoseconds from the ring edge that captures the core's acknowledge (R1) to the reset's fall, and from
    the core's retake of the request after the release to the edge that takes the value (R3)."""
    offset = BENCH_FIRST_CYCLE + run.elapsed
    queued = (cycle + offset) * period
    falling = BENCH_RING_RISE_NS + model.RING_PERIOD_NS / 2
    header = falling + model.RING_PERIOD_NS * max(0, -(-(queued - falling) // model.RING_PERIOD_NS))
    request = header + 2.5 * model.RING_PERIOD_NS
    captured = request + model.RING_PERIOD_NS
    fall = (cycle + delay + offset) * period
    release = fall + length * period

    # The core's request synchronizer and take need three rising edges, and after a release the reset
    # synchronizer two more
    edges = [(k - 0.5) * period for k in range(int(request / period), int(request / period) + 8)]
    taken = [edge for edge in edges if edge > request][2]
    retake = [(k - 0.5) * period for k in range(int(release / period), int(release / period) + 8)
              if (k - 0.5) * period > release][4]
    return taken, captured, fall, retake, captured + 2 * model.RING_PERIOD_NS


def read_reset_slot(run, earliest, length):
    """Ring read cycle and reset delay for which, at every bench period, the core has taken the read before the
    reset, the ring has captured the acknowledge, and an old core would take it again before R3."""
    for cycle in range(earliest, earliest + 2000):
        for delay in range(20, 90):
            fits = True
            for period in BENCH_PERIODS_NS:
                taken, captured, fall, retake, value_taken = read_reset_timing(run, cycle, delay, length, period)
                if not (taken < captured - 1 and captured + 0.8 < fall < captured + 4 and retake < value_taken - 0.5):
                    fits = False
                    break
            if fits:
                return cycle, delay
    raise ValueError("%s: no read and reset timing fits every bench period" % run.name)


def overlapped_read(run, address, length=10):
    """A core read whose request is pending when a short core reset hits."""
    cycle, delay = read_reset_slot(run, max(run.ring_next, run.free + 200), length)
    replies = run.block.overlapped_read(cycle, address, True)
    run.ring(address, 0, cycle, replies[0])
    run.free = max(run.free, cycle + delay)
    run.reset(RESET_CORE, cycle + delay, length)


def read_reset(run):
    traffic = Traffic(run)
    rng = run.random
    run.free = FIRST_PACKET

    # A counter with a count to lose
    for _ in range(37):
        traffic.other(64)
        run.idle(rng.randrange(1, 6))
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, max(run.ring_next, run.free + 100))
    overlapped_read(run, model.REG_COUNTER + 2 * model.COUNT_PACKETS)

    # The table's count, read across a second reset
    run.free = FIRST_PACKET
    for _ in range(5):
        traffic.reflection(random_address(rng), 53, 64)
        run.idle(4)
    run.read(model.REG_TABLE_ENTRIES, max(run.ring_next, run.free + 100))
    overlapped_read(run, model.REG_TABLE_ENTRIES)

    # The core serves reads again after the reset
    run.free = FIRST_PACKET
    traffic.other(64)
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, max(run.ring_next, run.free + 100))
    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS + 1)
    run.read(model.REG_TABLE_ENTRIES)


# Floods that the refresh sweep must ride out

FLOODS_PROBE_TICKS = (5000, 7000, 9000, 11000)
FLOODS_CHARGE = 60000
FLOODS_LENGTH = 100
FLOODS_GAP = 12
FLOODS_SENDER_PERIOD = 4
FLOODS_PERIOD = 48
FLOODS_WRITERS = 64

# A flood in 47 of every 48 cycles from the first charge to the last probe takes about 43,000 records, over the
# testbench's limit, so it starts this many ticks before the last probe instead. The probes keep their ticks.
FLOODS_LATE_START = 8000


def floods_charge(run, budgets, sources, name):
    """Insert each source at B = CAP and charge it to 0, one after another. Returns the tick of each charge."""
    charged = []
    for index, address in enumerate(sources):
        charged.append(budgets.traffic.now(run.free + model.CYCLE_BUDGET_NOW))
        result = budgets.reflection(address, FLOODS_CHARGE)
        source = run.block.table.source(address)
        if result.outcome != 0 or not source.certain() or source.states[0] is None or source.states[0].budget != 0:
            raise ValueError("%s: %s%d not charged to 0" % (run.name, name, index + 1))
    return charged


def floods_queue(run, budgets, queued):
    """Sixteen sources of one bucket pair, FLOODS_GAP cycles apart, which fill both buckets and then the stash."""
    table = run.block.table
    for index, address in enumerate(queued):
        if budgets.reflection(address, FLOODS_CHARGE).outcome != 0:
            raise ValueError("%s: Q%d not inserted" % (run.name, index + 1))
        run.idle(FLOODS_GAP)
    first = table.source(queued[0])
    members = {table.source(address) for address in queued}
    for way, bucket in ((0, first.a), (1, first.b)):
        if any(holder not in members for holder in table.ways[way][bucket]):
            raise ValueError("%s: bucket %02x of way %d holds more than Q's" % (run.name, bucket, way))
    if table.stash_count() != model.STASH_ENTRIES or any(holder not in members for holder in table.stash):
        raise ValueError("%s: the stash does not hold eight Q's" % run.name)


def floods_probe(run, budgets, address, charged, number):
    """A later fragment that asks for 200 bytes less than the ticks since the source's charge, which must pass."""
    now = budgets.traffic.now(run.free + model.CYCLE_BUDGET_NOW)
    ticks = now - charged
    if budgets.budget(address) != min(ticks, FLOODS_CHARGE):
        raise ValueError("%s: probe %d holds %s bytes after %d ticks" % (run.name, number, budgets.budget(address),
                                                                       ticks))
    header = ethernet(0x0800) + ipv4_header(address, ticks - SPACED_PROBE_SHORT, fragment=370)
    if run.send(header, 64).outcome != 0:
        raise ValueError("%s: later fragment of probe %d not forwarded" % (run.name, number))
    print("gen_cases: %s: probe %d is packet %d, %d ticks after its charge" % (run.name, number,
                                                                            (run.next_id - 1) & model.MASK16, ticks),
          flush=True)


def floods_run(run, budgets, probes, charged, flood, period, start=None):
    """Send flood() in all but the last cycle of every period and each probe at its tick in place of a packet.

    The flood begins at the tick start when one is given, else at once.
    """
    traffic = budgets.traffic
    due = [charged[0] + ticks for ticks in FLOODS_PROBE_TICKS]
    if start is not None:
        if traffic.now(run.free) >= start:
            raise ValueError("%s: the flood's start at tick %d has passed" % (run.name, start))
        run.free = tick_cycle(run, start)
    cycle = 0
    probe = 0
    while probe < len(probes):
        if cycle % period == period - 1:
            run.idle(1)
        elif traffic.now(run.free + model.CYCLE_BUDGET_NOW) >= due[probe]:
            floods_probe(run, budgets, probes[probe], charged[probe], probe + 1)
            probe += 1
        else:
            flood()
        cycle += 1


def floods_counters(run):
    for counter in (model.COUNT_PASSED, model.COUNT_OVER_BUDGET):
        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))


def spread_sources(rng, second, count, banks, taken):
    """IPv4 sources of 198.second.0.0/16 in the given banks, each with buckets a and b that no other one holds."""
    found = []
    while len(found) < count:
        address = ipv4_address(198, second, rng.randrange(256), rng.randrange(1, 255))
        a, _, _, b = model.budget_hash(address, model.DEFAULT_SEED)
        if (a >> 7, b >> 7) == banks and all(a != other_a and b != other_b for other_a, other_b in taken):
            found.append(address)
            taken.append((a, b))
    return found


def bucket_fillers(sources, count):
    """count sources of ::ffff:10.69.0.0/16 for the bucket a of each given source, with fingerprints of their own."""
    wanted = {}
    for address in sources:
        a, f, _, _ = model.budget_hash(address, model.DEFAULT_SEED)
        wanted[a] = ({f}, [])
    index = 0
    while any(len(fillers) < count for _, fillers in wanted.values()):
        address = ipv4_address(10, 69, index >> 8, index & 0xFF)
        index += 1
        a, f, _, _ = model.budget_hash(address, model.DEFAULT_SEED)
        if a in wanted and f not in wanted[a][0] and len(wanted[a][1]) < count:
            wanted[a][0].add(f)
            wanted[a][1].append(address)
    return [wanted[model.budget_hash(address, model.DEFAULT_SEED)[0]][1] for address in sources]


# Entries of a pair whose other source finds no room, with the stash full, and sends every fourth cycle
def run_floods_no_room():
    run = Run("floods_no_room", 5101, "floods")
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    flood_settings(run)
    table = run.block.table

    # Pick the pairs
    (pair, queued), _ = bucket_groups(model.DEFAULT_SEED, [(2 * model.SLOTS + 1, None, None),
                                                           (2 * model.SLOTS + model.STASH_ENTRIES, None, None)])
    idle_sources, sender = pair[:2 * model.SLOTS], pair[2 * model.SLOTS]
    a, _, _, b = model.budget_hash(sender, model.DEFAULT_SEED)
    places = [(0, a, slot) for slot in range(model.SLOTS)] + [(1, b, slot) for slot in range(model.SLOTS)]

    # Charge Z1 to Z8
    charged = floods_charge(run, budgets, idle_sources, "Z")
    for index, (address, place) in enumerate(zip(idle_sources, places)):
        if table.source(address).place != place:
            raise ValueError("%s: Z%d not in slot %d of its bucket in way %d" % (run.name, index + 1, place[2],
                                                                                place[0]))

    # Fill the other pair and the stash
    floods_queue(run, budgets, queued)

    # S every fourth cycle, probes between
    order = (0, 4, 1, 5)
    probes = [idle_sources[index] for index in order]
    probe_charged = [charged[index] for index in order]
    due = [charged[0] + ticks for ticks in FLOODS_PROBE_TICKS]
    cycle = 0
    probe = 0
    first = True
    while probe < len(probes):
        phase = cycle % FLOODS_SENDER_PERIOD
        if phase == 0:
            result = budgets.reflection(sender, FLOODS_LENGTH)

            # The model leaves each insert open once the stash has been used, and its verdict is no room only until
            # S's own states are unknown, so the verdict is checked on the first packet
            if result.outcome == 0 or (first and result.verdict != model.VERDICT_NO_ROOM):
                raise ValueError("%s: S not dropped with no room" % run.name)
            first = False
            if table.source(sender).place is not None or table.stash_count() != model.STASH_ENTRIES or \
                    any(table.source(address).place != place for address, place in zip(idle_sources, places)):
                raise ValueError("%s: S stored" % run.name)
        elif phase == 1 and traffic.now(run.free + model.CYCLE_BUDGET_NOW) >= due[probe]:
            floods_probe(run, budgets, probes[probe], probe_charged[probe], probe + 1)
            probe += 1
        else:
            run.idle(1)
        cycle += 1
    floods_counters(run)
    return run


# Entries of the flooded banks while stash entries wait for a move into them, one free cycle in 48
def run_floods_stash_moves():
    run = Run("floods_stash_moves", 5201, "floods")
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    flood_settings(run)
    table = run.block.table

    # Pick the pair and the probes
    queued = pair_group(*FULL_FLOOD_BANKS)[:2 * model.SLOTS + model.STASH_ENTRIES]
    pair = model.budget_hash(queued[0], model.DEFAULT_SEED)[0::3]
    taken = [pair]
    idle_sources = []
    for index in range(4):
        idle_sources.append(source_in(run.random, 130 + index, FULL_FLOOD_BANKS, taken))
        taken.append(model.budget_hash(idle_sources[-1], model.DEFAULT_SEED)[0::3])

    # Charge Z1 to Z4
    charged = floods_charge(run, budgets, idle_sources, "Z")
    for index, address in enumerate(idle_sources):
        if table.source(address).place != (0, model.budget_hash(address, model.DEFAULT_SEED)[0], 0):
            raise ValueError("%s: Z%d not in slot 0 of its bucket a" % (run.name, index + 1))

    # Fill the pair and the stash
    floods_queue(run, budgets, queued)

    # Flood, one free cycle a period
    flooders = full_flood_sources(run.random, [pair])
    sent = [0]

    def flood():
        address = flooders[sent[0] % FLOOD_SOURCES]
        header = ethernet(0x0800) + ipv4_header(address, FLOODS_LENGTH, fragment=185)
        if run.send(header, 64).outcome != 0 or table.source(address).place is not None:
            raise ValueError("%s: flood packet not forwarded or stored" % run.name)
        sent[0] += 1

    start = charged[0] + FLOODS_PROBE_TICKS[-1] - FLOODS_LATE_START
    floods_run(run, budgets, idle_sources, charged, flood, FLOODS_PERIOD, start)
    floods_counters(run)
    return run


def slot_writes(run, slot, period, start_late):
    """Charge Z1 to Z4 to 0 and store F1 to F64 in the given slot of their own buckets a in the flooded banks.

    Later fragments from the F's then fill all but the last cycle of every period, each writing that slot's macro.
    """
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    rng = run.random
    flood_settings(run)
    table = run.block.table

    # Pick the sources
    taken = []
    idle_sources = spread_sources(rng, 57, 4, FULL_FLOOD_BANKS, taken)
    writers = spread_sources(rng, 58, FLOODS_WRITERS, FULL_FLOOD_BANKS, taken)
    sources = idle_sources + writers

    # Fill the slots below
    if slot:
        for fillers in bucket_fillers(sources, slot):
            for index, address in enumerate(fillers):
                result = budgets.reflection(address, FLOODS_LENGTH)
                a = model.budget_hash(address, model.DEFAULT_SEED)[0]
                if result.outcome != 0 or table.source(address).place != (0, a, index):
                    raise ValueError("%s: filler of bucket %02x not in slot %d" % (run.name, a, index))

    # Charge Z1 to Z4, store F1 to F64
    charged = floods_charge(run, budgets, idle_sources, "Z")
    for index, address in enumerate(writers):
        if budgets.reflection(address, FLOODS_LENGTH).outcome != 0:
            raise ValueError("%s: F%d not inserted" % (run.name, index + 1))
        run.idle(4)
    for index, address in enumerate(sources):
        name = "Z%d" % (index + 1) if index < len(idle_sources) else "F%d" % (index + 1 - len(idle_sources))
        if table.source(address).place != (0, model.budget_hash(address, model.DEFAULT_SEED)[0], slot):
            raise ValueError("%s: %s not in slot %d of its bucket a" % (run.name, name, slot))

    # Flood with charges of the F's
    def flood():
        address = rng.choice(writers)
        header = ethernet(0x0800) + ipv4_header(address, FLOODS_LENGTH, fragment=185)
        if run.send(header, 64).outcome != 0:
            raise ValueError("%s: charge of F%d not forwarded" % (run.name, writers.index(address) + 1))

    start = charged[0] + FLOODS_PROBE_TICKS[-1] - FLOODS_LATE_START if start_late else None
    floods_run(run, budgets, idle_sources, charged, flood, period, start)
    floods_counters(run)


# Entries in slot 0 of a bank whose stored sources write slot 0 in 47 of every 48 cycles
def run_floods_slot_writes():
    run = Run("floods_slot_writes", 5301, "floods")
    slot_writes(run, 0, FLOODS_PERIOD, True)
    return run


# The same at half rate, which fits the testbench from the first charge on
def run_floods_slot_writes_half():
    run = Run("floods_slot_writes_half", 5401, "floods")
    slot_writes(run, 0, 2, False)
    return run


# Entries in slot 3, written in 47 of every 48 cycles
def run_floods_slot3_writes():
    run = Run("floods_slot3_writes", 5501, "floods")
    slot_writes(run, model.SLOTS - 1, FLOODS_PERIOD, True)
    return run


RUNS = {
    "workload": run_workload,
    "minsize": run_minsize,
    "charges": run_charges,
    "key_rotation": run_key_rotation,
    "reset_core": run_reset_core,
    "reset_ring": run_reset_ring,
    "table_fill": run_table_fill,
    "idle_wrap": run_idle_wrap,
    "protocols": run_protocols,
    "malformed": run_malformed,
    "ring_config": run_ring_config,
    "flood": run_flood,
}

# Victim that an insert moves to the stash from the row that it read just before a step wrote it
# Under this flood each pass visits the two spared banks, runs its stash step early and then steps through the
# flooded banks at one bucket a free cycle, about 3,500 ticks a pass. Pass 0 refreshes bucket a at tick 1,102. Pass 1
# reads it in the free cycle of flood period 398, at tick 4,618, and writes slot 0 four cycles later. The insert reads
# the row two cycles after the step, so the victim in slot 0 leaves with its stamp of tick 1,102. A kick-out move into
# bucket b waits until pass 1's aging round has visited it, and under a longer flood pass 2's stash step comes at tick
# 7,478, so the probe at about tick 5,500 finds the entry more than 4,096 ticks old.

VICTIM_STAMP_PERIOD = 48
VICTIM_STAMP_STEP = 398
VICTIM_STAMP_AFTER = 2
VICTIM_STAMP_PROBE = 5500


def run_victim_stamp():
    run = Run("victim_stamp", 4601, "misses")
    traffic = Traffic(run)
    budgets = Budgets(run, traffic)
    flood_settings(run)
    table = run.block.table

    # Fill the pair, both buckets at 0 bytes
    group = pair_group(*FULL_FLOOD_BANKS)
    members, newcomer = group[:2 * model.SLOTS], group[2 * model.SLOTS]
    stamped = members[0]
    a, _, _, b = model.budget_hash(stamped, model.DEFAULT_SEED)
    charged = traffic.now(run.free + model.CYCLE_BUDGET_NOW)
    fill_pair(run, budgets, members)
    if table.source(stamped).place != (0, a, table.victim_counter):
        raise ValueError("%s: the stamped source is not in the victim slot of bucket a" % run.name)
    if table.stash_count() != 0:
        raise ValueError("%s: the stash is not empty before the insert" % run.name)
    print("%s: pair %02x and %02x full, stamped source charged at tick %d" % (run.name, a, b, charged), flush=True)

    # Flood, one free cycle a period, with the insert after the free cycle of the step's read
    flooders = full_flood_sources(run.random, [(a, b)])
    insert_cycle = VICTIM_STAMP_PERIOD * (VICTIM_STAMP_STEP + 1) - 1 + VICTIM_STAMP_AFTER
    inserted = False
    cycle = 0
    while traffic.now(run.free + model.CYCLE_BUDGET_NOW) < charged + VICTIM_STAMP_PROBE:
        if cycle % VICTIM_STAMP_PERIOD == VICTIM_STAMP_PERIOD - 1:
            run.idle(1)
        elif cycle == insert_cycle:
            if budgets.reflection(newcomer, 64).outcome != 0:
                raise ValueError("%s: the newcomer is not forwarded" % run.name)
            if table.source(newcomer).place != (0, a, 0) or table.source(stamped).place != ("stash", 0):
                raise ValueError("%s: the newcomer did not move the stamped source to the stash" % run.name)
            inserted = True
            print("%s: insert at cycle %d, tick %d" % (run.name, run.free - 1, traffic.now(run.free - 1)),
                  flush=True)
        else:
            header = ethernet(0x0800) + ipv4_header(flooders[cycle % FLOOD_SOURCES], 100, fragment=185)
            run.send(header, 64)
        cycle += 1
    if not inserted:
        raise ValueError("%s: the flood ends without the insert" % run.name)

    # Later fragment of the stamped source
    print("%s: probe at cycle %d, tick %d" % (run.name, run.free, traffic.now(run.free)), flush=True)
    probe_refill(run, budgets, stamped)
    run.read(model.REG_COUNTER + 2 * model.COUNT_OVER_BUDGET, max(run.ring_next, run.free + 100))
    return run


# Listed misses, which the design is known to fail and the bench runs only when asked
MISSES = {
    "flood_held": run_flood_held,
    "stash_gap": run_stash_gap,
    "victim_stamp": run_victim_stamp,
}

# Flood cases, which make bench-floods runs
FLOODS = {
    "floods_no_room": run_floods_no_room,
    "floods_stash_moves": run_floods_stash_moves,
    "floods_slot_writes": run_floods_slot_writes,
    "floods_slot_writes_half": run_floods_slot_writes_half,
    "floods_slot3_writes": run_floods_slot3_writes,
    "flood_slot_writes": run_flood_slot_writes,
    "flood_stash_moves": run_flood_stash_moves,
    "no_room_repeats": run_no_room_repeats,
    "aging_parity": run_aging_parity,
}
FOLDERS = {"": RUNS, "misses": MISSES, "floods": FLOODS}


def selected(names):
    """The (folder, name) of every run asked for, or of all runs."""
    if not names:
        return [(folder, name) for folder, runs in FOLDERS.items() for name in runs]
    folders = {name: folder for folder, runs in FOLDERS.items() for name in runs}
    unknown = [name for name in names if name not in folders]
    if unknown:
        raise SystemExit("gen_cases: no run named %s" % ", ".join(unknown))
    return [(folders[name], name) for name in names]


def check(names):
    """Generate the cases into a scratch folder and compare them with the committed ones."""
    global CASE_DIR
    committed = CASE_DIR
    runs = selected(names)
    with tempfile.TemporaryDirectory() as scratch:
        CASE_DIR = scratch
        main(names)
        stale = []
        for folder, name in runs:
            relative = os.path.join(folder, name + ".hex")
            if not os.path.exists(os.path.join(committed, relative)):
                stale.append(relative)
                continue
            with open(os.path.join(scratch, relative), "rb") as fresh, \
                 open(os.path.join(committed, relative), "rb") as kept:
                if fresh.read() != kept.read():
                    stale.append(relative)
    for relative in stale:
        print("gen_cases: %s differs from what the model generates" % os.path.join(committed, relative))

    # Flag case files that no run writes, since make sim runs every one of them
    strays = []
    if not names:
        for folder, owners in FOLDERS.items():
            directory = os.path.join(committed, folder)
            files = os.listdir(directory) if os.path.isdir(directory) else []
            strays += sorted(os.path.join(folder, name) for name in files
                             if name.endswith(".hex") and name[:-4] not in owners)
    for relative in strays:
        print("gen_cases: %s is written by no run" % os.path.join(committed, relative))
    print("gen_cases: %d of %d case files current" % (len(runs) - len(stale), len(runs)))
    return not stale and not strays


def main(names):
    os.makedirs(CASE_DIR, exist_ok=True)
    total_cycles = 0
    total_bytes = 0
    for folder, name in selected(names):
        print("gen_cases: building %s" % os.path.join(folder, name), flush=True)
        run = FOLDERS[folder][name]()
        path, end = run.finish()
        size = os.path.getsize(path)
        total_cycles += end
        total_bytes += size
        stats = run.stats
        print("gen_cases: %s: %d cycles, %d packets (%d exact, %d dropped, %d open, %d with a budget request), "
              "%d records, %d bytes" % (name, end, stats["packets"], stats["exact"], stats["dropped"], stats["open"],
                                        stats["budget"], len(run.records), size), flush=True)
        if len(run.records) > BENCH_RECORDS:
            raise ValueError("%s: %d records, more than the testbench's %d" % (name, len(run.records),
                                                                                 BENCH_RECORDS))
    print("gen_cases: %d cycles and %d bytes in all" % (total_cycles, total_bytes))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--out"]:
        if len(arguments) < 2:
            sys.exit("gen_cases: --out needs a folder")
        CASE_DIR = os.path.abspath(arguments[1])
        arguments = arguments[2:]
    if arguments[:1] == ["--check"]:
        sys.exit(0 if check(arguments[1:]) else 1)
    main(arguments)
