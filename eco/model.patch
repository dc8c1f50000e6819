diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -66,9 +66,25 @@ Unit function
 
 Configurations take effect in intake order, so a hit before a configuration
 uses the old bases. Opcode 0 sets the segment base and opcode 1 the attribute
-base. Opcodes 2 and 3 change no base. Invalidation has no visible effect in
-the model, because the line content of an address never changes. A
-configuration on lane 1 is dropped. A reset sets both bases to 0.
+base. Opcodes 2 and 3 change no base. A configuration on lane 1 is dropped. A
+reset sets both bases to 0.
+
+Invalidation changes no result, because the line content of an address never
+changes. It changes which lines are fetched, so the model also keeps the line
+that each bank holds at each index, in intake order:
+
+- A hit looks up its segment line at ``seg_id[9:2]`` and its attribute line at
+  ``strand_id[5:0]`` in bank ``seg_id[1:0]``. A line that the bank does not
+  hold is a miss, listed in ``Unit.requests``, and the bank holds it from then
+  on.
+- Opcodes 0 and 1 clear their cache in every bank. Opcode 2 clears the caches
+  that its bits select, in every bank.
+- Opcode 3 clears one line. With ``inv_seg`` the bank ``base[1:0]`` clears
+  segment index ``base[9:2]``, and with ``inv_attr`` every bank clears
+  attribute index ``base[5:0]``. The index is cleared whatever line it holds.
+
+The list of misses leaves out merges and fill timing. The generator uses it
+to check that the hits of a directed case miss where the case says they do.
 
 The line content follows the verification conventions of the specification:
 word j of line A is the low half of mix64((A << 4) | j), shaped into control
@@ -94,8 +110,9 @@ config         303      284    19              0       0        0
 reset          237      232    3               2       0        0
 backpressure   320      320    0               0       16       0
 taper          181      181    0               0       0        28
-random_1       321      306    15              0       0        0
-random_2       316      306    10              0       0        0
+random_1       333      309    24              0       0        0
+random_2       347      315    32              0       0        0
+invalidate     523      504    19              0       64       0
 special        3620     3620   0               0       32       100
 =============  =======  =====  ==============  ======  =======  ========
 
@@ -131,7 +148,15 @@ its working set. The records after them hit in the caches.
   ties, rounding carries, far-path sums and cancellations).
 - random_1, random_2: random identifiers from a small pool and from the whole
   range, random configurations, special values of u in one hit of ten and
-  random or special ray words in one of five.
+  random or special ray words in one of five. One-line invalidates take their
+  bits in turn (segment, attribute, both, and at times neither), and most of
+  them name an identifier of the pool.
+- invalidate: one-line invalidates of segment and attribute lines that every
+  bank holds, each followed by hits on the cleared line, on other indices of
+  the same bank and on the same index in the other banks. Half of the bases
+  name another line on the index. Opcode 3 with neither bit set, two
+  invalidates back to back, and an invalidate of a line that is still being
+  fetched close the run.
 
 Rays of the directed runs are built so that the hit point lies on the tube
 around the curve point, which gives normals of about unit length.
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -128,7 +128,9 @@ class Run:
             probe = model.Hit(tag, segment, strand, attr_sel, u, 0, (0, 0, 0), (0, 0, 0))
             ray = self.ray_near_curve(probe, zero_axes, zero_t)
         t, origin, direction = ray
+        sent = len(self.unit.requests)
         self.append(model.encode_hit(model.Hit(tag, segment, strand, attr_sel, u, t, origin, direction)))
+        return self.unit.requests[sent:]
 
     def config(self, opcode, base=0, inv_seg=0, inv_attr=0, filler=None, align=True, lane=0):
         # Configurations sit at even positions, so a bench that pairs records
@@ -307,7 +309,7 @@ def config():
 
     # configurations that change no base
     pass_over(16)
-    run.config(model.OP_NONE, base=run.rng.getrandbits(43), inv_seg=1, inv_attr=1, filler=filler)
+    run.config(model.OP_INVALIDATE_LINE, base=run.rng.getrandbits(43), inv_seg=1, inv_attr=1, filler=filler)
     pass_over(16)
     run.config(model.OP_INVALIDATE, base=run.rng.getrandbits(43), filler=filler)
     pass_over(16)
@@ -638,15 +640,16 @@ def lanes():
     warm(48)
 
     # after a hit or a pair, behind a lane-0 configuration, and twice in a row
