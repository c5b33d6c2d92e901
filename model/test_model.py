"""Reference model self-tests"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as cases  # noqa: E402
import qpv_model as model  # noqa: E402


def hand_ipv4_udp(source, source_port, destination_port, quic, frame_length=64):
    """An Ethernet, IPv4 and UDP frame assembled byte by byte, without the generator's builders."""
    frame = bytearray(frame_length)
    frame[0:6] = b"\x02\x00\x00\x00\x00\x01"
    frame[6:12] = b"\x02\x00\x00\x00\x00\x02"
    frame[12:14] = b"\x08\x00"
    frame[14] = 0x45
    frame[16:18] = (frame_length - 14).to_bytes(2, "big")
    frame[22] = 64
    frame[23] = 17
    frame[26:30] = bytes(source)
    frame[30:34] = bytes([198, 51, 100, 1])
    frame[34:36] = source_port.to_bytes(2, "big")
    frame[36:38] = destination_port.to_bytes(2, "big")
    frame[42:42 + len(quic)] = quic
    return bytes(frame)


class SipHashTest(unittest.TestCase):

    def test_paper_vector(self):
        # Key 00..0f, message 00..0e, from the SipHash paper
        k0 = 0x0706050403020100
        k1 = 0x0F0E0D0C0B0A0908
        self.assertEqual(model.siphash24(k0, k1, bytes(range(15))), 0xA129CA6149BE45E5)

    def test_default_key_is_paper_key(self):
        self.assertEqual(model.siphash_key(model.DEFAULT_KEY0, bytes(range(15))), 0xA129CA6149BE45E5)

    def test_empty_message(self):
        # First entry of the reference implementation's vector table
        self.assertEqual(model.siphash_key(model.DEFAULT_KEY0, b""), 0x726FDB47DD0E0E31)


class HashTest(unittest.TestCase):

    def test_vectors(self):
        expected = {
            0: (0xB5, 0xE3BBED, 0xB5, 0x00),
            cases.ipv4_address(192, 0, 2, 1): (0x00, 0xA65625, 0xD5, 0xD5),
            (0x20010DB8 << 96) | 1: (0x95, 0xDF4991, 0x07, 0x92),
        }
        for address, result in expected.items():
            self.assertEqual(model.budget_hash(address, model.DEFAULT_SEED), result)

    def test_other_bucket(self):
        for address in range(1, 2000, 37):
            a, f, g, b = model.budget_hash(address << 40, 0x1234)
            self.assertNotEqual(a, b)
            self.assertNotEqual(f, 0)
            self.assertEqual(model.other_bucket(a, f), b)
            self.assertEqual(model.other_bucket(b, f), a)


