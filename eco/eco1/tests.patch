--- a/model/rxe_model.py
+++ b/model/rxe_model.py
@@ -15,6 +15,7 @@
 CTRL = 0x0000
 STATUS = 0x0001
 COUNTER_BOUND = 0x0010
+COUNTER_OPEN = 1 << 16
 STATE_CFG = 0x0100
 SUCCESSOR = 0x0200
 CLASS = 0x0400
@@ -160,10 +161,21 @@
 
     def tail_step(self, context, value, member):
         counts = context.counts
-        trial = [counts[k] + 1 if counts[k] else 1 for k in range(COUNTERS)]
-        bounds = self.counter_bound
-        counter_fail = [trial[k] > ((bounds[k] >> 8) & 0xFF) or trial[k] == 255 for k in range(COUNTERS)]
-        counter_exit = [trial[k] >= (bounds[k] & 0xFF) for k in range(COUNTERS)]
+        trial = []
+        counter_fail = []
+        counter_exit = []
+        for k, word in enumerate(self.counter_bound):
+            lower = word & 0xFF
+            upper = (word >> 8) & 0xFF
+            count = counts[k] + 1 if counts[k] else 1
+            if word & COUNTER_OPEN:
+                # An open counter stops at its lower bound, or at 1 for a bound of 0, and never fails
+                count = min(count, max(lower, 1))
+                counter_fail.append(False)
+            else:
+                counter_fail.append(count > upper or count == 255)
+            trial.append(count)
+            counter_exit.append(count >= lower)
 
         lengths = context.lengths
         positions = context.positions
@@ -259,7 +271,7 @@
             if write:
                 if running:
                     return True, 0
-                self.counter_bound[index] = data & 0xFFFF
+                self.counter_bound[index] = data & (COUNTER_OPEN | 0xFFFF)
                 return False, 0
             return False, self.counter_bound[index]
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1314,9 +1314,19 @@
     halt_all(case)
     load_tables(case, tables)
 