-    for opcode in (model.OP_INVALIDATE, model.OP_SEG_BASE, model.OP_ATTR_BASE, model.OP_NONE):
+    for opcode in (model.OP_INVALIDATE, model.OP_SEG_BASE, model.OP_ATTR_BASE, model.OP_INVALIDATE_LINE):
         warm(5)
         lane_one(opcode)
         warm(6)
-        run.config(model.OP_NONE, base=run.rng.getrandbits(43), filler=filler)
+        run.config(model.OP_INVALIDATE_LINE, base=run.rng.getrandbits(43), filler=filler)
         warm(1)
         lane_one(opcode)
         warm(6)
-        run.config(model.OP_NONE, base=run.rng.getrandbits(43), inv_seg=1, inv_attr=1, filler=filler)
+        run.config(model.OP_INVALIDATE_LINE, base=run.rng.getrandbits(43), inv_seg=1, inv_attr=1,
+                   filler=filler)
         lane_one(opcode)
         warm(6)
         lane_one(opcode)
@@ -674,17 +677,149 @@ def lanes():
     return run
 
 
+# ONE-LINE INVALIDATE
+# The bench sees an invalidate only by requests: a hit sends one for a line that its bank must
+# fetch again and none for a line that its bank still holds. Each trial has a segment index that
+# every bank holds and a strand that every bank holds, fetched in the warm-up and left alone by
+# the trials before it. The pass after the warm-up is longer than the hits that can be outstanding
+# (the parking slots and the intake FIFO), so every hit of the warm-up has returned when the first
+# invalidate is accepted, and no request of the warm-up can stand in for the one that an
+# invalidate forces. Every hit of a trial is checked against the model's misses.
+def invalidate():
+    run = Run("invalidate", 110)
+    trials = 16
+    indices = run.rng.sample(range(256), trials + 1)
+    segments = {bank: [run.fresh_segment(bank, index) for index in indices[:trials]] for bank in range(4)}
+
+    # trials 8 to 11 clear a segment and a strand line with one base, so their strands sit at the
+    # attribute index that the segment's identifier gives
+    both_trials = range(8, 12)
+    both_banks = (1, 2, 3, 0)
+    reserved = {segments[bank][trial] & 0x3F for trial, bank in zip(both_trials, both_banks)}
+    strand_indices = run.rng.sample(sorted(set(range(64)) - reserved), trials)
+    strands = [run.fresh_strand(index) for index in strand_indices]
+    for trial, bank in zip(both_trials, both_banks):
+        strands[trial] = run.fresh_strand(segments[bank][trial] & 0x3F)
+    filler = (segments[0][trials - 1], strands[trials - 1])
+
+    def check(missed, wanted, what):
+        if missed != wanted:
+            raise ValueError("invalidate run, {}: the model misses {}, not {}".format(what, missed, wanted))
+
+    def line(bank, trial, kind):
+        if kind == model.KIND_SEGMENT:
+            return (bank, kind, run.unit.segment_address(segments[bank][trial]))
+        return (bank, kind, run.unit.attribute_address(strands[trial]))
+
+    def held(count, away=None):
+        others = [trial for trial in range(trials) if trial != away]
+        for _ in range(count):
+            bank = run.rng.randrange(4)
+            segment = segments[bank][run.rng.choice(others)]
+            check(run.hit(segment, strands[run.rng.choice(others)]), [], "held line")
+
+    def other_tag(identifier, low_bits):
+        return (run.rng.getrandbits(43 - low_bits) << low_bits) | (identifier & ((1 << low_bits) - 1))
+
+    # every bank fetches every segment of its own and every strand
+    for trial in range(trials):
+        for bank in BANK_ORDER:
+            run.hit(segments[bank][trial], strands[trial])
+    run.warmup = len(run.records)
+    held(160)
+
+    # segment line: the addressed bank fetches it again, its other indices and the same index in
+    # the other banks stay, and every second base names another line on that index
+    for trial, bank in enumerate((0, 1, 2, 3, 2, 0, 3, 1)):
+        identifier = segments[bank][trial]
+        base = identifier if trial % 2 == 0 else other_tag(identifier, 10)
+        run.config(model.OP_INVALIDATE_LINE, base, inv_seg=1, filler=filler)
+        check(run.hit(identifier, strands[trial]), [line(bank, trial, model.KIND_SEGMENT)], "cleared segment")
+        neighbour = (trial + 1 + run.rng.randrange(trials - 1)) % trials
+        check(run.hit(segments[bank][neighbour], strands[trial]), [], "segment at another index")
+        for other in BANK_ORDER:
+            if other != bank:
+                check(run.hit(segments[other][trial], strands[trial]), [], "segment in another bank")
+        check(run.hit(identifier, strands[neighbour]), [], "segment fetched again")
+        held(6)
+
+    # segment and strand line from one base: the strand line is fetched again in every bank
+    for trial, bank in zip(both_trials, both_banks):
+        base = other_tag(segments[bank][trial], 10) if trial % 2 else segments[bank][trial]
+        run.config(model.OP_INVALIDATE_LINE, base, inv_seg=1, inv_attr=1, filler=filler)
+        check(run.hit(segments[bank][trial], strands[trial]),
+              [line(bank, trial, model.KIND_SEGMENT), line(bank, trial, model.KIND_ATTRIBUTE)], "both lines")
+        for other in BANK_ORDER:
+            if other != bank:
+                check(run.hit(segments[other][trial], strands[trial]),
+                      [line(other, trial, model.KIND_ATTRIBUTE)], "strand in another bank")
+        held(6)
+
+    # strand line alone: every bank fetches it again, at the same time and one after another
+    for trial in range(12, 14):
+        base = strands[trial] if trial % 2 == 0 else other_tag(strands[trial], 6)
+        run.config(model.OP_INVALIDATE_LINE, base, inv_attr=1, filler=filler)
+        for bank in BANK_ORDER:
+            check(run.hit(segments[bank][trial], strands[trial]), [line(bank, trial, model.KIND_ATTRIBUTE)],
+                  "cleared strand")
+            if trial == 13:
+                held(4, away=trial)
+        held(6)
+
+    # neither bit: a base that names a held segment, then one that names a held strand
+    for base, trial in ((segments[3][14], 14), (strands[15], 15)):
+        run.config(model.OP_INVALIDATE_LINE, base, filler=filler)
+        for bank in BANK_ORDER:
+            check(run.hit(segments[bank][trial], strands[trial]), [], "neither bit")
+        held(6)
+
+    # back-to-back invalidates of one index in two banks, and of the index of a line in flight
+    run.config(model.OP_INVALIDATE_LINE, segments[1][14], inv_seg=1, filler=filler)
+    run.config(model.OP_INVALIDATE_LINE, segments[2][14], inv_seg=1, align=False)
+    for bank in BANK_ORDER:
+        wanted = [line(bank, 14, model.KIND_SEGMENT)] if bank in (1, 2) else []
+        check(run.hit(segments[bank][14], strands[14]), wanted, "back-to-back")
+    cold = run.fresh_segment(3, indices[trials])
+    run.hit(cold, strands[0])
+    run.hit(cold, strands[1])
+    run.config(model.OP_INVALIDATE_LINE, cold, inv_seg=1, filler=(cold, strands[2]))
+    check(run.hit(cold, strands[3]), [(3, model.KIND_SEGMENT, run.unit.segment_address(cold))],
+          "line in flight")
+    run.hit(cold, strands[4])
+
+    # every line is held again
+    for trial in range(trials):
+        for bank in BANK_ORDER:
+            check(run.hit(segments[bank][trial], strands[trial]), [], "final pass")
+    return run
+
+
 # RANDOM
