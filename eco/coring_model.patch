diff -ruN base/model/test_model.py new/model/test_model.py
--- base/model/test_model.py
+++ new/model/test_model.py
@@ -149,6 +149,129 @@
 
 
 # ----------------------------------------------------------------------------
+# Coring of level 0
+# ----------------------------------------------------------------------------
+
+class Coring(unittest.TestCase):
+
+    def test_rule_over_every_detail(self):
+        for threshold in (0, 1, 2, 3, 17, 100, 682, 1023, 1365, 2046, 2047):
+            for value in range(m.BAND_MIN, m.BAND_MAX + 1):
+                cored = m.core(value, threshold)
+                if value > threshold:
+                    self.assertEqual(cored, value - threshold)
+                elif value < -threshold:
+                    self.assertEqual(cored, value + threshold)
+                else:
+                    self.assertEqual(cored, 0)
+                self.assertLessEqual(abs(cored), abs(value))
+                self.assertTrue(m.BAND_MIN <= cored <= m.BAND_MAX)
+                self.assertGreaterEqual(cored * value, 0)
+
+    def test_edges_of_the_dead_zone(self):
+        for threshold in (0, 1, 5, 300, 2046):
+            self.assertEqual(m.core(threshold, threshold), 0)
+            self.assertEqual(m.core(-threshold, threshold), 0)
+            self.assertEqual(m.core(threshold + 1, threshold), 1)
+            self.assertEqual(m.core(-threshold - 1, threshold), -1)
+
+    def test_extremes(self):
+        self.assertEqual(m.core(-2048, 0), -2048)
+        self.assertEqual(m.core(2047, 0), 2047)
+        self.assertEqual(m.core(2047, 2047), 0)
+        self.assertEqual(m.core(-2047, 2047), 0)
+        self.assertEqual(m.core(-2048, 2047), -1)
+        self.assertEqual(m.core(-2048, 1), -2047)
+
+    def test_threshold_zero_keeps_the_tile(self):
+        rng = random.Random(21)
+        for kind in ("flat", "noise", "binary", "smooth") * 2:
+            samples = random_tile(rng, kind)
+            weights = rng.getrandbits(40)
+            bounds = rng.getrandbits(16)
+            result = m.process_tile(samples, weights, bounds, threshold=0)
+            self.assertEqual(result.l, result.formed)
+            self.assertEqual(result.out, m.process_tile(samples, weights, bounds).out)
+
+    def test_only_level_0_changes(self):
+        rng = random.Random(22)
+        for threshold in (3, 40, 400):
+            samples = random_tile(rng, "noise")
+            plain = m.process_tile(samples, 0x8080808080, 0x1111)
+            cored = m.process_tile(samples, 0x8080808080, 0x1111, threshold=threshold)
+            self.assertEqual(cored.formed, plain.l)
+            self.assertEqual(cored.l[1:], plain.l[1:])
+            self.assertEqual(cored.b[1:], plain.b[1:])
+            self.assertEqual(cored.l[0], [[m.core(v, threshold) for v in row] for row in plain.l[0]])
+            self.assertNotEqual(cored.out, plain.out)
+
+    def test_no_reference_blends_to_cored_band(self):
+        rng = random.Random(23)
+        samples = random_tile(rng, "binary")
+        formed = m.process_tile(samples, 0, 0).l[0]
+        largest = max(abs(v) for row in formed for v in row)
+        small = m.process_tile(samples, 0, 0, threshold=7)
+        self.assertEqual(small.b[0], small.l[0])
+        self.assertEqual(small.q[0], small.l[0])
+        for threshold in (largest, largest + 1, 2047):
+            result = m.process_tile(samples, 0, 0, threshold=threshold)
+            self.assertTrue(all(v == 0 for row in result.l[0] for v in row))
+            self.assertTrue(all(v == 0 for row in result.b[0] for v in row))
+            self.assertEqual(result.widths[0], [0] * 64)
+        result = m.process_tile(samples, 0, 0, threshold=largest - 1)
+        self.assertTrue(any(abs(v) == 1 for row in result.l[0] for v in row))
+
+    def test_threshold_blends_with_reference(self):
+        rng = random.Random(24)
+        samples = random_tile(rng, "smooth")
+        reference = ([random_band(rng, m.TILE_WIDTH >> k, 60) for k in range(m.LEVELS)],
+                     [[rng.randint(0, m.G_MAX) for _ in range(2)] for _ in range(2)])
+        result = m.process_tile(samples, 0x404040A0C0, 0, reference, threshold=25)
+        expected = [[m.blend(m.core(v, 25), r, 0xC0) for v, r in zip(row, rrow)]
+                    for row, rrow in zip(result.formed[0], reference[0][0])]
+        self.assertEqual(result.b[0], expected)
+
+    def test_upper_spare_bits_do_nothing(self):
+        rng = random.Random(26)
+        tiles = [random_tile(rng, "smooth") for _ in range(4)]
+        blocks = []
+        for spare in (0x0000, 0xF800):
+            block = m.Block()
+            block.write(m.SPARE, spare)
+            setup(block)
+            for (plane, tile), samples in zip(((0, 0), (0, 1), (1, 0), (2, 0)), tiles):
+                send(block, plane, tile, samples)
+            blocks.append(block)
+        self.assertEqual(blocks[0].outputs, blocks[1].outputs)
+        self.assertEqual(blocks[0].expected_dram(), blocks[1].expected_dram())
+        self.assertEqual(blocks[1].read(m.SPARE), 0xF800)
+
+    def test_posted_write_is_a_write(self):
+        block = m.Block()
+        block.command(["N", "018", "0000f82a"], iter(()))
+        self.assertEqual(block.read(m.SPARE), 0xF82A)
+        self.assertEqual(block.live_spare & m.THRESHOLD_MASK, 0x2A)
+
+    def test_threshold_is_taken_per_tile(self):
+        rng = random.Random(25)
+        tiles = [random_tile(rng, "noise") for _ in range(4)]
+        block = m.Block()
+        setup(block)
+        block.write(m.SPARE, 0xF805)
+        send(block, 0, 0, tiles[0][:600])
+        block.write(m.SPARE, 0x0123)
+        send(block, 0, 0, tiles[0][600:])
+        send(block, 0, 1, tiles[1])
+        block.apb_reset()
+        block.write(m.CTRL, 1)
+        send(block, 1, 0, tiles[2])
+        self.assertEqual(block.read(m.SPARE), 0)
+        self.assertEqual([r.result.threshold for r in block.records], [5, 0x123, 0])
+        first = m.process_tile(tiles[0], 0x8080808080, 0, threshold=5).out
+        self.assertEqual([v for _, _, v in block.outputs[:m.TILE_SAMPLES]], first)
+
+
+# ----------------------------------------------------------------------------
 # Slot format and base store
 # ----------------------------------------------------------------------------
 