-    # The reserved bit of a bound is not stored, so b{1,255} still fails at 255
-    case.write(rxe.broadcast_address(rxe.COUNTER_BOUND + 1), tables.counter_bound[1] | (1 << 16))
-    case.read(rxe.engine_address(4, rxe.COUNTER_BOUND + 1))
+    # OPEN set and cleared on every bound of every engine, by broadcast and one engine at a time, all read back
+    for k in range(rxe.COUNTERS):
+        case.write(rxe.broadcast_address(rxe.COUNTER_BOUND + k), tables.counter_bound.get(k, 0) | rxe.COUNTER_OPEN)
+    for engine in range(rxe.ENGINES):
+        k = engine % rxe.COUNTERS
+        case.read(rxe.engine_address(engine, rxe.COUNTER_BOUND + k))
+        case.write(rxe.engine_address(engine, rxe.COUNTER_BOUND + k), tables.counter_bound.get(k, 0))
+    for engine in range(rxe.ENGINES):
+        for k in range(rxe.COUNTERS):
+            case.read(rxe.engine_address(engine, rxe.COUNTER_BOUND + k))
+    for k in range(rxe.COUNTERS):
+        case.write(rxe.broadcast_address(rxe.COUNTER_BOUND + k), tables.counter_bound.get(k, 0))
+    case.read(rxe.engine_address(5, rxe.COUNTER_BOUND + 3))
     resume_all(case)
 
     texts = [
@@ -1396,10 +1406,130 @@
         streams[engine] = interleave_lanes(rng, lanes)
     send_shuffled(case, streams)
     settle(case)
+
+    open_repetition(case, rng)
     final_checks(case)
     return case.finish(folder)
 
 
+# Open-ended repetition on the four run states of the probes. Each counter has OPEN set in one phase and clear in the
+# other, and every kind of bound is run both ways.
+OPEN_BOUNDS = {
+    "zero": bound(0, 6),
+    "equal": bound(7, 7),
+    "top": bound(255, 0),
+    "small": bound(2, 5),
+}
+OPEN_TOP_CLEAR = bound(254, 255)
+OPEN_PHASES = (
+    (("zero", True), ("equal", True), ("top", False), ("small", False)),
+    (("equal", False), ("zero", False), ("small", True), ("top", True)),
+)
+OPEN_LENGTHS = {
+    "zero": [1, 2, 6, 7, 30],
+    "equal": [1, 6, 7, 8, 20],
+    "top": [253, 254, 255, 300],
+    "small": [1, 2, 5, 6, 40],
+}
+RUN_STATE = RUN_END + 1
+# Two flows of each engine left at a held count of 255 on counter 3, for the halted changes below
+HELD_SLOTS = (62, 63)
+# One flow on each counter left at the held count of 1 that a lower bound of 0 gives
+ZERO_SLOTS = (32, 33, 34, 35)
+
+
+def open_bound(role, open_bit):
+    if role == "top" and not open_bit:
+        return OPEN_TOP_CLEAR
+    return OPEN_BOUNDS[role] | (rxe.COUNTER_OPEN if open_bit else 0)
+
+
+def open_runs(rng, role):
+    """Runs of the run byte, each closed by the end byte that the run end state accepts when the count may exit."""
+    lengths = OPEN_LENGTHS[role] + [rng.randrange(1, 40)]
+    rng.shuffle(lengths)
+    return [bytes([RUN_BYTE]) * length + bytes([END_BYTE, FILL_BYTE]) for length in lengths]
+
+
+def open_repetition(case, rng):
+    for phase, roles in enumerate(OPEN_PHASES):
+        halt_all(case)
+        broadcast_tail(case, counter_bound={k: open_bound(role, open_bit) for k, (role, open_bit) in enumerate(roles)})
+        case.read(rxe.engine_address(phase + 2, rxe.COUNTER_BOUND + phase))
+        resume_all(case)
+
+        # Runs cut into packets of up to 40 bytes, each counter on its own flow, so that saturated counts are saved
+        # and loaded in mid-run
+        streams = {}
+        for engine in range(rxe.ENGINES):
+            lanes = {}
+            for k, (role, _) in enumerate(roles):
+                entry = entry_bytes(RUN_STATE + k)
+                stream = b"".join(entry + run for run in open_runs(rng, role))
+                lanes[40 + 4 * phase + k] = cut_randomly(rng, stream, 1, 40)
+            if roles[3] == ("top", True):
+                for slot in HELD_SLOTS:
+                    lanes[slot] = cut_randomly(rng, entry_bytes(RUN_STATE + 3) + bytes([RUN_BYTE]) * 260, 1, 40)
+            streams[engine] = interleave_lanes(rng, lanes)
+        send_shuffled(case, streams)
+        settle(case)
+
+    # An open counter with a lower bound of 0 holds 1 on every counter. Read through the plain bound of 5 below, four
+    # more bytes reach the bound from 1 but not from 0.
+    halt_all(case)
+    broadcast_tail(case, counter_bound={k: bound(0, 20) | rxe.COUNTER_OPEN for k in range(rxe.COUNTERS)})
+    resume_all(case)
+    streams = {}
+    for engine in range(rxe.ENGINES):
+        streams[engine] = [beat for k, slot in enumerate(ZERO_SLOTS)
+                           for beat in packet_beats(rng, slot, entry_bytes(RUN_STATE + k)
+                                                    + bytes([RUN_BYTE]) * rng.randrange(1, 6), new=True, noise=True)]
+    send_shuffled(case, streams)
+    settle(case)
+
+    # Counts held in saved contexts while OPEN changes under halted engines. Count 10 with a lower bound of 5 gives 5
+    # on the next byte, and a count of 2 climbs to 3. A held count of 255 fails on its next byte once OPEN is clear,
+    # since 256 is over any upper bound, and gives the lower bound once OPEN is set.
+    halt_all(case)
+    broadcast_tail(case, counter_bound={k: bound(5, 20) for k in range(rxe.COUNTERS)})
+    resume_all(case)
+    flows = {}
+    streams = {}
+    for engine in range(rxe.ENGINES):
+        beats = []
+        for k in range(rxe.COUNTERS):
+            for index, count in enumerate((10, 2, rng.randrange(3, 20))):
+                slot = 48 + 3 * k + index
+                flows.setdefault(engine, []).append(slot)
+                beats += packet_beats(rng, slot, entry_bytes(RUN_STATE + k) + bytes([RUN_BYTE]) * count, new=True,
+                                      noise=True)
+        beats += packet_beats(rng, HELD_SLOTS[0], bytes([RUN_BYTE] * 6 + [END_BYTE, FILL_BYTE]), noise=True)
+        for slot in ZERO_SLOTS:
+            beats += packet_beats(rng, slot, bytes([RUN_BYTE] * 4 + [END_BYTE, FILL_BYTE]), noise=True)
+        flows[engine].append(HELD_SLOTS[1])
+        streams[engine] = beats
+    send_shuffled(case, streams)
+    settle(case)
+
+    # A bound write to a running engine is refused, OPEN included
+    case.write(rxe.engine_address(6, rxe.COUNTER_BOUND + 2), bound(5, 20) | rxe.COUNTER_OPEN, error=True)
+    case.read(rxe.engine_address(6, rxe.COUNTER_BOUND + 2))
+
+    for bounds, tail in (({k: bound(5, 20) | rxe.COUNTER_OPEN for k in range(rxe.COUNTERS)}, bytes([RUN_BYTE])),
+                         ({k: bound(8, 9) for k in range(rxe.COUNTERS)}, bytes([RUN_BYTE] * 3 + [END_BYTE, FILL_BYTE]))):
+        halt_all(case)
+        broadcast_tail(case, counter_bound=bounds)
+        case.read(rxe.engine_address(7, rxe.COUNTER_BOUND + 1))
+        resume_all(case)
+        streams = {}
+        for engine in range(rxe.ENGINES):
+            slots = flows[engine][:]
+            rng.shuffle(slots)
+            streams[engine] = [beat for slot in slots for beat in packet_beats(rng, slot, tail, noise=True)]
+        send_shuffled(case, streams)
+        settle(case)
+
+
 # Back-references behind a one-byte separator. Every tail state except the four that record and compare is entered
 # from the head on its own, so each state in turn is active while no comparing state is, and the compare that follows
 # must still start at byte 0 of its buffer.
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -172,6 +172,107 @@
     ]
 
 