+# One-line invalidates take their bits in turn, so every run has each bit alone and both, and
+# mostly name an identifier of the pool, so that they clear lines that are held.
+LINE_BITS = ((1, 0), (0, 1), (1, 1), (1, 0), (0, 1), (1, 1), (0, 0))
+
+
 def random_run(name, seed):
     run = Run(name, seed)
     segments = [run.fresh_segment(run.rng.randrange(4)) for _ in range(24)]
     strands = run.strand_set(24)
+    line_configs = 0
     for _ in range(300):
         if run.rng.random() < 0.04:
-            opcode = run.rng.randrange(4)
+            opcode = run.rng.randrange(3)
             base = run.rng.getrandbits(43) if run.rng.random() < 0.7 else run.rng.getrandbits(8)
             run.config(opcode, base, run.rng.getrandbits(1), run.rng.getrandbits(1),
                        filler=(segments[0], strands[0]))
+        if run.rng.random() < 0.04:
+            inv_seg, inv_attr = LINE_BITS[line_configs % len(LINE_BITS)]
+            line_configs += 1
+            if run.rng.random() < 0.2:
+                base = run.rng.getrandbits(43)
+            else:
+                named = run.rng.choice(segments) if inv_seg else run.rng.choice(strands)
+                base = (run.rng.getrandbits(11) << 32) | named
+            run.config(model.OP_INVALIDATE_LINE, base, inv_seg, inv_attr, filler=(segments[0], strands[0]))
         segment = run.rng.choice(segments) if run.rng.random() < 0.7 else run.rng.getrandbits(32)
         strand = run.rng.choice(strands) if run.rng.random() < 0.7 else run.rng.getrandbits(27)
         u = run.rng.choice(SPECIAL_U) if run.rng.random() < 0.1 else None
