#!/usr/bin/env python3
"""Lane testbench case generator"""

import argparse
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qpv_model as model  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# Record kinds, each record a 584-bit word
KIND_CONFIG = 0x01
KIND_BEAT = 0x02
KIND_IDLE = 0x03
KIND_EXPECT = 0x04
KIND_SECTION = 0x05
KIND_END = 0xFF
PAYLOAD_BITS = 576
RECORD_DIGITS = (PAYLOAD_BITS + 8) // 4

BEAT_BYTES = 64
RESULT_DELAY = 19
WINDOW_CYCLES = 6
WAIT_LIMIT = 3

# Row 0 of a case is 600 cycles after the core reset, where ready has risen at the latest
NOW_PHASE = 600
DRAIN = 40


def pack(fields):
    value = 0
    used = 0
    for field_value, width in fields:
        if field_value < 0 or field_value >> width:
            raise ValueError("field value %#x does not fit %d bits" % (field_value, width))
        value = (value << width) | field_value
        used += width
    if used > PAYLOAD_BITS:
        raise ValueError("record is %d bits long" % used)
    return value << (PAYLOAD_BITS - used)


# Packet headers

def ethernet(ethertype, vlan=None):
    header = bytes([0x02, 0, 0, 0, 0, 0x01, 0x02, 0, 0, 0, 0, 0x02])
    if vlan is not None:
        header += (0x8100).to_bytes(2, "big") + vlan.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def ipv4_header(source, total_length, protocol=17, fragment=0, more=False, options=b"", version=4):
    ihl = 5 + len(options) // 4
    flags = (0x2000 if more else 0) | fragment
    header = bytes([(version << 4) | ihl, 0]) + total_length.to_bytes(2, "big") + b"\x51\x56"
    header += flags.to_bytes(2, "big") + bytes([64, protocol, 0, 0])
    return header + (source & model.MASK32).to_bytes(4, "big") + bytes([198, 51, 100, 7]) + options


def ipv6_header(source, payload_length, next_header, version=6):
    header = bytes([version << 4, 0, 0, 0]) + payload_length.to_bytes(2, "big") + bytes([next_header, 64])
    return header + source.to_bytes(16, "big") + bytes.fromhex("20010db8000000000000000000000007")