class ClassifyTest(unittest.TestCase):

    def setUp(self):
        self.config = model.Config()

    def classify(self, frame):
        return model.classify(frame, self.config)

    def test_short_header_by_hand(self):
        nonce = bytes(range(1, 9))
        tag = model.siphash_key(model.DEFAULT_KEY0, nonce + bytes(16)).to_bytes(8, "little")
        frame = hand_ipv4_udp([192, 0, 2, 9], 50000, 443, b"\x40\x00" + nonce + tag)
        parsed = self.classify(frame)
        self.assertEqual(parsed.klass, model.SHORT)
        self.assertEqual(parsed.address, 0xFFFFC0000209)
        self.assertEqual(parsed.length, 50)
        self.assertEqual(model.lane_check(parsed, self.config, 0), model.CHECK_PASS)

        # Flip one tag bit
        broken = bytearray(frame)
        broken[59] ^= 0x01
        self.assertEqual(model.lane_check(self.classify(bytes(broken)), self.config, 0), model.CHECK_TAG_FAIL)

    def test_short_header_cut_by_frame_end(self):
        frame = hand_ipv4_udp([192, 0, 2, 9], 50000, 443, b"\x40\x00" + bytes(16))[:59]
        self.assertEqual(self.classify(frame).klass, model.MALFORMED)

    def test_reflection_by_hand(self):
        frame = hand_ipv4_udp([203, 0, 113, 5], 53, 33333, b"")
        self.assertEqual(self.classify(frame).klass, model.REFLECTION)

    def test_server_port_wins_over_reflection(self):
        frame = hand_ipv4_udp([203, 0, 113, 5], 53, 443, b"\xc0\x00\x00\x00\x01\x00\x00\x00")
        self.assertEqual(self.classify(frame).klass, model.INITIAL_NO_TOKEN)

    def test_initial_token_checks(self):
        address = cases.ipv4_address(192, 0, 2, 10)
        token = cases.make_token(model.DEFAULT_KEY0, address, 40000, 100)
        frame = cases.udp_frame(address, 40000, 443, cases.initial(token, dcid=b""), 64)
        parsed = self.classify(frame)
        self.assertEqual(parsed.klass, model.INITIAL_TOKEN)
        self.assertEqual(model.lane_check(parsed, self.config, 150), model.CHECK_PASS)
        self.assertEqual(model.lane_check(parsed, self.config, 99), model.CHECK_TOO_OLD)
        self.assertEqual(model.lane_check(parsed, self.config, 100 + 30000001), model.CHECK_TOO_OLD)

        # Same token from another port
        other = cases.udp_frame(address, 40001, 443, cases.initial(token, dcid=b""), 64)
        self.assertEqual(model.lane_check(self.classify(other), self.config, 150), model.CHECK_TAG_FAIL)

    def test_token_of_other_length_fails(self):
        frame = cases.udp_frame(cases.ipv4_address(192, 0, 2, 11), 1, 443, cases.initial(bytes(10)), 128)
        parsed = self.classify(frame)
        self.assertEqual(parsed.klass, model.INITIAL_TOKEN)
        self.assertEqual(model.lane_check(parsed, self.config, 0), model.CHECK_TAG_FAIL)

    def test_long_header_types(self):
        address = (0x20010DB8 << 96) | 5
        handshake = cases.udp_frame(address, 1000, 443, cases.long_header(2), 128)
        self.assertEqual(self.classify(handshake).klass, model.OTHER_LONG)
        # Only an Initial is held to the connection ID lengths
        long_cid = cases.udp_frame(address, 1000, 443, cases.long_header(2, bytes(21)), 128)
        self.assertEqual(self.classify(long_cid).klass, model.OTHER_LONG)
        long_initial = cases.udp_frame(address, 1000, 443, cases.long_header(0, bytes(21)), 128)
        self.assertEqual(self.classify(long_initial).klass, model.MALFORMED)

    def test_fragments(self):
        address = cases.ipv4_address(198, 51, 100, 20)
        first = cases.udp_frame(address, 53, 999, b"", 600, more_fragments=True)
        self.assertEqual(self.classify(first).klass, model.REFLECTION)
        later = cases.ethernet(0x0800) + cases.ipv4_header(address, 586, fragment=74)
        self.assertEqual(self.classify(later + bytes(600 - len(later))).klass, model.LATER_FRAG)

    def test_ipv6_extension_headers(self):
        address = (0x20010DB8 << 96) | 6
        chain = cases.extension(43) + cases.extension(60, 16) + cases.fragment_header(17, 0)
        frame = cases.udp_frame(address, 123, 999, b"", 300, ipv6_extensions=chain, ipv6_first_next=0)
        parsed = self.classify(frame)
        self.assertEqual(parsed.klass, model.REFLECTION)
        self.assertEqual(parsed.length, 300 - 14)

        five = cases.extension(0) + cases.extension(60) + cases.extension(43) + cases.extension(60) + \
            cases.extension(17)
        frame = cases.udp_frame(address, 123, 999, b"", 300, ipv6_extensions=five, ipv6_first_next=0)
        self.assertEqual(self.classify(frame).klass, model.MALFORMED)

    def test_vlan_and_other(self):
        address = cases.ipv4_address(198, 51, 100, 21)
        tagged = cases.udp_frame(address, 161, 999, b"", 100, vlan=12)
        self.assertEqual(self.classify(tagged).klass, model.REFLECTION)
        arp = cases.ethernet(0x0806) + bytes(50)
        self.assertEqual(self.classify(arp).klass, model.OTHER)