@@ -694,7 +829,7 @@ def random_run(name, seed):
 
 
 RUNS = (workload, gathered, misses, config, reset, backpressure, taper, special, lanes,
-        lambda: random_run("random_1", 1), lambda: random_run("random_2", 2))
+        lambda: random_run("random_1", 1), lambda: random_run("random_2", 2), invalidate)
 
 
 def write_all(folder):
diff --git a/model/hau_model.py b/model/hau_model.py
--- a/model/hau_model.py
+++ b/model/hau_model.py
@@ -25,7 +25,7 @@ CFG_BASE_LSB = 5
 OP_SEG_BASE = 0
 OP_ATTR_BASE = 1
 OP_INVALIDATE = 2
-OP_NONE = 3
+OP_INVALIDATE_LINE = 3
 
 # RESULT RECORD
 RESULT_WIDTH = 336
@@ -49,6 +49,9 @@ LINE_ADDRESS_WIDTH = 43
 LINE_ADDRESS_MASK = (1 << LINE_ADDRESS_WIDTH) - 1
 KIND_SEGMENT = 0
 KIND_ATTRIBUTE = 1
+BANKS = 4
+SEGMENT_LINES = 256
+ATTRIBUTE_LINES = 64
 
 # CASE FILES
 INTAKE_DIGITS = INTAKE_WIDTH // 4
@@ -288,6 +291,45 @@ def surface_normal(point, curve, w):
     return tuple(fp.mul(v, reciprocal) for v in offset)
 
 
+# CACHE CONTENTS
+def segment_index(seg_id):
+    return (seg_id >> 2) & (SEGMENT_LINES - 1)
+
+
+def attribute_index(strand_id):
+    return strand_id & (ATTRIBUTE_LINES - 1)
+
+
+class BankCache:
+    """Line address held at each index of one bank, or None where the valid bit is clear."""
+
+    def __init__(self):
+        self.clear(KIND_SEGMENT)
+        self.clear(KIND_ATTRIBUTE)
+
+    def lines(self, kind):
+        return self.segment if kind == KIND_SEGMENT else self.attribute
+
+    def clear(self, kind):
+        if kind == KIND_SEGMENT:
+            self.segment = [None] * SEGMENT_LINES
+        else:
+            self.attribute = [None] * ATTRIBUTE_LINES
+
+    def clear_line(self, kind, index):
+        self.lines(kind)[index] = None
+
+    def holds(self, kind, index, address):
+        return self.lines(kind)[index] == address
+
+    def look_up(self, kind, index, address):
+        """Returns True on a miss, after which the bank holds the line."""
+        if self.holds(kind, index, address):
+            return False
+        self.lines(kind)[index] = address
+        return True
+
+
 # WHOLE UNIT
 class Unit:
     """Function of the unit over intake records taken in intake order."""
@@ -299,6 +341,8 @@ class Unit:
     def reset(self):
         self.seg_base = 0
         self.attr_base = 0
+        self.banks = [BankCache() for _ in range(BANKS)]
+        self.requests = []
 
     def segment_address(self, seg_id):
         return (self.seg_base + seg_id) & LINE_ADDRESS_MASK
@@ -306,14 +350,46 @@ class Unit:
     def attribute_address(self, strand_id):
         return (self.attr_base + strand_id) & LINE_ADDRESS_MASK
 
+    def clear_all(self, kind):
+        for bank in self.banks:
+            bank.clear(kind)
+
     def configure(self, config, lane=0):
         # A configuration on lane 1 is accepted and dropped.
         if lane == 1:
             return
         if config.opcode == OP_SEG_BASE:
             self.seg_base = config.base