diff -ruN base/model/tnr_model.py new/model/tnr_model.py
--- base/model/tnr_model.py
+++ new/model/tnr_model.py
@@ -24,6 +24,7 @@
 BAND_MAX       = 2047
 OUT_MAX        = 1023
 FULL_WEIGHT    = 256
+THRESHOLD_MASK = 0x7FF
 
 RECIPROCAL_SHIFT = 17
 
@@ -131,6 +132,14 @@
             for row, crow in zip(g, coarse)]
 
 
+def core(value, threshold):
+    if value > threshold:
+        return value - threshold
+    if value < -threshold:
+        return value + threshold
+    return 0
+
+
 def recon(q, e):
     return clamp(q * (2 * e + 1), BAND_MIN, BAND_MAX)
 
@@ -192,6 +201,7 @@
 @dataclass
 class TileResult:
     g: list
+    formed: list
     l: list
     r: list
     b: list
@@ -199,6 +209,7 @@
     widths: list
     weights: list
     bounds: list
+    threshold: int
     collapsed: list
     out: list
 
@@ -219,7 +230,7 @@
     return [[0] * n for _ in range(n)]
 
 
-def process_tile(samples, weight_word, bound_word, reference=None):
+def process_tile(samples, weight_word, bound_word, reference=None, threshold=0):
     """reference is None or (list of R_0..R_3, R_4), all already reconstructed."""
     rows = [samples[y * TILE_WIDTH:(y + 1) * TILE_WIDTH] for y in range(TILE_WIDTH)]
     weights = split_weights(weight_word)
@@ -231,7 +242,10 @@
         g.append(reduce_level(g[k]))
 
     # detail bands
-    l = [detail(g[k], g[k + 1]) for k in range(LEVELS)]
+    formed = [detail(g[k], g[k + 1]) for k in range(LEVELS)]
+
+    # coring of level 0
+    l = [[[core(v, threshold) for v in row] for row in formed[0]]] + formed[1:]
 
     # reference
     if reference is None:
@@ -250,7 +264,7 @@
     # collapse
     collapsed = collapse(b[LEVELS], q, bounds)
     out = output_samples(collapsed[0])
-    return TileResult(g, l, r, b, q, widths, weights, bounds, collapsed, out)
+    return TileResult(g, formed, l, r, b, q, widths, weights, bounds, threshold, collapsed, out)
 
 
 # ----------------------------------------------------------------------------
@@ -741,7 +755,8 @@
         reference = None
         if record.use_ref:
             reference = (record.reference, self.base.read_tile(record.tile_linear))
-        record.result = process_tile(record.samples, record.weight, record.bound_word, reference)
+        record.result = process_tile(record.samples, record.weight, record.bound_word, reference,
+                                     record.spare & THRESHOLD_MASK)
         record.index = len(self.records)
         self.records.append(record)
         for i, v in enumerate(record.result.out):
@@ -783,7 +798,7 @@
     def command(self, words, samples):
         op = words[0]
         args = [int(x, 16) for x in words[1:]]
-        if op == "W":
+        if op in ("W", "N"):
             self.write(args[0], args[1])
         elif op == "R":
             value = self.read(args[0]) & args[1]
@@ -876,8 +891,9 @@
               % (record.in_range, record.matched, record.use_ref, record.store, record.frame_number,
                  record.frame_last))
     out.write("weight %010x w %s\n" % (record.weight, " ".join("%d" % w for w in result.weights)))
-    out.write("bound %04x e %s spare %04x\n"
-              % (record.bound_word, " ".join("%d" % e for e in result.bounds), record.spare))
+    out.write("bound %04x e %s spare %04x threshold %d\n"
+              % (record.bound_word, " ".join("%d" % e for e in result.bounds), record.spare,
+                 result.threshold))
     header = record.reference_header
     if header is not None:
         out.write("reference header tile %d frame %d e %s raw %x lengths %s\n"
@@ -888,7 +904,9 @@
                       for y in range(TILE_WIDTH)], out)
     for k in range(LEVELS + 1):
         dump_matrix("G%d" % k, result.g[k], out)
-    for k in range(LEVELS):
+    dump_matrix("L0", result.formed[0], out)
+    dump_matrix("L0C", result.l[0], out)
+    for k in range(1, LEVELS):
         dump_matrix("L%d" % k, result.l[k], out)
     for k in range(LEVELS + 1):
         dump_matrix("R%d" % k, result.r[k], out)
