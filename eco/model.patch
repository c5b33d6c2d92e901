--- a/model/qpv_model.py
+++ b/model/qpv_model.py
@@ -35,6 +35,7 @@
 VERDICT_OVER_BUDGET = 3
 VERDICT_NO_ROOM = 4
 VERDICT_NOT_VALIDATED = 5
+VERDICT_MALFORMED = 6
 
 # Counters
 COUNT_PACKETS = 0
@@ -54,6 +55,7 @@
     VERDICT_OVER_BUDGET: COUNT_OVER_BUDGET,
     VERDICT_NO_ROOM: COUNT_NO_ROOM,
     VERDICT_NOT_VALIDATED: COUNT_NOT_VALIDATED,
+    VERDICT_MALFORMED: COUNT_MALFORMED,
 }
 
 # Sizes
@@ -208,6 +210,7 @@
 REG_AGE = 0x37
 REG_SEED_LO = 0x38
 REG_SEED_HI = 0x39
+REG_CONTROL = 0x3A
 REG_COUNTER = 0x40
 REG_TABLE_ENTRIES = 0x50
 REG_STASH_ENTRIES = 0x51
@@ -235,10 +238,11 @@
     shadows[REG_AGE] = 0x000D
     shadows[REG_SEED_LO] = DEFAULT_SEED & MASK16
     shadows[REG_SEED_HI] = DEFAULT_SEED >> 16
+    shadows[REG_CONTROL] = 0
     return shadows
 
 
-SHADOW_WIDTH_MASK = {REG_NONCE_LEN: 0xF, REG_CAP_HI: 0xFF, REG_AGE: 0xFF}
+SHADOW_WIDTH_MASK = {REG_NONCE_LEN: 0xF, REG_CAP_HI: 0xFF, REG_AGE: 0xFF, REG_CONTROL: 0x1}
 
 
 class Config:
@@ -260,6 +264,7 @@
         self.age_val = (regs[REG_AGE] >> 2) & 3
         self.age_shift = (regs[REG_AGE] >> 4) & 0xF
         self.seed = regs[REG_SEED_LO] | (regs[REG_SEED_HI] << 16)
+        self.drop_malformed = bool(regs[REG_CONTROL] & 1)
 
     def key(self, phase):
         return self.key1 if phase else self.key0
@@ -850,7 +855,10 @@
                 new_states.extend(states if source is not None else [])
                 continue
             if request is None:
-                results.append((False, VERDICT_PASS))
+                if parsed.klass == MALFORMED and config.drop_malformed:
+                    results.append((True, VERDICT_MALFORMED))
+                else:
+                    results.append((False, VERDICT_PASS))
                 new_states.extend(states if source is not None else [])
                 continue
             if states == UNKNOWN:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -801,6 +801,46 @@
         traffic.other(64)
     for counter in (model.COUNT_PACKETS, model.COUNT_TAG_FAIL, model.COUNT_PASSED):
         run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))
+
+    # Core reset in traffic with DROP_MALFORMED set, which the reload copies again
+    frames = malformed_frames(clients[0][0], clients[0][1], traffic.keys[0])
+    run.free = max(run.free, run.ring_next)
+    landed = run.configure([(model.REG_CONTROL, 1)])
+    while run.free < landed:
+        traffic.other(64)
+    for address, port in clients[:4]:
+        traffic.initial_token(address, port, 64, dcid=b"")
+    line_rate_mix(run, traffic, 200, frames, clients[:4])
+    run.reset(RESET_CORE, run.free, 40)
+    run.read(model.REG_CONTROL, 0)
+    run.free = FIRST_PACKET
+    for address, port in clients[:4]:
+        traffic.initial_token(address, port, 64, dcid=b"")
+    line_rate_mix(run, traffic, 200, frames, clients[:4])
+    run.idle(60)
+    for counter in (model.COUNT_MALFORMED, model.COUNT_PASSED):
+        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))
+
+    # A write to CONTROL sets STATUS[2], so the core reset after it skips the reload and the core keeps
+    # DROP_MALFORMED clear until the next commit
+    run.write(model.REG_CONTROL, 1, max(run.ring_next, run.free))
+    run.read(model.REG_STATUS)
+    run.reset(RESET_CORE, run.ring_next + 60, 60)
+    run.read(model.REG_CONTROL, 0)
+    run.read(model.REG_STATUS)
+    run.free = FIRST_PACKET
+    traffic.keys[0] = model.DEFAULT_KEY0
+    for address, port in clients[:4]:
+        traffic.initial_token(address, port, 64, dcid=b"")
+    line_rate_mix(run, traffic, 150, frames, clients[:4])
+    run.idle(60)
+    run.read(model.REG_COUNTER + 2 * model.COUNT_MALFORMED, max(run.ring_next, run.free + 100))
+    run.free = max(run.free, run.ring_next)
+    landed = run.configure([])
+    while run.free < landed:
+        traffic.other(64)
+    traffic.keys[0] = new0
+    line_rate_mix(run, traffic, 150, frames, clients[:4])
     return run
 
 