+            self.clear_all(KIND_SEGMENT)
         elif config.opcode == OP_ATTR_BASE:
             self.attr_base = config.base
+            self.clear_all(KIND_ATTRIBUTE)
+        elif config.opcode == OP_INVALIDATE:
+            if config.inv_seg:
+                self.clear_all(KIND_SEGMENT)
+            if config.inv_attr:
+                self.clear_all(KIND_ATTRIBUTE)
+        elif config.opcode == OP_INVALIDATE_LINE:
+            # The base reads as a seg_id for the segment line and as a strand_id for the
+            # attribute line. The valid bit is cleared whatever line its index holds.
+            if config.inv_seg:
+                self.banks[config.base & (BANKS - 1)].clear_line(KIND_SEGMENT, segment_index(config.base))
+            if config.inv_attr:
+                for bank in self.banks:
+                    bank.clear_line(KIND_ATTRIBUTE, attribute_index(config.base))
+
+    def look_up(self, hit):
+        """Lines that the hit's bank must request, as (bank, kind, line address)."""
+        bank = hit.seg_id & (BANKS - 1)
+        missed = []
+        segment = self.segment_address(hit.seg_id)
+        if self.banks[bank].look_up(KIND_SEGMENT, segment_index(hit.seg_id), segment):
+            missed.append((bank, KIND_SEGMENT, segment))
+        attribute = self.attribute_address(hit.strand_id)
+        if self.banks[bank].look_up(KIND_ATTRIBUTE, attribute_index(hit.strand_id), attribute):
+            missed.append((bank, KIND_ATTRIBUTE, attribute))
+        self.requests.extend(missed)
+        return missed
 
     def curve(self, hit):
         segment = self.lines.line(KIND_SEGMENT, self.segment_address(hit.seg_id))
@@ -345,6 +421,7 @@ class Unit:
         if isinstance(record, Config):
             self.configure(record, lane)
             return None
+        self.look_up(record)
         return encode_result(self.result(record))
 
 
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -356,7 +356,7 @@ class UnitTest(unittest.TestCase):
 
     def test_configurations_without_base_effect(self):
         unit = model.Unit()
-        for opcode in (model.OP_INVALIDATE, model.OP_NONE):
+        for opcode in (model.OP_INVALIDATE, model.OP_INVALIDATE_LINE):
             unit.take(model.encode_config(model.Config(opcode, 1, 1, 77)))
         self.assertEqual((unit.seg_base, unit.attr_base), (0, 0))
 
@@ -386,6 +386,103 @@ class UnitTest(unittest.TestCase):
         self.assertEqual(result.normal, tuple(fp.sub(p, c) for p, c in zip(point, curve)))
 
 