class BudgetTest(unittest.TestCase):

    def test_charge_and_refill(self):
        request = model.Request(insert=True)
        reason, entry = model.charge(None, request, 200, 10, 20, 300)
        self.assertEqual((reason, entry.budget), (model.REASON_NONE, 100))
        reason, entry = model.charge(entry, request, 200, 12, 20, 300)
        self.assertEqual((reason, entry.budget), (model.REASON_OVER_BUDGET, 140))
        reason, entry = model.charge(entry, request, 200, 20, 20, 300)
        self.assertEqual((reason, entry.budget), (model.REASON_NONE, 100))

    def test_need_valid(self):
        need = model.Request(need_valid=True)
        self.assertEqual(model.charge(None, need, 64, 0, 1, 100)[0], model.REASON_NOT_VALIDATED)
        reason, entry = model.charge(None, model.Request(insert=True), 64, 0, 1, 100)
        self.assertEqual(model.charge(entry, need, 10, 5, 1, 100)[0], model.REASON_NOT_VALIDATED)

    def test_victim_goes_to_stash(self):
        table = model.BudgetTable(model.DEFAULT_SEED)
        rng = cases.random.Random(5)
        addresses = cases.same_bucket_addresses(rng, model.DEFAULT_SEED, 9)
        for address in addresses[:4]:
            self.assertTrue(table.allocate(table.source(address), 0, 0, 100))
        source = table.source(addresses[4])
        self.assertTrue(table.allocate(source, 0, 0, 100))
        self.assertEqual(source.place[0], 1)
        self.assertEqual(table.stash_count(), 0)


class SensorTest(unittest.TestCase):

    def read(self, block, cycle, address):
        return block.ring(cycle, address, 0)

    def test_code_and_alarm_after_settling(self):
        block = model.Block()
        block.sensor(None, 0x155, 0)
        reply = self.read(block, 1000, model.REG_SENSOR)
        self.assertEqual((reply.data, reply.mask), (0x155, 0x3FF))

        # Open while the new code crosses, exact once it has
        block.sensor(2000, 0x2AA, 1)
        self.assertEqual(self.read(block, 1990, model.REG_SENSOR).mask, 0)
        reply = self.read(block, 2000 + model.SENSOR_SETTLE, model.REG_SENSOR)
        self.assertEqual((reply.data, reply.mask), (0x2AA, 0x3FF))
        reply = self.read(block, 2000 + model.SENSOR_SETTLE, model.REG_STATUS)
        self.assertEqual((reply.data & 0x2, reply.mask & 0x2), (0x2, 0x2))

    def test_ring_reset_resamples(self):
        block = model.Block()
        block.sensor(None, 0x155, 1)
        block.ring_reset(500)
        self.assertEqual(self.read(block, 510, model.REG_STATUS).mask & 0x2, 0)
        self.assertEqual(self.read(block, 500 + model.SENSOR_SETTLE, model.REG_STATUS).data & 0x2, 0x2)


class CopiesTest(unittest.TestCase):

    def test_copies_share_one_outcome(self):
        run = cases.Run("copies", 1)
        run.free = cases.FIRST_PACKET
        stranger = cases.ipv4_address(203, 0, 113, 50)
        header = cases.udp_frame(stranger, 40000, cases.SERVER_PORT, cases.long_header(2), 64)
        start = run.free
        run.send(header, 64, copies=9)
        self.assertEqual(run.free, start + 10)
        self.assertEqual(run.stats["dropped"], 10)
        word = run.records[-1].word
        self.assertEqual((word >> 1912) & 0xFFFF, 9)

    def test_copies_that_differ_are_refused(self):
        run = cases.Run("copies", 1)
        run.free = cases.FIRST_PACKET
        source = cases.ipv4_address(203, 0, 113, 51)

        # The insert passes, and the copies run out of budget
        header = cases.udp_frame(source, 53, 40000, b"", 64)
        header = header[:16] + (30000).to_bytes(2, "big") + header[18:]
        with self.assertRaises(ValueError):
            run.send(header, 64, copies=3)