@@ -841,6 +881,44 @@
     run.read(model.REG_COUNTER + 2 * model.COUNT_OVER_BUDGET + 1)
     run.idle(200)
     traffic_mix(300)
+
+    # Ring reset in traffic with DROP_MALFORMED set
+    # The shadow returns to 0, and the core keeps its copy until the next commit.
+    frames = malformed_frames(heavy, 5353, model.DEFAULT_KEY0)
+
+    def malformed_mix(cycles):
+        stop = run.free + cycles
+        while run.free < stop:
+            if rng.random() < 0.4:
+                header, length = rng.choice(frames)
+                run.send(header, length)
+            else:
+                traffic_mix(1)
+
+    settings = [(model.REG_CAP_LO, 3000), (model.REG_CAP_HI, 0), (model.REG_AGE, 0)]
+    run.free = max(run.free, run.ring_next)
+    landed = run.configure(settings + [(model.REG_CONTROL, 1)])
+    while run.free < landed:
+        traffic.other(64)
+    malformed_mix(300)
+    reset_cycle = run.free + 40
+    malformed_mix(300)
+    run.reset(RESET_RING, reset_cycle, 80)
+    run.read(model.REG_CONTROL, reset_cycle + 80)
+    run.read(model.REG_STATUS)
+    malformed_mix(600)
+    run.idle(60)
+    for counter in (model.COUNT_MALFORMED, model.COUNT_PASSED):
+        run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))
+
+    # Commit the shadows again, DROP_MALFORMED clear from the ring reset
+    run.free = max(run.free, run.ring_next)
+    landed = run.configure(settings)
+    while run.free < landed:
+        traffic.other(64)
+    malformed_mix(600)
+    run.idle(60)
+    run.read(model.REG_COUNTER + 2 * model.COUNT_PASSED, max(run.ring_next, run.free + 100))
     return run
 
 
@@ -1471,6 +1549,41 @@
     return run
 
 
+def malformed_frames(address, port, key):
+    """Frames of class Malformed, one or several beats long, with their lengths on the wire."""
+    frames = []
+    cut = udp_frame(address, port, SERVER_PORT, short_header(key, bytes(8)), 64)
+    frames += [(cut, length) for length in (1, 14, 41, 59)]
+    frames.append((udp_frame(address, port, SERVER_PORT, short_header(key, bytes(8)), 64, vlan=7), 63))
+    for dcid_length, scid_length in ((21, 0), (8, 21)):
+        quic = long_header(0, bytes(min(dcid_length, 20)), bytes(min(scid_length, 20)),
+                           dcid_length=dcid_length, scid_length=scid_length) + b"\x00"
+        frames.append((udp_frame(address, port, SERVER_PORT, quic, 200), 200))
+    address6 = (0x20010DB8 << 96) | (address & model.MASK32)
+    five = extension(0) + extension(0) + extension(0) + extension(0) + extension(17)
+    frames.append((udp_frame(address6, port, SERVER_PORT, b"", 600, ipv6_extensions=five, ipv6_first_next=0), 600))
+    return frames
+
+
+def line_rate_mix(run, traffic, count, frames, clients, share=0.4):
+    """Back-to-back packets, a share of them Malformed and the rest of other classes."""
+    rng = run.random
+    for _ in range(count):
+        roll = rng.random()
+        if roll < share:
+            header, length = rng.choice(frames)
+            result = run.send(header, length)
+            if result.klass != model.MALFORMED:
+                raise ValueError("%s: frame of the Malformed set classed %d" % (run.name, result.klass))
+        elif roll < share + 0.25:
+            address, port = rng.choice(clients)
+            traffic.short(address, port, rng.choice([64, 64, 200]))
+        elif roll < share + 0.4:
+            traffic.reflection(ipv4_address(198, 51, 100, 40 + rng.randrange(4)), 53, rng.choice([64, 300]))
+        else:
+            traffic.other(rng.choice([64, 64, 128]))
+
+
 def run_malformed():
     run = Run("malformed", 1010)
     traffic = Traffic(run)