+OPEN = rxe.COUNTER_OPEN
+
+
+def set_bounds(cluster, bounds):
+    """Halt every engine, write COUNTER_BOUND by broadcast and resume."""
+    assert not cluster.apb_write(rxe.broadcast_address(rxe.CTRL), 1)
+    for k, value in bounds.items():
+        assert not cluster.apb_write(rxe.broadcast_address(rxe.COUNTER_BOUND + k), value)
+    assert not cluster.apb_write(rxe.broadcast_address(rxe.CTRL), 0)
+
+
+def offsets(cluster, first=0):
+    return [(word >> 15) & 0xFFFF for word in words(cluster)[first:]]
+
+
+def test_open_bit_reads_back_and_follows_the_write_rules():
+    cluster = count_cluster()
+    assert cluster.apb_write(rxe.engine_address(3, rxe.COUNTER_BOUND + 2), OPEN | 0x0504)
+    assert cluster.apb_read(rxe.engine_address(3, rxe.COUNTER_BOUND + 2))[:2] == (0, False)
+    set_bounds(cluster, {2: MASK})
+    assert cluster.apb_read(rxe.engine_address(3, rxe.COUNTER_BOUND + 2))[0] == OPEN | 0xFFFF
+    set_bounds(cluster, {2: 0x0504})
+    assert cluster.apb_read(rxe.engine_address(3, rxe.COUNTER_BOUND + 2))[0] == 0x0504
+
+
+def test_open_counter_climbs_to_255_and_stays():
+    cluster = count_cluster()
+    set_bounds(cluster, {1: OPEN | 255})
+    send(cluster, 0, 0, b"y" + b"b" * 300)
+    assert offsets(cluster) == list(range(255, 301))
+
+    # The same run with the bit clear fails at 255
+    set_bounds(cluster, {1: 254 | (255 << 8)})
+    send(cluster, 0, 0, b"y" + b"b" * 300)
+    assert offsets(cluster, 46) == [254]
+
+
+def test_open_counter_stops_at_the_lower_bound():
+    cluster = count_cluster()
+    set_bounds(cluster, {0: OPEN | 3 | (3 << 8)})
+    send(cluster, 0, 0, b"xaaaaaa.")
+    assert offsets(cluster) == [3, 4, 5, 6]
+
+    # Lower equal to upper with the bit clear: one accept, then the state fails
+    set_bounds(cluster, {0: 3 | (3 << 8)})
+    send(cluster, 0, 0, b"xaaaaaa.")
+    assert offsets(cluster, 4) == [3]
+
+
+def test_open_counter_with_lower_bound_zero_stays_at_one():
+    cluster = count_cluster()
+    set_bounds(cluster, {0: OPEN})
+    send(cluster, 0, 0, b"xaaaaa")
+    assert offsets(cluster) == [1, 2, 3, 4, 5]
+
+    # Cleared while halted, the held count of 1 goes on to 2 and fails at 3
+    set_bounds(cluster, {0: 2 << 8})
+    send(cluster, 0, 0, b"aaa")
+    assert offsets(cluster, 5) == [0]
+
+
+def test_open_bit_changed_while_halted_acts_on_the_held_count():
+    cluster = count_cluster()
+    set_bounds(cluster, {0: 5 | (20 << 8)})
+    send(cluster, 0, 0, b"x" + b"a" * 10)
+    assert offsets(cluster) == [5, 6, 7, 8, 9, 10]
+
+    # Count 10 with the bit set: the next byte gives 5
+    set_bounds(cluster, {0: OPEN | 5 | (20 << 8)})
+    send(cluster, 0, 0, b"a")
+    assert offsets(cluster, 6) == [0]
+    assert cluster.engines[0].contexts[0].counts[0] == 5
+
+    # Bit clear again with bounds 8 and 9: counts 6 and 7 wait, 8 and 9 accept, 10 fails
+    set_bounds(cluster, {0: 8 | (9 << 8)})
+    send(cluster, 0, 0, b"aaaaaa")
+    assert offsets(cluster, 7) == [2, 3]
+
+
+def test_held_count_of_255_fails_once_open_is_cleared():
+    cluster = count_cluster()
+    set_bounds(cluster, {1: OPEN | 255})
+    send(cluster, 0, 0, b"y" + b"b" * 260)
+    set_bounds(cluster, {1: 1 | (255 << 8)})
+    send(cluster, 0, 0, b"bbbbb")
+    assert offsets(cluster, 6) == []
+    assert cluster.engines[0].contexts[0].counts[1] == 0
+
+
+def test_saturated_count_kept_across_a_swap():
+    cluster = count_cluster()
+    set_bounds(cluster, {1: OPEN | 255})
+    send(cluster, 5, 1, b"y" + b"b" * 260)
+    send(cluster, 5, 2, b"y" + b"b" * 10)
+    send(cluster, 5, 1, b"bbb")
+    assert cluster.engines[5].contexts[1].counts[1] == 255
+    assert cluster.engines[5].contexts[2].counts[1] == 10
+    assert offsets(cluster, 6) == [0, 1, 2]
+    assert [(word >> 53) & 0x3F for word in words(cluster)] == [1] * 9
+
+
 # < hands off to state 0, which records letters (member bit 0) into buffer 0. State 1 takes >
 # (member bit 1); state 2 compares every byte with the buffer and accepts when it completes.
 CAPTURE_CLASSES = {value: 1 << 4 for value in range(ord("a"), ord("z") + 1)}