class ControlTest(unittest.TestCase):

    def setUp(self):
        self.run = cases.Run("control", 1)
        self.run.free = cases.FIRST_PACKET
        self.frames = cases.malformed_frames(cases.ipv4_address(192, 0, 2, 60), 53000, model.DEFAULT_KEY0)

    def send_malformed(self):
        header, length = self.frames[-1]
        return self.run.send(header, length)

    def counted(self):
        return {counter for _, counter, least, _ in self.run.block.counter_events if least}

    def test_reset_value_and_read_back(self):
        block = self.run.block
        self.assertEqual(block.ring(1000, model.REG_CONTROL, 0).data, 0)
        block.ring(1100, 0x4000 | model.REG_CONTROL, 0xFFFE)
        self.assertEqual(block.ring(1200, model.REG_CONTROL, 0).data, 0)
        block.ring(1300, 0x4000 | model.REG_CONTROL, 0xFFFF)
        self.assertEqual(block.ring(1400, model.REG_CONTROL, 0).data, 1)
        self.assertEqual(block.ring(1500, model.REG_STATUS, 0).data & 0x4, 0x4)

    def test_clear_forwards_and_counts_passed(self):
        result = self.send_malformed()
        self.assertEqual((result.outcome, result.klass, result.verdict), (0, model.MALFORMED, model.VERDICT_PASS))
        self.assertEqual(self.counted(), {model.COUNT_PACKETS, model.COUNT_PASSED, model.COUNT_MALFORMED})

    def test_set_drops_and_skips_passed(self):
        self.run.free = self.run.configure([(model.REG_CONTROL, 1)])
        result = self.send_malformed()
        self.assertEqual((result.outcome, result.verdict), (1, model.VERDICT_MALFORMED))
        self.assertEqual(self.counted(), {model.COUNT_PACKETS, model.COUNT_MALFORMED})

    def test_commit_window_leaves_either(self):
        self.run.write(model.REG_CONTROL, 1)
        self.run.write(model.REG_COMMIT, 1, self.run.ring_next)
        self.run.free = self.run.block.pending[1]
        self.assertEqual(self.send_malformed().outcome, 2)

    def test_core_reset_after_write_skips_reload(self):
        block = self.run.block
        self.run.configure([(model.REG_CONTROL, 1)])
        block.configs_at(block.pending[2] + 1)
        block.core_reset()
        self.assertTrue(block.config.drop_malformed)
        block.ring(cases.FIRST_WRITE, 0x4000 | model.REG_CONTROL, 1)
        block.core_reset()
        self.assertFalse(block.config.drop_malformed)


class CaseBuilderTest(unittest.TestCase):

    def test_layout_places_udp_header(self):
        rng = cases.random.Random(7)
        config = model.Config()
        nonce = bytes(range(8))
        quic = cases.short_header(model.DEFAULT_KEY0, nonce)
        for udp in range(34, 166, 4):
            layout = cases.layout_at(rng, udp)
            address = cases.fresh_address(rng, layout.ipv6)
            frame = layout.header(address, 50000, cases.SERVER_PORT, quic)
            self.assertEqual(layout.udp_start(), udp)
            self.assertEqual(frame[udp:udp + 4], (50000).to_bytes(2, "big") + (443).to_bytes(2, "big"))
            parsed = model.classify(frame, config)
            self.assertEqual(parsed.klass, model.SHORT)
            self.assertEqual(model.lane_check(parsed, config, 0), model.CHECK_PASS)

    def test_bucket_groups_share_both_buckets(self):
        (first, second), _ = cases.bucket_groups(model.DEFAULT_SEED, [(9, 0, 1), (5, None, None)])
        for group, size in ((first, 9), (second, 5)):
            hashes = [model.budget_hash(address, model.DEFAULT_SEED) for address in group]
            self.assertEqual(len(group), size)
            self.assertEqual(len({(a, b) for a, _, _, b in hashes}), 1)
            self.assertEqual(len({f for _, f, _, _ in hashes}), size)
        a, _, _, b = model.budget_hash(first[0], model.DEFAULT_SEED)
        self.assertEqual((a >> 7, b >> 7), (0, 1))