@@ -1551,6 +1664,35 @@
     run.read(model.REG_COUNTER + 2 * model.COUNT_MALFORMED + 1)
     run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, run.ring_next + 150)
     run.read(model.REG_COUNTER + 2 * model.COUNT_PASSED, run.ring_next + 150)
+
+    # Malformed packets at line rate with DROP_MALFORMED set, then clear, each committed without packets in flight
+    frames = malformed_frames(client, port, key0)
+    clients = [(client, port)]
+    for value in (1, 0):
+        run.free = max(run.free, run.ring_next)
+        landed = run.configure([(model.REG_CONTROL, value)])
+        while run.free < landed:
+            traffic.other(64)
+        line_rate_mix(run, traffic, 300, frames, clients)
+        run.idle(60)
+        for counter in (model.COUNT_MALFORMED, model.COUNT_PASSED, model.COUNT_PACKETS):
+            run.read(model.REG_COUNTER + 2 * counter, max(run.ring_next, run.free + 100))
+
+    # Commit that sets DROP_MALFORMED while Malformed packets flow at line rate
+    run.write(model.REG_CONTROL, 1, max(run.ring_next, run.free))
+    commit_cycle = run.ring_next + 200
+    while run.free < commit_cycle - model.COMMIT_BEFORE_DATA - 20:
+        header, length = rng.choice(frames)
+        run.send(header, length)
+    run.write(model.REG_COMMIT, 1, commit_cycle)
+    landed = run.block.pending[2] + 1
+    while run.free < landed + 200:
+        header, length = rng.choice(frames)
+        run.send(header, length)
+    run.idle(60)
+    run.read(model.REG_COUNTER + 2 * model.COUNT_MALFORMED, max(run.ring_next, run.free + 100))
+    run.read(model.REG_COUNTER + 2 * model.COUNT_PACKETS, max(run.ring_next, run.free + 100))
+    run.read(model.REG_CONTROL)
     return run
 
 
@@ -1564,8 +1706,9 @@
     run.read(model.REG_ID, FIRST_WRITE)
     run.read(model.REG_STATUS)
     run.read(model.REG_COMMIT)
-    for address in (0x04, 0x0F, 0x24, 0x3A, 0x52, 0x7F, 0xFF):
+    for address in (0x04, 0x0F, 0x24, 0x3B, 0x52, 0x7F, 0xFF):
         run.read(address)
+    run.read(model.REG_CONTROL)
     run.ring(model.REG_SENSOR, 0, reply=model.RingReply(0x2000 | model.REG_SENSOR, SENSOR_CODE, 0x3FF))
 
     # Every code bit and the alarm at both levels, in SENSOR, STATUS and at the alarm port
@@ -1593,6 +1736,9 @@
     for address in sorted(model.default_shadows()):
         run.read(address)
     run.read(model.REG_STATUS)
+    for value in (0xFFFE, 0xFFFF):
+        run.write(model.REG_CONTROL, value)
+        run.read(model.REG_CONTROL)
 
     # A configuration to commit in traffic
     new0 = 0x00112233_44556677_8899AABB_CCDDEEFF
@@ -1608,9 +1754,12 @@
         run.write(address, value)
     run.free = max(run.free, run.ring_next)
 
-    # Old configuration in traffic up to the commit
+    # Old configuration in traffic up to the commit, Malformed packets forwarded
+    frames = malformed_frames(clients[0][0], clients[0][1], traffic.keys[0])
     for address, port in clients:
         traffic.initial_token(address, port, 300)
+    for header, length in frames:
+        run.send(header, length)
     for _ in range(60):
         address, port = rng.choice(clients)
         traffic.short(address, port, 64)
@@ -1622,13 +1771,17 @@
     # Commit in traffic, then a write and a commit that meet the first commit in flight
     commit_cycle = run.free
     run.write(model.REG_COMMIT, 1, commit_cycle)
+    run.write(model.REG_CONTROL, 0)
     run.write(model.REG_RATE, 999)
     landed = run.block.pending[2] + 1
     while run.free < landed:
         traffic.other(64)
     run.ring_next = max(run.ring_next, run.block.commit_busy_until + 1)
     run.read(model.REG_RATE)