@@ -281,14 +382,14 @@
     assert not cluster.apb_write(rxe.engine_address(1, rxe.CTRL), 1)
     assert not cluster.apb_write(rxe.engine_address(1, rxe.COUNTER_BOUND), MASK)
     assert not cluster.apb_write(rxe.engine_address(1, rxe.SUCCESSOR + 1), MASK)
-    assert cluster.apb_read(rxe.engine_address(1, rxe.COUNTER_BOUND))[0] == 0xFFFF
+    assert cluster.apb_read(rxe.engine_address(1, rxe.COUNTER_BOUND))[0] == 0x1FFFF
     assert cluster.apb_read(rxe.engine_address(1, rxe.SUCCESSOR + 1))[0] == (1 << max(0, rxe.TAIL_STATES - 32)) - 1
     assert cluster.apb_write(rxe.engine_address(1, rxe.STATE_CFG + rxe.TAIL_STATES), 0)
 
     send(cluster, 0, 0, b"ab")
     cluster.reset(core=False, apb=True)
     assert cluster.apb_read(rxe.EVENTS)[0] == 1
-    assert cluster.apb_read(rxe.engine_address(1, rxe.COUNTER_BOUND))[0] == 0xFFFF
+    assert cluster.apb_read(rxe.engine_address(1, rxe.COUNTER_BOUND))[0] == 0x1FFFF
 
     cluster.reset(core=True, apb=False)
     assert cluster.apb_read(rxe.EVENTS)[0] == 0