def extension(next_header, size):
    return bytes([next_header, size // 8 - 1]) + bytes(size - 2)


def fragment_header(next_header, offset, more=True):
    return bytes([next_header, 0]) + ((offset << 3) | int(more)).to_bytes(2, "big") + b"\x00\x00\x51\x56"


def udp_header(source_port, destination_port):
    return source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big") + b"\x00\x40\x00\x00"


def varint(value, size):
    prefix = {1: 0, 2: 1, 4: 2, 8: 3}[size]
    return (value | (prefix << (8 * size - 2))).to_bytes(size, "big")


def make_token(config, address, port, issue, phase=0, tag_ok=True):
    token = bytearray([0x80 if phase else 0x00, 0x01]) + issue.to_bytes(4, "big") + bytes(8)
    tag = model.tag_bytes(config.key(phase), model.token_message(address, port, token))
    if not tag_ok:
        tag = bytes([tag[0] ^ 0x20]) + tag[1:]
    token[6:14] = tag
    return bytes(token)


def initial(dcid_length, scid_length, token=b"", token_length=None, length_size=1, first=0xC0):
    size = len(token) if token_length is None else token_length
    header = bytes([first]) + (1).to_bytes(4, "big")
    header += bytes([dcid_length]) + bytes(range(0x30, 0x30 + min(dcid_length, 20)))
    header += bytes([scid_length]) + bytes(range(0x60, 0x60 + min(scid_length, 20)))
    return header + varint(size, length_size) + token


def short_header(config, nonce, phase=0, tag_ok=True):
    tag = model.tag_bytes(config.key(phase), model.cid_message(nonce))
    if not tag_ok:
        tag = tag[:7] + bytes([tag[7] ^ 0x04])
    return bytes([0x41, 0x80 if phase else 0x00]) + bytes(nonce) + tag


def ipv4_source(a, b, c, d):
    return (0xFFFF << 32) | (a << 24) | (b << 16) | (c << 8) | d


def udp_frame(address, source_port, destination_port, quic, charged, vlan=None, fragment=0, more=False,
              extensions=b"", first_next=17, options=b""):
    """Headers up to the end of the QUIC header, with the charged length in the IP header."""
    if address >> 32 == 0xFFFF:
        header = ethernet(0x0800, vlan) + ipv4_header(address, charged, fragment=fragment, more=more,
                                                       options=options)
    else:
        header = ethernet(0x86DD, vlan) + ipv6_header(address, max(0, charged - 40), first_next) + extensions
    return header + udp_header(source_port, destination_port) + quic


# Streams

class Stream:
    """Bus cycles as the trunk register drives them, with the results that the lane owes."""

    def __init__(self, name, config, seed):
        self.name = name
        self.config = config
        self.random = random.Random(seed)
        self.records = []
        self.expects = []
        self.cycle = 0
        self.packets = 0
        self.sections = []
        self.last_start = None

    def now(self, cycle):
        return (cycle + NOW_PHASE) // 1000 & model.MASK32

    def section(self, title):
        self.sections.append(title)
        self.records.append((KIND_SECTION, pack([(len(self.sections), 32)])))

    def idle(self, count):
        if count > 0:
            self.records.append((KIND_IDLE, pack([(count, 32)])))
            self.cycle += count

    def idle_until(self, cycle):
        if cycle < self.cycle:
            raise ValueError("%s: cycle %d has passed (now at %d)" % (self.name, cycle, self.cycle))
        self.idle(cycle - self.cycle)

    def beat(self, valid, sop, eop, take, empty, data):
        self.records.append((KIND_BEAT, pack([(valid, 4), (sop, 4), (eop, 4), (take, 4), (empty, 8),
                                              (int.from_bytes(data, "big"), 512)])))
        self.cycle += 1

    def filler(self):
        self.beat(0, 0, 0, 0, 0, self.random.randbytes(BEAT_BYTES))

    def send(self, frame, take, gaps=(), cut=False):
        """Send a frame, with gaps[k] valid-low cycles after beat k, and owe its result when taken.

        With cut set, the last beat has no eop, so the next start beat ends the packet.
        """
        start = self.cycle
        beats = [frame[k:k + BEAT_BYTES] for k in range(0, len(frame), BEAT_BYTES)]
        arrivals = []
        for k, chunk in enumerate(beats):
            last = k == len(beats) - 1
            empty = BEAT_BYTES - len(chunk)
            data = chunk + self.random.randbytes(empty)
            arrivals.append(self.cycle - start)
            self.beat(1, int(k == 0), int(last and not cut), int(take and k == 0), empty, data)
            for _ in range(gaps[k] if k < len(gaps) else 0):
                self.filler()
        if not take:
            return None

        # Window as the lane takes it
        windows = []
        for strict in (True, False):
            taken = 0
            waits = 0
            for offset in range(WINDOW_CYCLES):
                if taken < len(arrivals) and arrivals[taken] == offset:
                    taken += 1
                    if taken == 3 or (taken == len(arrivals) and not cut):
                        break
                elif cut and taken == len(arrivals) and offset == self.cycle - start:
                    break
                else:
                    waits += 1
                    if strict and waits > WAIT_LIMIT:
                        break
            windows.append((taken, min(waits, WAIT_LIMIT)))
        taken, waited = windows[0]
        if windows[1] != windows[0]:
            # A beat in the last window cycle after four waits is read either way
            klass = {model.classify(frame[:count * BEAT_BYTES], self.config).klass for count, _ in windows}
            if len(klass) > 1 or windows[1][1] != waited:
                raise ValueError("%s: window of packet at cycle %d is not settled" % (self.name, start))
        self.owe(start, frame[:taken * BEAT_BYTES], waited)
        return waited

    def owe(self, start, window, waited):
        if self.last_start is not None and start - self.last_start < 3:
            raise ValueError("%s: taken start beats %d and %d are too close" % (self.name, self.last_start, start))
        self.last_start = start
        parsed = model.classify(window, self.config)
        check = model.lane_check(parsed, self.config, self.token_now(start, waited))
        due = start + RESULT_DELAY + waited
        if self.expects and self.expects[-1][0] >= due:
            raise ValueError("%s: results due out of order at cycle %d" % (self.name, due))
        self.packets += 1
        known = int(parsed.address != 0 or parsed.length != 0)
        self.expects.append((due, self.packets, parsed.klass, check, known, parsed.length, parsed.address, waited))

    def token_now(self, start, waited):
        return self.now(start + RESULT_DELAY - 1 + waited)

    def write(self, path, generator):
        config = self.config
        server = sum(port << (16 * j) for j, port in enumerate(config.server_ports))
        reflect = sum(port << (16 * j) for j, port in enumerate(config.reflect_ports))
        lines = ["// %s, case %s; do not edit" % (generator, self.name)]
        for number, title in enumerate(self.sections, 1):
            lines.append("// section %d: %s" % (number, title))
        words = [(KIND_CONFIG, pack([(config.key0, 128), (config.key1, 128), (server, 64), (reflect, 128),
                                     (config.nonce_len, 8), (config.lifetime, 32), (1000, 32),
                                     (NOW_PHASE, 32)]))]
        for due, packet, klass, check, known, length, address, waited in self.expects:
            words.append((KIND_EXPECT, pack([(due, 32), (packet, 32), (klass, 8), (check, 8), (known, 8),
                                             (length, 16), (address, 128), (waited, 8)])))
        words += self.records
        words.append((KIND_END, 0))
        lines += ["%0*x" % (RECORD_DIGITS, (kind << PAYLOAD_BITS) | payload) for kind, payload in words]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


# Packets

SERVER_PORT = 443
REFLECT_PORTS = (53, 123, 161, 389, 1900, 11211, 19, 17)


def random_source(rng):
    if rng.random() < 0.5:
        return ipv4_source(10, rng.randrange(256), rng.randrange(256), rng.randrange(1, 255))
    return (0x20010DB8 << 96) | rng.getrandbits(64) | (rng.randrange(1, 1 << 16) << 64)


def pad(header, rng, max_beats, least=60):
    """Fill a frame with payload to a random length that holds its headers."""
    top = max(len(header), min(max_beats * BEAT_BYTES, len(header) + 120))
    length = rng.randint(max(least, len(header)), max(least, top))
    return header + bytes(rng.randrange(256) for _ in range(length - len(header)))


def random_packet(stream, max_beats, cycle_hint):
    """A frame of a random kind, and the start cycle the token age was computed for."""
    rng = stream.random
    config = stream.config
    address = random_source(rng)
    port = rng.randrange(1024, 65536)
    vlan = rng.randrange(1, 4095) if rng.random() < 0.3 else None
    charged = rng.randrange(64, 1500)
    extensions = b""
    first_next = 17
    if address >> 32 != 0xFFFF and rng.random() < 0.3:
        first_next, extensions = 0, extension(60, 8 * rng.randint(1, 2)) + extension(17, 8)
    kind = rng.choice(["no_token", "token", "token", "short", "short", "other_long", "reflection", "other",
                       "later_fragment", "not_udp", "arp", "truncated", "wide_cid", "odd_token"])
    fragment = 0
    quic = b""
    destination = SERVER_PORT
    source_port = port
    if kind == "no_token":
        quic = initial(rng.randint(0, 20), rng.randint(0, 20), length_size=rng.choice([1, 2]))
    elif kind == "token":
        now = stream.now(cycle_hint + RESULT_DELAY - 1)
        age = rng.choice([rng.randrange(0, 1000), config.lifetime + 10 + rng.randrange(1000)])
        phase = rng.randint(0, 1)
        token = make_token(config, address, port, (now - age) & model.MASK32, phase, rng.random() < 0.8)
        quic = initial(rng.randint(0, 20), rng.randint(0, 20), token, length_size=rng.choice([1, 2]))
    elif kind == "odd_token":
        quic = initial(rng.randint(0, 8), rng.randint(0, 8), bytes(5), length_size=1)
    elif kind == "short":
        nonce = rng.randbytes(config.nonce_len)
        quic = short_header(config, nonce, rng.randint(0, 1), rng.random() < 0.7)
    elif kind == "other_long":
        quic = bytes([0xC0 | (rng.randint(1, 3) << 4)]) + rng.randbytes(8)
    elif kind == "reflection":
        destination = rng.randrange(1024, 65536)
        source_port = rng.choice(REFLECT_PORTS)
    elif kind == "other":
        destination = rng.randrange(1024, 65536)
    elif kind == "later_fragment":
        fragment = rng.randrange(1, 0x1FFF)
    elif kind == "wide_cid":
        quic = initial(rng.randint(21, 40), 4)

    if kind == "arp":
        return pad(ethernet(0x0806, vlan) + bytes(28), rng, max_beats)
    if kind == "not_udp":
        if address >> 32 == 0xFFFF:
            header = ethernet(0x0800, vlan) + ipv4_header(address, charged, protocol=6)
        else:
            header = ethernet(0x86DD, vlan) + ipv6_header(address, charged - 40, 6)
        return pad(header + bytes(20), rng, max_beats)
    if kind == "later_fragment" and address >> 32 != 0xFFFF:
        extensions, first_next = fragment_header(17, fragment), 44
        fragment = 0
    header = udp_frame(address, source_port, destination, quic, charged, vlan, fragment, bool(fragment),
                       extensions, first_next)
    if kind == "truncated":
        header = udp_frame(address, source_port, SERVER_PORT, initial(20, 20), charged, vlan)
        return header[:rng.randrange(len(header) - 30, len(header) - 1)]
    return pad(header, rng, max_beats)


def fault_window_packet(config, address, issue, vlan=0x064):
    """The 174-byte IPv6 Initial with a hop-by-hop header, whose headers end at byte 144."""
    token = make_token(config, address, 50123, issue)
    quic = initial(20, 20, token)
    header = udp_frame(address, 50123, SERVER_PORT, quic, 840, vlan, extensions=extension(17, 16), first_next=0)
    if len(header) != 144:
        raise ValueError("window packet headers end at byte %d" % len(header))
    return header + bytes((0xA0 + k) & 0xFF for k in range(174 - 144))


def rate_packet(address_low, charged):
    """A one-beat Initial without token from ::ffff:10.0.0.x."""
    header = udp_frame(ipv4_source(10, 0, 0, address_low), 50000 + address_low, SERVER_PORT, initial(8, 0), charged)
    return header + bytes(64 - len(header))


# Cases

def run_spacing(name, spacing, seed=11, count=240, rate_first=True):
    stream = Stream(name, model.Config(), seed)
    stream.idle(8)
    if rate_first:
        stream.section("three one-beat Initials without token, %d cycles apart" % spacing)
        for k in range(3):
            stream.idle_until(8 + spacing * k)
            stream.send(rate_packet(k, 100 + k), True)
    stream.section("%d mixed packets of up to three beats, %d cycles apart" % (count, spacing))
    base = stream.cycle + spacing
    for k in range(count):
        stream.idle_until(base + spacing * k)
        stream.send(random_packet(stream, min(spacing, 3), stream.cycle), True)
    stream.idle(DRAIN)
    return stream


def run_rate():
    return run_spacing("lane_rate", 3)


def run_spaced():
    return run_spacing("lane_spaced", 4)


def others(stream, count=3):
    """Start beats of packets that other lanes take."""
    for _ in range(count):
        stream.send(random_packet(stream, 2, stream.cycle), False)


def run_gaps():
    stream = Stream("lane_gaps", model.Config(), 23)
    config = stream.config
    stream.idle(8)
    patterns = [(), (1,), (2,), (3,), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (2, 1), (4,)]
    stream.section("174-byte IPv6 Initial with token, valid-low cycles among its first three beats")
    for number, gaps in enumerate(patterns):
        address = (0x20010DB8 << 96) | (0xA1 << 16) | number
        waited = min(WAIT_LIMIT, sum(gaps))
        issue = (stream.token_now(stream.cycle, waited) - 5) & model.MASK32
        stream.send(fault_window_packet(config, address, issue), True, gaps)
        others(stream)

    # Place each token age at a tick edge, so a lane that takes now a cycle early or late gets check 2
    stream.section("token age at a tick edge, with 0 to 3 valid-low cycles")
    for number, gaps in enumerate([(), (1,), (0, 2), (1, 2)]):
        waited = sum(gaps)
        for before_edge in (True, False):
            edge = ((stream.cycle + NOW_PHASE + RESULT_DELAY + 40) // 1000 + 1) * 1000 - NOW_PHASE
            sample = edge - 1 if before_edge else edge
            stream.idle_until(sample - (RESULT_DELAY - 1 + waited))
            now = stream.now(sample)
            issue = (now - config.lifetime) & model.MASK32 if before_edge else now
            address = (0x20010DB8 << 96) | (0xB2 << 16) | (number << 1) | int(before_edge)
            stream.send(fault_window_packet(config, address, issue), True, gaps)
            others(stream)

    stream.section("packets cut by the next start beat")
    frame = fault_window_packet(config, (0x20010DB8 << 96) | 0xC3, 0)
    for beats, gaps in [(1, ()), (1, (1,)), (2, (0, 2))]:
        stream.send(frame[:beats * BEAT_BYTES], True, gaps, cut=True)
        others(stream)

    stream.section("mixed packets with valid-low cycles, three other start beats between")
    for _ in range(160):
        gaps = [stream.random.choice([0, 0, 0, 1, 2, 3]) for _ in range(4)]
        while sum(gaps[:2]) > WAIT_LIMIT:
            gaps[stream.random.randrange(2)] = 0
        frame = random_packet(stream, 6, stream.cycle)
        stream.send(frame, True, gaps)
        others(stream)
    stream.idle(DRAIN)
    return stream


def run_bad():
    """A short spaced run with one expected class changed, which the bench must reject."""
    stream = run_spacing("lane_bad", 4, count=12)
    due, packet, klass, check, known, length, address, waited = stream.expects[5]
    stream.expects[5] = (due, packet, (klass + 1) % 8, check, known, length, address, waited)
    return stream


RUNS = {
    "lane_rate": run_rate,
    "lane_spaced": run_spaced,
    "lane_gaps": run_gaps,
    "lane_bad": run_bad,
}
GENERATOR = "generated by model/gen_lane_cases.py"


def write(folder, names):
    for name in names:
        stream = RUNS[name]()
        path = os.path.join(folder, name + ".mem")
        stream.write(path, GENERATOR)
        print("gen_lane_cases: %s: %d cycles, %d results, %d records" %
              (path, stream.cycle, len(stream.expects), len(stream.records)), flush=True)


def check(names):
    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        write(scratch, names)
        for name in names:
            committed = os.path.join(CASE_DIR, name + ".mem")
            with open(os.path.join(scratch, name + ".mem"), "rb") as fresh:
                if not os.path.exists(committed) or open(committed, "rb").read() != fresh.read():
                    stale.append(committed)
    for path in stale:
        print("gen_lane_cases: %s differs from what the model generates" % path)
    print("gen_lane_cases: %d of %d case files current" % (len(names) - len(stale), len(names)))
    return not stale


def main():
    parser = argparse.ArgumentParser(description="Write the lane testbench cases")
    parser.add_argument("--check", action="store_true", help="compare the committed cases with fresh ones")
    parser.add_argument("--out", default=CASE_DIR, help="folder for the case files")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    for name in arguments.names:
        if name not in RUNS:
            parser.error("no case %s" % name)
    names = arguments.names or list(RUNS)
    if arguments.check:
        sys.exit(0 if check(names) else 1)
    os.makedirs(arguments.out, exist_ok=True)
    write(arguments.out, names)


if __name__ == "__main__":
    main()
