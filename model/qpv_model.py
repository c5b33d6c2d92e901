"""pepino-qpv reference model"""

import math

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

# Packet classes
OTHER = 0
INITIAL_TOKEN = 1
INITIAL_NO_TOKEN = 2
SHORT = 3
OTHER_LONG = 4
REFLECTION = 5
LATER_FRAG = 6
MALFORMED = 7

CLASS_NAMES = ["OTHER", "INITIAL_TOKEN", "INITIAL_NO_TOKEN", "SHORT", "OTHER_LONG", "REFLECTION", "LATER_FRAG",
               "MALFORMED"]

# Lane check results
CHECK_PASS = 0
CHECK_TAG_FAIL = 1
CHECK_TOO_OLD = 2

# Budget replies
REASON_NONE = 0
REASON_OVER_BUDGET = 1
REASON_NO_ROOM = 2
REASON_NOT_VALIDATED = 3

# Verdict codes of the case file
VERDICT_PASS = 0
VERDICT_TAG_FAIL = 1
VERDICT_TOO_OLD = 2
VERDICT_OVER_BUDGET = 3
VERDICT_NO_ROOM = 4
VERDICT_NOT_VALIDATED = 5
VERDICT_MALFORMED = 6

# Counters
COUNT_PACKETS = 0
COUNT_PASSED = 1
COUNT_TAG_FAIL = 2
COUNT_TOO_OLD = 3
COUNT_OVER_BUDGET = 4
COUNT_NO_ROOM = 5
COUNT_NOT_VALIDATED = 6
COUNT_MALFORMED = 7
COUNTERS = 8

VERDICT_COUNTER = {
    VERDICT_PASS: COUNT_PASSED,
    VERDICT_TAG_FAIL: COUNT_TAG_FAIL,
    VERDICT_TOO_OLD: COUNT_TOO_OLD,
    VERDICT_OVER_BUDGET: COUNT_OVER_BUDGET,
    VERDICT_NO_ROOM: COUNT_NO_ROOM,
    VERDICT_NOT_VALIDATED: COUNT_NOT_VALIDATED,
    VERDICT_MALFORMED: COUNT_MALFORMED,
}

# Sizes
WINDOW = 192
WINDOW_BEATS = 3
WINDOW_CYCLES = 6
BUCKETS = 256
SLOTS = 4
STASH_ENTRIES = 8
TABLE_SLOTS = 2 * BUCKETS * SLOTS
TIMESTAMP_MODULO = 4096

# Pipeline cycles after the start beat's ingress cycle
CYCLE_TOKEN_NOW = 20
CYCLE_BUDGET_NOW = 29
CYCLE_VERDICT = 33
LATENCY = 34

# Reset and ready timing
CLEAR_CYCLES = 128
READY_EARLIEST = 259
READY_LATEST = 600


# SipHash-2-4