class WindowTest(unittest.TestCase):

    def setUp(self):
        self.address = (0x20010DB8 << 96) | 0x174
        token = cases.make_token(model.DEFAULT_KEY0, self.address, 40000, 0)
        quic = cases.initial(token, dcid=bytes(20), scid=bytes(20))
        header = cases.deep_frame(self.address, 40000, cases.SERVER_PORT, quic, 174, 840, 1)
        self.headers = len(header)
        self.frame = cases.frame_bytes(header, 174, 1)

    def test_initial_ends_in_beat_two(self):
        parsed = model.classify(self.frame, model.Config())
        self.assertEqual((parsed.klass, parsed.length), (model.INITIAL_TOKEN, 840))
        self.assertEqual((self.headers, len(self.frame)), (144, 174))

    def test_gaps_among_first_beats(self):
        # Beats at cycles 0, 2 and 4 with a gap after each, and up to three cycles of gaps in all
        self.assertEqual(model.beat_arrivals(174, 1), [0, 2, 4])
        for arrivals, wait in (([0, 1, 2], 0), ([0, 2, 3], 1), ([0, 2, 4], 2), ([0, 4, 5], 3), ([0, 1, 5], 3)):
            window, waited = model.lane_window(174, arrivals)
            self.assertEqual((window, waited), (174, (wait, wait)))
            self.assertEqual(model.classify(self.frame[:window], model.Config()).klass, model.INITIAL_TOKEN)

    def test_window_closes_after_five_cycles(self):
        window, waited = model.lane_window(174, [0, 2, 6])
        self.assertEqual(window, 128)
        self.assertEqual(waited[0], 3)
        self.assertEqual(model.classify(self.frame, model.Config(), window).klass, model.MALFORMED)
        self.assertEqual(model.lane_window(64, [0]), (64, (0, 0)))
        self.assertEqual(model.lane_window(100, [0, 7])[0], 64)

    def test_gapped_packet_is_judged_at_fixed_latency(self):
        block = model.Block()
        result = block.packet(cases.FIRST_PACKET, self.frame, *model.lane_window(174, [0, 2, 4]))
        self.assertEqual((result.outcome, result.klass), (0, model.INITIAL_TOKEN))
        self.assertEqual(block.table_events[-1], cases.FIRST_PACKET + 29)
        self.assertIn((cases.FIRST_PACKET + 33, model.COUNT_PASSED, 1, 1), block.counter_events)

    def test_token_age_follows_the_wait(self):
        # With ticks of 4 cycles a wait of 3 cycles moves the token's now past a tick
        block = model.Block()
        block.time = model.TimeBase(4)
        t = 4000 - model.CYCLE_TOKEN_NOW - 2
        lifetime = block.time.now(t + model.CYCLE_TOKEN_NOW)
        block.config.lifetime = lifetime
        token = cases.make_token(model.DEFAULT_KEY0, self.address, 40000, 0)
        quic = cases.initial(token, dcid=bytes(20), scid=bytes(20))
        frame = cases.frame_bytes(cases.deep_frame(self.address, 40000, cases.SERVER_PORT, quic, 174, 840, 1), 174, 1)
        self.assertEqual(block.packet(t, frame, 174, (0, 0)).verdict, model.VERDICT_PASS)
        self.assertEqual(block.packet(t, frame, 174, (3, 3)).verdict, model.VERDICT_TOO_OLD)


class SeedTest(unittest.TestCase):

    def test_reset_hashes_with_committed_seed(self):
        run = cases.Run("seed", 3)
        run.free = cases.FIRST_WRITE
        landed = run.configure([(model.REG_SEED_LO, 0x4321), (model.REG_SEED_HI, 0x8765)])
        run.block.configs_at(landed)
        self.assertEqual(run.block.table.seed, model.DEFAULT_SEED)
        run.block.core_reset()
        self.assertEqual(run.block.table.seed, 0x87654321)

    def test_seed_open_after_uncommitted_write(self):
        run = cases.Run("seed", 3)
        run.free = cases.FIRST_WRITE
        landed = run.configure([(model.REG_SEED_LO, 0x4321)])
        run.block.configs_at(landed)
        run.write(model.REG_NONCE_LEN, 8, run.block.commit_busy_until + 1)
        with self.assertRaises(ValueError):
            run.block.core_reset()

    def test_collision_follows_seed(self):
        first, second = cases.hash_collision(cases.random.Random(4))
        for seed in (0x12345678, model.DEFAULT_SEED):
            x, y = first ^ cases.seed_key(seed), second ^ cases.seed_key(seed)
            self.assertEqual(model.budget_hash(x, seed)[:2], model.budget_hash(y, seed)[:2])


class KickOutTest(unittest.TestCase):

    def fill(self, run, unvalidated):
        budgets = cases.Budgets(run, cases.Traffic(run))
        (group,), _ = cases.bucket_groups(model.DEFAULT_SEED, [(9, None, None)])
        for index, address in enumerate(group):
            if index == unvalidated:
                budgets.send(address, 40000, cases.SERVER_PORT, cases.initial(b"", dcid=b""), 10)
            else:
                budgets.token(address, 40000)
            run.idle(12)

    def start(self, age):
        self.run = cases.Run("kick", 5)
        self.run.free = self.run.configure([(model.REG_TICK_CYCLES, 4), (model.REG_RATE, 0), (model.REG_AGE, age)])
        self.fill(self.run, 4)

    def test_stash_entry_moves_into_freed_slot(self):
        self.start(1)
        table = self.run.block.table
        self.assertEqual((table.occupied_slots(), table.stash_count()), (8, 1))
        self.assertEqual(self.run.block.table_read(self.run.free + 100, model.REG_STASH_ENTRIES, 0x2051).mask, 0)

        # Not before the unvalidated entry's two passes and the move's two more
        with self.assertRaises(ValueError):
            self.run.block.settle_background(self.run.free + 4 * 3 * model.PASS_TICKS_MOST)
        self.assertTrue(self.run.block.settle_background(self.run.free + 4 * 5 * model.PASS_TICKS_MOST))
        cycle = self.run.free + 4 * 5 * model.PASS_TICKS_MOST
        self.assertEqual(self.run.block.table_read(cycle, model.REG_TABLE_ENTRIES, 0x2050).data, 8)
        self.assertEqual(self.run.block.table_read(cycle, model.REG_STASH_ENTRIES, 0x2051).data, 0)

    def test_full_pair_keeps_its_stash_entry(self):
        self.start(0)
        cycle = self.run.free + 4 * 3 * model.PASS_TICKS_MOST
        self.assertTrue(self.run.block.settle_background(cycle))
        reply = self.run.block.table_read(cycle, model.REG_STASH_ENTRIES, 0x2051)
        self.assertEqual((reply.data, reply.mask), (1, model.MASK16))