+def held_lines(unit):
+    return {(bank, kind, index): address
+            for bank, cache in enumerate(unit.banks)
+            for kind in (model.KIND_SEGMENT, model.KIND_ATTRIBUTE)
+            for index, address in enumerate(cache.lines(kind)) if address is not None}
+
+
+class LineInvalidateTest(unittest.TestCase):
+    def warm_unit(self):
+        """Every bank holds segment indices 0 to 3 and 200, and strand indices 0 to 3 and 40."""
+        unit = model.Unit()
+        tag = 1
+        for bank in range(4):
+            for index in (0, 1, 2, 3, 200):
+                strand = index if index < 4 else 40
+                hit = simple_hit(tag, seg_id=(index << 2) | bank, strand_id=(7 << 6) | strand)
+                unit.take(model.encode_hit(hit))
+                tag += 1
+        self.assertEqual(len(held_lines(unit)), 4 * 5 * 2)
+        return unit
+
+    def line_config(self, inv_seg, inv_attr, base):
+        return model.encode_config(model.Config(model.OP_INVALIDATE_LINE, inv_seg, inv_attr, base))
+
+    def test_segment_line_in_addressed_bank(self):
+        unit = self.warm_unit()
+        before = held_lines(unit)
+        # a base whose tag bits name another line at index 200 of bank 2
+        unit.take(self.line_config(1, 0, (0x1234 << 10) | (200 << 2) | 2))
+        after = held_lines(unit)
+        self.assertEqual(set(before) - set(after), {(2, model.KIND_SEGMENT, 200)})
+        self.assertEqual((unit.seg_base, unit.attr_base), (0, 0))
+
+    def test_attribute_line_in_every_bank(self):
+        unit = self.warm_unit()
+        before = held_lines(unit)
+        # base[5:0] = 40 selects the index; bits 1:0 read as a bank are ignored
+        unit.take(self.line_config(0, 1, (0x55 << 6) | 40))
+        after = held_lines(unit)
+        self.assertEqual(set(before) - set(after), {(bank, model.KIND_ATTRIBUTE, 40) for bank in range(4)})
+
+    def test_both_bits(self):
+        unit = self.warm_unit()
+        before = held_lines(unit)
+        base = (3 << 2) | 1   # segment index 3 of bank 1, attribute index 13
+        unit.take(self.line_config(1, 1, base))
+        self.assertEqual(set(before) - set(held_lines(unit)), {(1, model.KIND_SEGMENT, 3)})
+        base = (0 << 2) | 1   # segment index 0 of bank 1, attribute index 1
+        unit.take(self.line_config(1, 1, base))
+        self.assertEqual(set(before) - set(held_lines(unit)),
+                         {(1, model.KIND_SEGMENT, 3), (1, model.KIND_SEGMENT, 0)}
+                         | {(bank, model.KIND_ATTRIBUTE, 1) for bank in range(4)})
+
+    def test_neither_bit(self):
+        unit = self.warm_unit()
+        before = held_lines(unit)
+        unit.take(self.line_config(0, 0, (200 << 2) | 2))
+        self.assertEqual(held_lines(unit), before)
+
+    def test_lane_one_dropped(self):
+        unit = self.warm_unit()
+        before = held_lines(unit)
+        unit.take(self.line_config(1, 1, (1 << 2) | 0), lane=1)
+        self.assertEqual(held_lines(unit), before)
+
+    def test_hit_after_invalidate_fetches_again(self):
+        unit = self.warm_unit()
+        # base 2: segment index 0 of bank 2, attribute index 2
+        unit.take(self.line_config(1, 1, 2))
+        sent = len(unit.requests)
+        unit.take(model.encode_hit(simple_hit(100, seg_id=(0 << 2) | 2, strand_id=(7 << 6) | 2)))
+        unit.take(model.encode_hit(simple_hit(101, seg_id=(2 << 2) | 0, strand_id=(7 << 6) | 2)))
+        unit.take(model.encode_hit(simple_hit(102, seg_id=(0 << 2) | 3, strand_id=(7 << 6) | 1)))
+        self.assertEqual(unit.requests[sent:], [(2, model.KIND_SEGMENT, 2),
+                                                 (2, model.KIND_ATTRIBUTE, (7 << 6) | 2),
+                                                 (0, model.KIND_ATTRIBUTE, (7 << 6) | 2)])
+
+    def test_results_unchanged(self):
+        hit = model.encode_hit(simple_hit(5, seg_id=(2 << 2) | 3, strand_id=(7 << 6) | 2))
+        unit = self.warm_unit()
+        before = unit.take(hit)
+        unit.take(self.line_config(1, 1, (2 << 2) | 3))
+        self.assertEqual(unit.take(hit), before)
+
+    def test_whole_cache_invalidates(self):
+        unit = self.warm_unit()
+        unit.take(model.encode_config(model.Config(model.OP_INVALIDATE, 1, 0, 0)))
+        self.assertEqual({kind for _, kind, _ in held_lines(unit)}, {model.KIND_ATTRIBUTE})
+        unit.take(model.encode_config(model.Config(model.OP_ATTR_BASE, 0, 0, 5)))
+        self.assertEqual(held_lines(unit), {})
+
+    def test_reset_clears(self):
+        unit = self.warm_unit()
+        unit.take(model.encode_marker(model.ResetMarker(4, 1)))
+        self.assertEqual(held_lines(unit), {})
+
+
 class CaseFileTest(unittest.TestCase):
     def test_cases_are_current(self):
         committed = os.path.join(ROOT, "tests", "cases")
@@ -399,7 +496,7 @@ class CaseFileTest(unittest.TestCase):
 
     def test_expected_from_intake(self):
         folder = os.path.join(ROOT, "tests", "cases")
-        for run in ("taper", "config", "reset"):
+        for run in ("taper", "config", "reset", "invalidate"):
             lines = model.read_lines(os.path.join(folder, "lines_{}.hex".format(run)))
             records = model.read_records(os.path.join(folder, "{}.in.hex".format(run)))
             expected = model.read_records(os.path.join(folder, "{}.exp.hex".format(run)))