def rotl64(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK64


def sip_round(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK64
    v1 = rotl64(v1, 13)
    v1 ^= v0
    v0 = rotl64(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = rotl64(v3, 16)
    v3 ^= v2
    v0 = (v0 + v3) & MASK64
    v3 = rotl64(v3, 21)
    v3 ^= v0
    v2 = (v2 + v1) & MASK64
    v1 = rotl64(v1, 17)
    v1 ^= v2
    v2 = rotl64(v2, 32)
    return v0, v1, v2, v3


def siphash24(k0, k1, message):
    v0 = k0 ^ 0x736F6D6570736575
    v1 = k1 ^ 0x646F72616E646F6D
    v2 = k0 ^ 0x6C7967656E657261
    v3 = k1 ^ 0x7465646279746573

    # Pad the last word with the length byte
    tail = len(message) % 8
    body = len(message) - tail
    words = [int.from_bytes(message[i:i + 8], "little") for i in range(0, body, 8)]
    last = int.from_bytes(message[body:], "little") | ((len(message) & 0xFF) << 56)
    words.append(last)

    for word in words:
        v3 ^= word
        v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
        v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
        v0 ^= word

    v2 ^= 0xFF
    for _ in range(4):
        v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
    return v0 ^ v1 ^ v2 ^ v3


def siphash_key(key, message):
    """SipHash-2-4 under a 128-bit key register value (k0 = key[63:0], k1 = key[127:64])."""
    return siphash24(key & MASK64, key >> 64, message)


def token_message(address, source_port, token):
    return address.to_bytes(16, "big") + source_port.to_bytes(2, "big") + bytes(token[2:6]) + bytes(token[0:2])


def cid_message(nonce):
    return bytes(nonce) + bytes(24 - len(nonce))


def tag_bytes(key, message):
    return siphash_key(key, message).to_bytes(8, "little")


# Budget table hash

MASK128 = (1 << 128) - 1
MASK64 = (1 << 64) - 1


def rotl(value, count, width):
    mask = (1 << width) - 1
    return ((value << count) | (value >> (width - count))) & mask


def mix(value, width):
    return value ^ (rotl(value, 1, width) & rotl(value, 8, width)) ^ rotl(value, 2, width)


def partner_offset(fingerprint):
    high = (fingerprint >> 17) & 0x7F
    middle = (fingerprint >> 9) & 0x7F
    low = (fingerprint >> 1) & 0x7F
    return ((high ^ middle ^ low) << 1) | (fingerprint & 1)


def budget_hash(address, seed):
    """Return (a, f, g, b) for a 128-bit address under a 32-bit seed."""
    seed_low = seed & 0xFFFF
    seed_high = seed >> 16
    key = (seed << 96) | ((seed ^ 0x85EBCA6B) << 64) | (seed_low << 48) | (seed_high << 32) | (~seed & MASK32)
    mixed = address ^ key

    round1 = mix(mixed, 128)
    folded = (round1 >> 64) ^ rotl(round1 & MASK64, 23, 64)
    round2 = mix(folded, 64)
    digest = (round2 >> 25) ^ (((round2 & ((1 << 25) - 1)) << 14) | (round2 >> 50))

    a = (digest & 0xFF) ^ (digest >> 31)
    f = (((digest >> 8) & 0x7FFFFF) << 1) | 1
    g = partner_offset(f)
    return a, f, g, a ^ g


def other_bucket(bucket, fingerprint):
    return bucket ^ partner_offset(fingerprint)


# Configuration

DEFAULT_KEY0 = 0x0F0E0D0C0B0A09080706050403020100
DEFAULT_SEED = 0x9E3779B9

REG_ID = 0x00
REG_STATUS = 0x01
REG_COMMIT = 0x02
REG_SENSOR = 0x03
REG_KEY0 = 0x10
REG_KEY1 = 0x18
REG_SERVER_PORT = 0x20
REG_REFLECT_PORT = 0x28
REG_NONCE_LEN = 0x30
REG_TICK_CYCLES = 0x31
REG_LIFETIME_LO = 0x32
REG_LIFETIME_HI = 0x33
REG_RATE = 0x34
REG_CAP_LO = 0x35
REG_CAP_HI = 0x36
REG_AGE = 0x37
REG_SEED_LO = 0x38
REG_SEED_HI = 0x39
REG_CONTROL = 0x3A
REG_COUNTER = 0x40
REG_TABLE_ENTRIES = 0x50
REG_STASH_ENTRIES = 0x51

ID_VALUE = 0x5156


def default_shadows():
    """Shadow register reset values, by address."""
    shadows = {}
    for i in range(8):
        shadows[REG_KEY0 + i] = (DEFAULT_KEY0 >> (16 * i)) & MASK16
        shadows[REG_KEY1 + i] = 0
    for i, port in enumerate([443, 0, 0, 0]):
        shadows[REG_SERVER_PORT + i] = port
    for i, port in enumerate([53, 123, 161, 389, 1900, 11211, 19, 17]):
        shadows[REG_REFLECT_PORT + i] = port
    shadows[REG_NONCE_LEN] = 8
    shadows[REG_TICK_CYCLES] = 1000
    shadows[REG_LIFETIME_LO] = 30000000 & MASK16
    shadows[REG_LIFETIME_HI] = 30000000 >> 16
    shadows[REG_RATE] = 125
    shadows[REG_CAP_LO] = 65536 & MASK16
    shadows[REG_CAP_HI] = 65536 >> 16
    shadows[REG_AGE] = 0x000D
    shadows[REG_SEED_LO] = DEFAULT_SEED & MASK16
    shadows[REG_SEED_HI] = DEFAULT_SEED >> 16
    shadows[REG_CONTROL] = 0
    return shadows


SHADOW_WIDTH_MASK = {REG_NONCE_LEN: 0xF, REG_CAP_HI: 0xFF, REG_AGE: 0xFF, REG_CONTROL: 0x1}


class Config:
    """Core copy of the configuration, decoded from shadow register values."""

    def __init__(self, shadows=None):
        regs = shadows if shadows is not None else default_shadows()
        self.shadows = dict(regs)
        self.key0 = sum(regs[REG_KEY0 + i] << (16 * i) for i in range(8))
        self.key1 = sum(regs[REG_KEY1 + i] << (16 * i) for i in range(8))
        self.server_ports = [regs[REG_SERVER_PORT + i] for i in range(4)]
        self.reflect_ports = [regs[REG_REFLECT_PORT + i] for i in range(8)]
        self.nonce_len = regs[REG_NONCE_LEN] & 0xF
        self.tick_cycles = max(4, regs[REG_TICK_CYCLES])
        self.lifetime = regs[REG_LIFETIME_LO] | (regs[REG_LIFETIME_HI] << 16)
        self.rate = regs[REG_RATE]
        self.cap = regs[REG_CAP_LO] | ((regs[REG_CAP_HI] & 0xFF) << 16)
        self.age_unval = regs[REG_AGE] & 3
        self.age_val = (regs[REG_AGE] >> 2) & 3
        self.age_shift = (regs[REG_AGE] >> 4) & 0xF
        self.seed = regs[REG_SEED_LO] | (regs[REG_SEED_HI] << 16)
        self.drop_malformed = bool(regs[REG_CONTROL] & 1)

    def key(self, phase):
        return self.key1 if phase else self.key0

    def lane_fields(self):
        return (self.key0, self.key1, tuple(self.server_ports), tuple(self.reflect_ports), self.nonce_len,
                self.lifetime)


# Packet parsing

class Parsed:
    def __init__(self):
        self.klass = OTHER
        self.address = 0
        self.length = 0
        self.source_port = 0
        self.token = None
        self.dcid = None


class Malformed(Exception):
    pass


def beat_arrivals(length, gap_every=0):
    """Cycles after the start beat at which each beat arrives, with one valid-low cycle after every
    gap_every beats."""
    beats = max(1, (length + 63) // 64)
    if not gap_every:
        return list(range(beats))
    return [index + index // gap_every for index in range(beats)]


def lane_window(length, arrivals):
    """Bytes that the window takes and the least and most cycles that it waited for them.

    The window takes up to three beats in the start beat's cycle and the five after it. A window that
    closes short of its beats has waited for all of those cycles, which makes the wait inexact.
    """
    wanted = min(WINDOW_BEATS, len(arrivals))
    taken = 0
    while taken < wanted and arrivals[taken] < WINDOW_CYCLES:
        taken += 1
    window = min(length, 64 * taken)
    if taken == wanted:
        wait = arrivals[taken - 1] - (taken - 1)
        return window, (wait, wait)
    return window, (min(3, WINDOW_CYCLES - wanted), WINDOW_CYCLES - taken)


def classify(frame, config, window=WINDOW):
    """Classify a whole frame (bytes on the wire) as a lane does from the bytes its window took."""
    parsed = Parsed()
    limit = min(len(frame), WINDOW, window)

    def need(end):
        if end > limit:
            raise Malformed()

    try:
        parse_headers(frame, config, parsed, need)
    except Malformed:
        parsed.klass = MALFORMED
    return parsed


def parse_headers(frame, config, parsed, need):
    # Ethernet and one VLAN tag
    need(14)
    ethertype = int.from_bytes(frame[12:14], "big")
    offset = 14
    if ethertype == 0x8100:
        need(18)
        ethertype = int.from_bytes(frame[16:18], "big")
        offset = 18

    if ethertype == 0x0800:
        udp = parse_ipv4(frame, offset, parsed, need)
    elif ethertype == 0x86DD:
        udp = parse_ipv6(frame, offset, parsed, need)
    else:
        parsed.klass = OTHER
        return
    if udp is None:
        return

    # UDP
    need(udp + 8)
    source_port = int.from_bytes(frame[udp:udp + 2], "big")
    destination_port = int.from_bytes(frame[udp + 2:udp + 4], "big")
    parsed.source_port = source_port
    quic = udp + 8

    if destination_port != 0 and destination_port in config.server_ports:
        parse_quic(frame, quic, config, parsed, need)
    elif source_port != 0 and source_port in config.reflect_ports:
        parsed.klass = REFLECTION
    else:
        parsed.klass = OTHER


def parse_ipv4(frame, offset, parsed, need):
    need(offset + 20)
    version = frame[offset] >> 4
    ihl = frame[offset] & 0xF
    if version != 4 or ihl < 5:
        parsed.klass = OTHER
        return None
    header_end = offset + 4 * ihl
    need(header_end)

    parsed.length = int.from_bytes(frame[offset + 2:offset + 4], "big")
    parsed.address = (0xFFFF << 32) | int.from_bytes(frame[offset + 12:offset + 16], "big")
    fragment_offset = int.from_bytes(frame[offset + 6:offset + 8], "big") & 0x1FFF
    protocol = frame[offset + 9]
    if fragment_offset != 0:
        parsed.klass = LATER_FRAG
        return None
    if protocol != 17:
        parsed.klass = OTHER
        return None
    return header_end


IPV6_SKIPPED = (0, 43, 60)
IPV6_FRAGMENT = 44


def parse_ipv6(frame, offset, parsed, need):
    need(offset + 40)
    if frame[offset] >> 4 != 6:
        parsed.klass = OTHER
        return None
    payload_length = int.from_bytes(frame[offset + 4:offset + 6], "big")
    parsed.length = min(payload_length + 40, MASK16)
    parsed.address = int.from_bytes(frame[offset + 8:offset + 24], "big")
    next_header = frame[offset + 6]
    position = offset + 40

    # Walk the extension headers
    skipped = 0
    while next_header in IPV6_SKIPPED or next_header == IPV6_FRAGMENT:
        if skipped == 4:
            raise Malformed()
        skipped += 1
        if next_header == IPV6_FRAGMENT:
            need(position + 8)
            fragment_offset = int.from_bytes(frame[position + 2:position + 4], "big") >> 3
            if fragment_offset != 0:
                parsed.klass = LATER_FRAG
                return None
            next_header = frame[position]
            position += 8
        else:
            need(position + 2)
            size = (frame[position + 1] + 1) * 8
            need(position + size)
            next_header = frame[position]
            position += size

    if next_header != 17:
        parsed.klass = OTHER
        return None
    return position


def parse_quic(frame, quic, config, parsed, need):
    need(quic + 1)
    first = frame[quic]

    # Short header
    if not first & 0x80:
        dcid_end = quic + 1 + config.nonce_len + 9
        need(dcid_end)
        parsed.dcid = bytes(frame[quic + 1:dcid_end])
        parsed.klass = SHORT
        return

    # Other long headers need only their first byte
    if (first >> 4) & 3 != 0:
        parsed.klass = OTHER_LONG
        return

    # Initial up to the end of the SCID
    need(quic + 6)
    dcid_length = frame[quic + 5]
    if dcid_length > 20:
        raise Malformed()
    position = quic + 6 + dcid_length
    need(position + 1)
    scid_length = frame[position]
    if scid_length > 20:
        raise Malformed()
    position += 1 + scid_length
    need(position)

    # Initial token length and token
    need(position + 1)
    size = 1 << (frame[position] >> 6)
    need(position + size)
    token_length = int.from_bytes(frame[position:position + size], "big") & ((1 << (8 * size - 2)) - 1)
    position += size
    if token_length == 0:
        parsed.klass = INITIAL_NO_TOKEN
        return
    if token_length == 14:
        need(position + 14)
        parsed.token = bytes(frame[position:position + 14])
    parsed.klass = INITIAL_TOKEN


def lane_check(parsed, config, now):
    """Check result of a parsed packet, with now as held for the token age."""
    if parsed.klass == INITIAL_TOKEN:
        token = parsed.token
        if token is None:
            return CHECK_TAG_FAIL
        key = config.key(token[0] >> 7)
        expected = tag_bytes(key, token_message(parsed.address, parsed.source_port, token))
        if token[6:14] != expected:
            return CHECK_TAG_FAIL
        issue = int.from_bytes(token[2:6], "big")
        if (now - issue) & MASK32 > config.lifetime:
            return CHECK_TOO_OLD
        return CHECK_PASS

    if parsed.klass == SHORT:
        dcid = parsed.dcid
        nonce = dcid[1:1 + config.nonce_len]
        key = config.key(dcid[0] >> 7)
        if dcid[1 + config.nonce_len:9 + config.nonce_len] != tag_bytes(key, cid_message(nonce)):
            return CHECK_TAG_FAIL
        return CHECK_PASS

    return CHECK_PASS


class Request:
    """Budget request flags of one packet."""

    def __init__(self, insert=False, need_valid=False, set_valid=False):
        self.insert = insert
        self.need_valid = need_valid
        self.set_valid = set_valid

    def key(self):
        return (self.insert, self.need_valid, self.set_valid)


def budget_request_flags(klass):
    """Flags of the budget request of a class whose check passed, or None for no request."""
    if klass == INITIAL_TOKEN:
        return Request(insert=True, set_valid=True)
    if klass in (INITIAL_NO_TOKEN, REFLECTION):
        return Request(insert=True)
    if klass in (SHORT, OTHER_LONG):
        return Request(need_valid=True)
    if klass == LATER_FRAG:
        return Request()
    return None


# Budget entries

class Entry:
    """Contents of a stored entry. ts counts ticks without wrap, since the sweep keeps the 12-bit age exact."""

    __slots__ = ("budget", "ts", "validated", "charged", "charged_cycle")

    def __init__(self, budget, ts, validated, charged, charged_cycle):
        self.budget = budget
        self.ts = ts
        self.validated = validated
        self.charged = charged
        self.charged_cycle = charged_cycle

    def key(self):
        return (self.budget, self.ts, self.validated, self.charged, self.charged_cycle)

    def refilled(self, now, rate, cap):
        age = now - self.ts
        if age < 0:
            raise ValueError("request older than the entry")
        return min(self.budget + rate * age, cap)


def charge(entry, request, length, now, rate, cap, cycle=0):
    """Apply one request to an entry state (None = absent, insert place assumed). Returns (reason, state)."""
    if entry is None:
        if request.need_valid:
            return REASON_NOT_VALIDATED, None
        if not request.insert:
            return REASON_NONE, None
        entry = Entry(cap, now, request.set_valid, now, cycle)

    refilled = entry.refilled(now, rate, cap)
    if request.need_valid and not entry.validated:
        return REASON_NOT_VALIDATED, Entry(refilled, now, entry.validated, entry.charged, entry.charged_cycle)
    validated = entry.validated or request.set_valid
    if refilled >= length:
        return REASON_NONE, Entry(refilled - length, now, validated, now, cycle)
    return REASON_OVER_BUDGET, Entry(refilled, now, validated, now, cycle)


# Cuckoo table with stash

UNKNOWN = "unknown"
MAX_ALTERNATIVES = 6


class Source:
    """One table key (a, f) and the entry states it can be in."""

    def __init__(self, a, f, g):
        self.a = a
        self.f = f
        self.g = g
        self.b = a ^ g
        self.states = [None]
        self.place = None

    def certain(self):
        return self.states != UNKNOWN and len(self.states) == 1

    def present_for_sure(self):
        return self.states != UNKNOWN and all(state is not None for state in self.states)


# Placement follows the allocation order without background moves. Until the stash is first used it is the real
# placement. After that it only bounds it: every slot occupied here is occupied in the design, so the design's stash
# holds no more entries than this one while no insert has been left open.
class BudgetTable:

    def __init__(self, seed):
        self.seed = seed
        self.sources = {}
        self.ways = [[[None] * SLOTS for _ in range(BUCKETS)] for _ in range(2)]
        self.stash = [None] * STASH_ENTRIES
        self.victim_counter = 0
        self.stash_used = False
        self.open_insert = False
        self.settled = False
        self.freeing = (False, False)

    def source(self, address):
        a, f, g, _ = budget_hash(address, self.seed)
        key = (a, f)
        if key not in self.sources:
            self.sources[key] = Source(a, f, g)
        return self.sources[key]

    def occupied_slots(self):
        return sum(1 for way in self.ways for bucket in way for slot in bucket if slot is not None)

    def stash_count(self):
        return sum(1 for entry in self.stash if entry is not None)

    def certain_entries(self):
        return sum(1 for source in self.sources.values() if source.place is not None and source.present_for_sure())

    def replaceable(self, source, now, rate, cap):
        """True, False or None (open) for allocation rule 2."""
        if source.states == UNKNOWN:
            return None
        answers = set()
        for state in source.states:
            if state is None:
                answers.add(True)
            else:
                answers.add(not state.validated and state.refilled(now, rate, cap) == cap)
        return answers.pop() if len(answers) == 1 else None

    def any_replaceable(self, now, rate, cap):
        return any(self.replaceable(source, now, rate, cap) is not False
                   for source in self.sources.values() if source.place is not None)

    def counts_known(self):
        """True where the occupied slots and stash entries of the design equal this placement's."""
        return (self.settled or not self.stash_used) and not self.open_insert

    def closed_pair(self, source):
        """True when both buckets of a source's pair hold only sources of that pair."""
        for way, bucket in ((0, source.a), (1, source.b)):
            for holder in self.ways[way][bucket]:
                if holder is not None and (holder.a, holder.b) != (source.a, source.b):
                    return False
        return True

    def settle_stash(self):
        """Move stash entries into free slots of their pairs, as the kick-out does once it has had time.

        Only closed pairs are followed, since a move that evicts a member of another pair can go on
        through that pair's buckets. The placement is then true in counts only.
        """
        known = True
        for index, holder in enumerate(self.stash):
            if holder is None:
                continue
            if not self.closed_pair(holder):
                known = False
                continue
            for way, bucket in ((1, holder.b), (0, holder.a)):
                if None in self.ways[way][bucket]:
                    self.stash[index] = None
                    self.put(holder, (way, bucket, self.ways[way][bucket].index(None)))
                    break
        self.settled = known
        return known

    def allocate(self, source, now, rate, cap):
        """Find a place for an absent source. Returns True (placed), False (no room) or None (open)."""
        self.settled = False
        exact = not self.stash_used and not self.open_insert

        # Free slot in a, then b
        for way, bucket in ((0, source.a), (1, source.b)):
            for slot in range(SLOTS):
                if self.ways[way][bucket][slot] is None:
                    if exact or self.stash_count() < STASH_ENTRIES:
                        self.put(source, (way, bucket, slot))
                        return True
                    self.put(source, (way, bucket, slot))
                    self.open_insert = True
                    return None

        # Unvalidated entry at the cap, in a then b
        for way, bucket in ((0, source.a), (1, source.b)):
            for slot in range(SLOTS):
                holder = self.ways[way][bucket][slot]
                answer = self.replaceable(holder, now, rate, cap)
                if answer is None or (answer and not exact):
                    self.open_insert = True
                    return None
                if answer:
                    holder.place = None
                    holder.states = [None]
                    self.put(source, (way, bucket, slot))
                    return True
        if not exact and self.any_replaceable(now, rate, cap):
            self.open_insert = True
            return None

        # Victim slot in a moves to the stash
        if self.stash_count() < STASH_ENTRIES:
            if not exact and self.open_insert:
                return None
            slot = self.victim_counter
            self.victim_counter = (self.victim_counter + 1) & 3
            victim = self.ways[0][source.a][slot]
            index = self.stash.index(None)
            self.stash[index] = victim
            victim.place = ("stash", index)
            self.ways[0][source.a][slot] = None
            self.put(source, (0, source.a, slot))
            self.stash_used = True
            return True

        # Every place taken for sure only when all 2,056 entries are known to be stored
        if self.certain_entries() >= TABLE_SLOTS + STASH_ENTRIES:
            return False
        self.open_insert = True
        return None

    def put(self, source, place):
        way, bucket, slot = place
        self.ways[way][bucket][slot] = source
        source.place = place

    def forget(self, source):
        if source.place is None:
            return
        if source.place[0] == "stash":
            self.stash[source.place[1]] = None
        else:
            way, bucket, slot = source.place
            self.ways[way][bucket][slot] = None
        source.place = None


# Time base

class TimeBase:
    """now as a function of the cycle, counted from cycle z of the last core reset."""

    def __init__(self, tick_cycles=1000):
        self.segments = [(0, 0, tick_cycles)]

    def now(self, cycle):
        start, base, tick = self.segments[0]
        for segment in self.segments:
            if segment[0] <= cycle:
                start, base, tick = segment
        return base + (cycle - start) // tick

    def change_tick(self, earliest, latest, tick_cycles):
        """A new TICK_CYCLES whose commit lands between two cycles. It must not meet a divider wrap."""
        start, base, tick = self.segments[-1]
        if earliest < start:
            raise ValueError("tick change before the last one took effect")
        previous_wrap = start + ((earliest - start) // tick) * tick
        next_wrap = previous_wrap + tick
        if next_wrap <= latest + 2 or earliest <= previous_wrap + 2:
            raise ValueError("tick change window %d..%d meets a divider wrap" % (earliest, latest))
        self.segments.append((next_wrap, self.now(next_wrap), tick_cycles))
        return next_wrap


def reply_accepted(replies, header, data):
    """True when a returned frame matches one of the replies that the model allows."""
    return any(header == reply.header and (data & reply.mask) == (reply.data & reply.mask) for reply in replies)


# Whole block

# Clocks of the generated cases
# The ring runs at 100 MHz whatever the core clock, so every ring delay is counted in ring cycles and
# converted to core cycles at this ratio (12.5 at the 0.8 ns grade).
CLK_PERIOD_NS = 0.8
RING_PERIOD_NS = 10.0
RING_CYCLE = RING_PERIOD_NS / CLK_PERIOD_NS


def ring_cycles(count):
    """Whole core cycles that cover a number of ring cycles."""
    return math.ceil(count * RING_CYCLE)


# Margins around ring frames, in core cycles
# A commit lands through the core's request synchronizer after the node has served it, so its margin past the
# data word counts core cycles and does not scale with the ratio.
NODE_DELAY_CYCLES = ring_cycles(8)
COMMIT_LANDS = 100
COMMIT_BEFORE_DATA = 34
COMMIT_BUSY = ring_cycles(32)
COUNTER_READ_BEFORE = ring_cycles(5)
COUNTER_READ_AFTER = ring_cycles(17)
READY_MARGIN = ring_cycles(2)
READY_SURE = ring_cycles(4)

# Shortest time between two sweep visits of one bucket, and the longest pass, in ticks
PASS_TICKS_LEAST = 450
PASS_TICKS_MOST = 2048

# Core cycles from a change at the sensor's pins until SENSOR and STATUS[1] show it, and the latest that a
# read's header is decoded after it enters the node
SENSOR_SETTLE = ring_cycles(3)
HEADER_DECODE = ring_cycles(3)


class Outcome:
    def __init__(self, outcome, klass, verdict):
        self.outcome = outcome
        self.klass = klass
        self.verdict = verdict


class RingReply:
    def __init__(self, header, data, mask):
        self.header = header
        self.data = data
        self.mask = mask


class Block:
    """pepino_qpv at transaction level. Cycles count from cycle z of the last core reset."""

    def __init__(self):
        self.shadows = default_shadows()
        self.uncommitted = False
        self.commit_busy_until = -1
        self.commit_sure_until = -1
        self.ring_free = 0
        self.holding = None
        self.sensor_before = None
        self.sensor_after = None
        self.sensor_changed = None
        self.start_segment(Config(), ready_earliest=READY_EARLIEST, ready_latest=READY_LATEST)

    def start_segment(self, config, ready_earliest, ready_latest, seed=DEFAULT_SEED):
        self.config = config
        self.pending = None
        self.age_history = [(0, config.age_unval, config.age_val)]
        self.time = TimeBase(config.tick_cycles)
        self.table = BudgetTable(seed)
        self.ready_earliest = ready_earliest
        self.ready_latest = ready_latest
        self.counter_events = []
        self.table_events = []
        self.last_cycle = 0

    # Configuration in force

    def configs_at(self, cycle):
        if self.pending is not None:
            new, earliest, latest = self.pending
            if cycle > latest:
                self.config = new
                self.pending = None
            elif cycle >= earliest:
                return [self.config, new]
        return [self.config]

    def shortest_age_limit(self, since, until, validated):
        """The smallest nonzero age limit of the kind in force at some time in the interval, or 0."""
        shortest = 0
        for index, (start, unval, val) in enumerate(self.age_history):
            end = self.age_history[index + 1][0] if index + 1 < len(self.age_history) else None
            if end is not None and end <= since:
                continue
            if start > until:
                break
            limit = val if validated else unval
            if limit and (shortest == 0 or limit < shortest):
                shortest = limit
        return shortest

    # Packets

    def packet(self, t, frame, window=WINDOW, wait=(0, 0)):
        if t < self.last_cycle:
            raise ValueError("packets out of order")
        self.last_cycle = t
        parsed_default = classify(frame, self.config, window)

        # Discarded before ready
        if t < self.ready_earliest:
            return Outcome(1, parsed_default.klass, VERDICT_PASS)
        configs = self.configs_at(t)
        ready_open = t <= self.ready_latest + READY_MARGIN

        # Lane and request in each possible configuration and token time
        # The lane samples now as late as its window waited, so an inexact wait gives several token ages.
        tokens = sorted({self.time.now(t + CYCLE_TOKEN_NOW + late) for late in range(wait[0], wait[1] + 1)})
        now_budget = self.time.now(t + CYCLE_BUDGET_NOW)
        worlds = []
        for config in configs:
            parsed = classify(frame, config, window)
            for now_token in tokens:
                check = lane_check(parsed, config, now_token)
                request = budget_request_flags(parsed.klass) if check == CHECK_PASS else None
                worlds.append((config, parsed, check, request))

        requests = [world for world in worlds if world[3] is not None]
        source = self.table.source(requests[0][1].address) if requests else None
        if source is not None and any(self.table.source(world[1].address) is not source for world in requests):
            raise ValueError("address differs between configurations")

        if ready_open:
            if source is not None:
                source.states = UNKNOWN
                self.table.open_insert = True
            return Outcome(2, parsed_default.klass, VERDICT_PASS)

        # Budget results of every world and entry state
        results = []
        new_states = []
        placed = None
        if source is not None:
            states = self.possible_states(source, t, now_budget)
        for config, parsed, check, request in worlds:
            if check == CHECK_TAG_FAIL:
                results.append((True, VERDICT_TAG_FAIL))
                new_states.extend(states if source is not None else [])
                continue
            if check == CHECK_TOO_OLD:
                results.append((True, VERDICT_TOO_OLD))
                new_states.extend(states if source is not None else [])
                continue
            if request is None:
                if parsed.klass == MALFORMED and config.drop_malformed:
                    results.append((True, VERDICT_MALFORMED))
                else:
                    results.append((False, VERDICT_PASS))
                new_states.extend(states if source is not None else [])
                continue
            if states == UNKNOWN:
                results.append((None, VERDICT_PASS))
                continue
            for state in states:
                if state is None and request.insert:
                    if placed is None:
                        placed = self.place(source, now_budget, config)
                    if placed is False or placed == "open":
                        results.append((True, VERDICT_NO_ROOM))
                        new_states.append(None)
                        if placed is False:
                            continue
                reason, after = charge(state, request, parsed.length, now_budget, config.rate, config.cap, t)
                verdict = {REASON_NONE: VERDICT_PASS, REASON_OVER_BUDGET: VERDICT_OVER_BUDGET,
                           REASON_NOT_VALIDATED: VERDICT_NOT_VALIDATED}[reason]
                results.append((verdict != VERDICT_PASS, verdict))
                new_states.append(after)

        # Entry states afterwards
        if source is not None:
            if states == UNKNOWN or any(result[0] is None for result in results):
                source.states = UNKNOWN
            else:
                unique = {}
                for state in new_states:
                    unique[state.key() if state is not None else None] = state
                source.states = list(unique.values()) if len(unique) <= MAX_ALTERNATIVES else UNKNOWN
            self.table_events.append(t + CYCLE_BUDGET_NOW)

        drops = set(result[0] for result in results)
        outcome = 2 if len(drops) != 1 or None in drops else (1 if drops.pop() else 0)
        verdict = results[0][1]
        self.count(t, [result[1] for result in results], [world[1].klass for world in worlds],
                   any(result[0] is None for result in results))
        return Outcome(outcome, worlds[0][1].klass, verdict)

    def settle_background(self, cycle):
        """Apply the background work that is sure after a quiet time: entries aged out and kick-out moves.

        An entry at its age limit L with aging passes every 2^AGE_SHIFT passes is freed within
        L * 2^AGE_SHIFT + 1 passes of its last charge. A stash entry's move count restarts within the
        next pass, and its moves then run without waiting for the sweep. Each pass takes at most
        PASS_TICKS_MOST ticks. Returns True when the table's counts are known afterwards.
        """
        if self.pending is not None:
            raise ValueError("background settled while a commit may land")
        config = self.config
        now = self.time.now(cycle)
        last_event = max(self.table_events, default=0)
        if any(start > last_event for start, _, _ in self.age_history):
            raise ValueError("age limits changed after the last request")
        table = self.table
        changed = self.time.now(last_event)
        for source in list(table.sources.values()):
            if source.place is None:
                continue
            if not source.certain() or source.states[0] is None:
                return False
            entry = source.states[0]
            limit = config.age_val if entry.validated else config.age_unval
            if limit == 0:
                continue
            freed_by = entry.charged + (limit * (1 << config.age_shift) + 1) * PASS_TICKS_MOST
            if now < freed_by:
                raise ValueError("entry of bucket %02x may or may not be aged out at cycle %d" % (source.a, cycle))
            table.forget(source)
            source.states = [None]
            changed = max(changed, freed_by)
        if any(holder is not None for holder in table.stash) and now < changed + 2 * PASS_TICKS_MOST:
            raise ValueError("kick-out moves may still be due at cycle %d" % cycle)
        return table.settle_stash()

    def possible_states(self, source, t, now):
        """States of a source, with the absent state added where the sweep may have freed it."""
        if source.states == UNKNOWN:
            return UNKNOWN
        states = list(source.states)
        for state in source.states:
            if state is None:
                continue
            limit = self.shortest_age_limit(state.charged_cycle, t, state.validated)
            if limit == 0 or now - state.charged < (limit - 1) * PASS_TICKS_LEAST:
                continue
            if None not in states:
                states.append(None)
        return states

    def place(self, source, now, config):
        """Allocation for an insert of an absent source: True, False or 'open'."""
        table = self.table
        if source.place is not None:

            # Freed by the sweep here, still held in the placement: the insert needs a free slot of its pair
            free = sum(1 for way, bucket in ((0, source.a), (1, source.b))
                       for slot in table.ways[way][bucket] if slot is None)
            return True if free > 0 else "open"
        answer = table.allocate(source, now, config.rate, config.cap)
        if answer is None:
            return "open"
        return answer

    # Counters

    def count(self, t, verdicts, classes, open_outcome):
        events = self.counter_events
        events.append((t, COUNT_PACKETS, 1, 1))
        at = t + CYCLE_VERDICT
        for counter in range(COUNT_PASSED, COUNT_MALFORMED):
            hits = [VERDICT_COUNTER[verdict] == counter for verdict in verdicts]
            if open_outcome and counter in (COUNT_PASSED, COUNT_OVER_BUDGET, COUNT_NO_ROOM, COUNT_NOT_VALIDATED):
                hits.append(False)
                hits.append(True)
            if any(hits):
                events.append((at, counter, 1 if all(hits) else 0, 1))
        malformed = [klass == MALFORMED for klass in classes]
        if any(malformed):
            events.append((at, COUNT_MALFORMED, 1 if all(malformed) else 0, 1))

    def counter_range(self, counter, cycle):
        low = high = 0
        for at, number, least, most in self.counter_events:
            if number != counter:
                continue
            if at < cycle - COUNTER_READ_BEFORE:
                low += least
                high += most
            elif at <= cycle + COUNTER_READ_AFTER:
                high += most
        return low, high

    # Ring

    def ring_timing(self, cycle):
        """Cycles at which a frame's header enters ring_in (latest) and its data word leaves ring_out."""
        header_in = max(cycle + ring_cycles(1), self.ring_free)
        self.ring_free = header_in + ring_cycles(2)
        data_in = header_in + ring_cycles(1)
        return header_in, data_in, data_in + NODE_DELAY_CYCLES

    def ready_state(self, cycle):
        """True, False or None for core ready as the ring sees it."""
        if cycle < self.ready_earliest:
            return False
        if cycle > self.ready_latest + READY_SURE:
            return True
        return None

    def ring(self, cycle, header, data):
        header_in, data_in, data_out = self.ring_timing(cycle)
        self.last_header_in = header_in
        op = header >> 14
        done = (header >> 13) & 1
        hop = (header >> 8) & 0xF
        address = header & 0xFF

        if done or op >= 2:
            return RingReply(header, data, MASK16)
        if hop != 0:
            return RingReply(header - 0x100, data, MASK16)

        served = header | 0x2000
        failed = served | 0x1000
        if op == 0:
            return self.ring_read(cycle, address, served, failed, data_out)
        return self.ring_write(cycle, address, data, served, failed, data_in, data_out)

    def ring_read(self, cycle, address, served, failed, data_out):
        if address in self.shadows:
            return RingReply(served, self.shadows[address], MASK16)
        if address == REG_ID:
            return RingReply(served, ID_VALUE, MASK16)
        if address == REG_COMMIT:
            return RingReply(served, 0, MASK16)
        if address == REG_SENSOR:
            code = self.sensor_seen(cycle, 0)
            return RingReply(served, 0, 0) if code is None else RingReply(served, code, 0x3FF)
        if address == REG_STATUS:
            return self.status_read(cycle, served)

        core = REG_COUNTER <= address < REG_COUNTER + 2 * COUNTERS or address in (REG_TABLE_ENTRIES,
                                                                                   REG_STASH_ENTRIES)
        if not core:
            return RingReply(served, 0, MASK16)
        ready = self.ready_state(cycle)
        if ready is None:
            raise ValueError("core read at cycle %d while ready is open" % cycle)
        if not ready:
            if address < REG_TABLE_ENTRIES and (address - REG_COUNTER) % 2 == 0:
                self.holding = None
            return RingReply(failed, 0, MASK16)

        if address == REG_TABLE_ENTRIES or address == REG_STASH_ENTRIES:
            return self.table_read(cycle, address, served)
        counter = (address - REG_COUNTER) // 2
        if (address - REG_COUNTER) % 2 == 0:
            low, high = self.counter_range(counter, cycle)
            self.holding = (low, high)
            exact = low == high
            return RingReply(served, low & MASK16 if exact else 0, MASK16 if exact else 0)
        if self.holding is None:
            return RingReply(served, 0, 0)
        low, high = self.holding
        exact = (low >> 16) == (high >> 16)
        return RingReply(served, (low >> 16) if exact else 0, MASK16 if exact else 0)

    def overlapped_read(self, cycle, address, taken):
        """Replies that a core read may give when a core reset overlaps its handshake.

        taken is True when the core took the request before the reset, False when it could only take it
        after, and None where that is open. Call this before core_reset. The read returns one whole value,
        as the core took it, or fails with error set and data 0. The holding register is left open.
        """
        header = address & 0xFF
        served = header | 0x2000
        failed = served | 0x1000
        replies = []
        if taken is not False:
            before = self.ring(cycle, header, 0)
            if before.header != served:
                raise ValueError("core read at cycle %d fails before the reset" % cycle)
            replies.append(before)
        if taken is not True:
            replies.append(RingReply(served, 0, MASK16))
        replies.append(RingReply(failed, 0, MASK16))
        self.holding = None
        return replies

    def table_read(self, cycle, address, served):
        table = self.table
        quiet = all(not (cycle - COUNTER_READ_BEFORE <= at <= cycle + COUNTER_READ_AFTER)
                    for at in self.table_events)
        certain = table.certain_entries()
        full = certain >= TABLE_SLOTS + STASH_ENTRIES
        exact = quiet and (full or (table.counts_known() and
                                    all(source.present_for_sure() or source.place is None
                                        for source in table.sources.values())))
        if address == REG_TABLE_ENTRIES:
            value = TABLE_SLOTS if full else table.occupied_slots()
        else:
            value = STASH_ENTRIES if full else table.stash_count()
        return RingReply(served, value if exact else 0, MASK16 if exact else 0)

    def status_read(self, cycle, served):
        value = 0
        mask = 0xFFF0
        ready = self.ready_state(cycle)
        if ready is not None:
            mask |= 0x1
            value |= 1 if ready else 0
        if cycle > self.commit_busy_until:
            mask |= 0xC
            value |= 0x4 if self.uncommitted else 0
        alarm = self.sensor_seen(cycle, 1)
        if alarm is not None:
            mask |= 0x2
            value |= alarm << 1
        return RingReply(served, value, mask)

    # Sensor

    def sensor(self, cycle, code, alarm):
        """New code and alarm at the sensor's pins from a cycle on."""
        self.sensor_before = self.sensor_after
        self.sensor_after = (code, alarm)
        self.sensor_changed = cycle

    def sensor_seen(self, cycle, field):
        """Code (field 0) or alarm (field 1) that a read entering at a cycle sees, or None where it is open."""
        if self.sensor_after is None:
            return None
        if self.sensor_changed is None or cycle >= self.sensor_changed + SENSOR_SETTLE:
            return self.sensor_after[field]
        if self.last_header_in + HEADER_DECODE < self.sensor_changed and self.sensor_before is not None:
            return self.sensor_before[field]
        return None

    def ring_write(self, cycle, address, data, served, failed, data_in, data_out):
        if self.last_header_in <= self.commit_sure_until:
            return RingReply(failed, data, MASK16)
        if cycle <= self.commit_busy_until:
            raise ValueError("ring write at cycle %d while a commit may be in flight" % cycle)

        if address == REG_COMMIT:
            ready = self.ready_state(cycle)
            if ready is None:
                raise ValueError("commit at cycle %d while ready is open" % cycle)
            if not ready:
                return RingReply(failed, data, MASK16)
            self.commit(Config(self.shadows), cycle - COMMIT_BEFORE_DATA, data_out + COMMIT_LANDS)
            self.commit_busy_until = data_out + COMMIT_BUSY
            self.commit_sure_until = data_in + ring_cycles(3)
            self.uncommitted = False
            return RingReply(served, data, MASK16)

        if address in self.shadows:
            self.shadows[address] = data & SHADOW_WIDTH_MASK.get(address, MASK16)
            self.uncommitted = True
        return RingReply(served, data, MASK16)

    def commit(self, new, earliest, latest):
        if earliest <= self.last_cycle:
            raise ValueError("commit window from %d meets packets already judged up to %d" % (earliest,
                                                                                          self.last_cycle))
        self.configs_at(earliest)
        if self.pending is not None:
            raise ValueError("commit while the last one may still land")
        old = self.config
        if new.tick_cycles != old.tick_cycles:
            self.time.change_tick(earliest, latest + CYCLE_BUDGET_NOW, new.tick_cycles)
        if (new.rate, new.cap) != (old.rate, old.cap):
            for source in self.table.sources.values():
                if source.states != UNKNOWN and any(state is not None and state.budget < min(old.cap, new.cap)
                                                    for state in source.states):
                    if new.cap < old.cap and new.rate == old.rate:
                        continue
                    source.states = UNKNOWN
        self.age_history.append((earliest, old.age_unval | new.age_unval, old.age_val | new.age_val))
        self.age_history.append((latest, new.age_unval, new.age_val))
        self.pending = (new, earliest, latest)

    # Resets

    def core_reset(self):
        """Core reset. Later cycles count from the new cycle z."""
        if self.pending is not None or self.commit_busy_until >= self.last_cycle - 400:
            self.pending = None
        config = Config() if self.uncommitted else Config(self.shadows)
        if config.tick_cycles != 1000:
            raise ValueError("a reload with another TICK_CYCLES leaves the time base open")

        # Hash with the seed committed before the reset, which the reload carries
        seed = config.seed
        committed = {self.config.seed} | ({self.pending[0].seed} if self.pending is not None else set())
        if self.uncommitted and committed != {seed}:
            raise ValueError("a core reset with uncommitted writes leaves the table seed open")
        self.commit_busy_until = -1
        self.commit_sure_until = -1
        self.ring_free = 0
        self.sensor_changed = None
        self.start_segment(config, ready_earliest=READY_EARLIEST, ready_latest=READY_LATEST, seed=seed)
        if not self.uncommitted:
            self.age_history = [(0, Config().age_unval | config.age_unval, Config().age_val | config.age_val),
                                (READY_LATEST, config.age_unval, config.age_val)]

    def ring_reset(self, release=None):
        """Ring reset, released at a cycle from which the sensor is sampled again."""
        if self.pending is not None:
            raise ValueError("ring reset while a commit may still land")
        self.shadows = default_shadows()
        self.uncommitted = False
        self.holding = None
        if self.sensor_after is not None:
            self.sensor(release, *self.sensor_after)
            self.sensor_before = None