+    run.read(model.REG_CONTROL)
     run.read(model.REG_STATUS)
+    for header, length in frames:
+        run.send(header, length)
     traffic.keys = {0: new0, 1: new1}
     traffic.nonce_len = 6
     for address, port in clients:
@@ -2359,7 +2512,7 @@
                 if fresh.read() != kept.read():
                     stale.append(name)
     for name in stale:
-        print("gen_cases: tests/cases/%s.hex differs from what the model generates" % name)
+        print("gen_cases: %s differs from what the model generates" % os.path.join(committed, name + ".hex"))
     print("gen_cases: %d of %d case files current" % (len(names or RUNS) - len(stale), len(names or RUNS)))
     return not stale
 
@@ -2383,6 +2536,12 @@
 
 
 if __name__ == "__main__":
-    if sys.argv[1:2] == ["--check"]:
-        sys.exit(0 if check(sys.argv[2:]) else 1)
-    main(sys.argv[1:])
+    arguments = sys.argv[1:]
+    if arguments[:1] == ["--out"]:
+        if len(arguments) < 2:
+            sys.exit("gen_cases: --out needs a folder")
+        CASE_DIR = os.path.abspath(arguments[1])
+        arguments = arguments[2:]
+    if arguments[:1] == ["--check"]:
+        sys.exit(0 if check(arguments[1:]) else 1)
+    main(arguments)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -239,6 +239,57 @@
             run.send(header, 64, copies=3)
 
 
+class ControlTest(unittest.TestCase):
+
+    def setUp(self):
+        self.run = cases.Run("control", 1)
+        self.run.free = cases.FIRST_PACKET
+        self.frames = cases.malformed_frames(cases.ipv4_address(192, 0, 2, 60), 53000, model.DEFAULT_KEY0)
+
+    def send_malformed(self):
+        header, length = self.frames[-1]
+        return self.run.send(header, length)
+
+    def counted(self):
+        return {counter for _, counter, least, _ in self.run.block.counter_events if least}
+
+    def test_reset_value_and_read_back(self):
+        block = self.run.block
+        self.assertEqual(block.ring(1000, model.REG_CONTROL, 0).data, 0)
+        block.ring(1100, 0x4000 | model.REG_CONTROL, 0xFFFE)
+        self.assertEqual(block.ring(1200, model.REG_CONTROL, 0).data, 0)
+        block.ring(1300, 0x4000 | model.REG_CONTROL, 0xFFFF)
+        self.assertEqual(block.ring(1400, model.REG_CONTROL, 0).data, 1)
+        self.assertEqual(block.ring(1500, model.REG_STATUS, 0).data & 0x4, 0x4)
+
+    def test_clear_forwards_and_counts_passed(self):
+        result = self.send_malformed()
+        self.assertEqual((result.outcome, result.klass, result.verdict), (0, model.MALFORMED, model.VERDICT_PASS))
+        self.assertEqual(self.counted(), {model.COUNT_PACKETS, model.COUNT_PASSED, model.COUNT_MALFORMED})
+
+    def test_set_drops_and_skips_passed(self):
+        self.run.free = self.run.configure([(model.REG_CONTROL, 1)])
+        result = self.send_malformed()
+        self.assertEqual((result.outcome, result.verdict), (1, model.VERDICT_MALFORMED))
+        self.assertEqual(self.counted(), {model.COUNT_PACKETS, model.COUNT_MALFORMED})
+
+    def test_commit_window_leaves_either(self):
+        self.run.write(model.REG_CONTROL, 1)
+        self.run.write(model.REG_COMMIT, 1, self.run.ring_next)
+        self.run.free = self.run.block.pending[1]
+        self.assertEqual(self.send_malformed().outcome, 2)
+
+    def test_core_reset_after_write_skips_reload(self):
+        block = self.run.block
+        self.run.configure([(model.REG_CONTROL, 1)])
+        block.configs_at(block.pending[2] + 1)
+        block.core_reset()
+        self.assertTrue(block.config.drop_malformed)
+        block.ring(cases.FIRST_WRITE, 0x4000 | model.REG_CONTROL, 1)
+        block.core_reset()
+        self.assertFalse(block.config.drop_malformed)
+
+
 class CaseBuilderTest(unittest.TestCase):
 
     def test_layout_places_udp_header(self):