class OverlappedReadTest(unittest.TestCase):

    def setUp(self):
        self.run = cases.Run("overlap", 6)
        traffic = cases.Traffic(self.run)
        self.run.free = cases.FIRST_PACKET
        for _ in range(5):
            traffic.other(64)
        self.cycle = self.run.free + 500

    def test_taken_read_returns_old_count_or_error(self):
        replies = self.run.block.overlapped_read(self.cycle, model.REG_COUNTER, True)
        self.assertTrue(model.reply_accepted(replies, 0x2040, 5))
        self.assertTrue(model.reply_accepted(replies, 0x3040, 0))

        # Neither the cleared count nor a value mixed from the two
        self.assertFalse(model.reply_accepted(replies, 0x2040, 0))
        self.assertFalse(model.reply_accepted(replies, 0x2040, 4))
        self.assertFalse(model.reply_accepted(replies, 0x3040, 5))
        self.assertIsNone(self.run.block.holding)

    def test_open_take_also_allows_cleared_count(self):
        replies = self.run.block.overlapped_read(self.cycle, model.REG_COUNTER, None)
        self.assertTrue(model.reply_accepted(replies, 0x2040, 0))
        self.assertTrue(model.reply_accepted(replies, 0x2040, 5))
        self.assertFalse(model.reply_accepted(replies, 0x2040, 1))

    def test_case_timing_fits_both_periods(self):
        run = self.run
        cycle, delay = cases.read_reset_slot(run, self.cycle, 10)
        for period in cases.BENCH_PERIODS_NS:
            taken, captured, fall, retake, value_taken = cases.read_reset_timing(run, cycle, delay, 10, period)
            self.assertLess(taken, captured)
            self.assertLess(captured, fall)
            self.assertLess(retake, value_taken)


class StartOverTest(unittest.TestCase):

    def started_over(self, writes):
        run = cases.Run("start_over", 1)
        traffic = cases.Traffic(run)
        ready = run.configure(writes)
        while run.free < ready:
            traffic.other(64)
        cases.start_over(run, 5)
        return run

    def assert_reset_state(self, run):
        self.assertEqual(run.segment, 1)
        self.assertEqual(run.block.config.shadows, model.default_shadows())
        self.assertEqual(run.block.table.seed, model.DEFAULT_SEED)
        self.assertEqual(run.block.time.now(1000), 1)

    def test_committed_values_return(self):
        run = self.started_over([(model.REG_CAP_LO, 4000), (model.REG_CAP_HI, 0), (model.REG_AGE, 0),
                                 (model.REG_SERVER_PORT + 1, 4433)])
        self.assert_reset_state(run)
        self.assertFalse(run.block.uncommitted)

    def test_short_tick_and_seed_return(self):
        run = self.started_over([(model.REG_TICK_CYCLES, 4), (model.REG_SEED_LO, 0x1357),
                                 (model.REG_SEED_HI, 0x2468)])
        self.assert_reset_state(run)
        self.assertTrue(run.block.uncommitted)

    def test_packets_leave_before_the_reset(self):
        run = cases.Run("start_over", 1)
        run.free = cases.FIRST_PACKET
        cases.Traffic(run).other(1500)
        last = run.free
        cases.start_over(run, 5)
        reset = [record for record in run.records if record.kind == cases.KIND_RESET][-1]
        self.assertGreaterEqual(reset.cycle, last + model.LATENCY)


if __name__ == "__main__":
    unittest.main(verbosity=2)
