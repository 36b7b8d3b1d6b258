ECO 1, symmetric coefficient saturation: reference model and its tests.
The coefficient stage clamps to +-32767, a sum of exactly -32768 included.
Applied with patch -p1 to a copy of the project (eco/eco1.mk).

--- a/model/nlc_model.py
+++ b/model/nlc_model.py
@@ -22,6 +22,7 @@
 POWER_LIMIT = (1 << 32) - 1
 M_MIN = 8
 M_MAX = 14
+COEF_LIMIT = 32767
 
 # Term k is (second-order product, third factor or None). Products index the
 # history u0..u3 of the current sample.
@@ -46,6 +47,12 @@
     return max(-top - 1, min(top, value))
 
 
+# The correctors take a sign-magnitude coefficient, which has no code for
+# -32768, so the range is symmetric.
+def clamp_coefficient(value):
+    return max(-COEF_LIMIT, min(COEF_LIMIT, value))
+
+
 def signed(value, bits):
     value &= (1 << bits) - 1
     return value - (1 << bits) if value >> (bits - 1) else value
@@ -327,7 +334,7 @@
             c = self.coef[k]
             leaked = c if closing.leak == 0 else c - (c >> closing.leak)
             total = leaked + dumps[k]
-            self.coef[k] = sat(total, 16)
+            self.coef[k] = clamp_coefficient(total)
             if self.coef[k] != total:
                 status |= 2
         self.strobe = True
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -117,16 +117,94 @@
     assert closed.power == 360000
 
 
-def test_coefficient_update():
-    terms = 4
+def coefficient_stage(coef, dumps, leak=0, enable=0b1111):
+    """Coefficients and status bit 1 after one update from `coef`."""
+    terms = len(coef)
     core = Core(terms)
     core.clear()
-    core.closing = Config(terms, leak=1, enable=0b0111)
-    core.coef = [-32768, 5, 100, 77]
-    core.c6 = ([-32768, -1, 0, 50], 0, 0, 0, 0)
+    core.closing = Config(terms, leak=leak, enable=enable)
+    core.coef = list(coef)
+    core.c6 = (list(dumps), 0, 0, 0, 0)
     core.update(0)
-    assert core.coef == [-32768, 2, 50, 0]
-    assert core.snapshots[-1].status & 2
+    return core.coef, core.snapshots[-1].status & 2
+
+
+def test_coefficient_update():
+    # -32767 - (-32767 >>> 1) - 32768 = -49151
+    coef, status = coefficient_stage([-32767, 5, 100, 77], [-32768, -1, 0, 50],
+                                     leak=1, enable=0b0111)
+    assert coef == [-32767, 2, 50, 0]
+    assert status
+
+
+def test_coefficient_negative_limit():
+    # From zero, d = -32768 sums to -32768, which has no code
+    assert coefficient_stage([0] * 4, [-32768, 0, 0, 0]) == ([-32767, 0, 0, 0],
+                                                            2)
+    assert coefficient_stage([-1] * 4, [-32767, 0, 0, 0]) == (
+        [-32767, -1, -1, -1], 2)
+    assert coefficient_stage([0] * 4, [-32767, 0, 0, 0]) == ([-32767, 0, 0, 0],
+                                                            0)
+    assert coefficient_stage([-32767] * 4, [-32768] * 4) == ([-32767] * 4, 2)
+
+
+def test_coefficient_leak_to_minimum():
+    # -32767 >>> 1 = -16384, so l = -16383 and l + d = -32768
+    assert coefficient_stage([-32767, 0, 0, 0], [-16385, 0, 0, 0],
+                             leak=1) == ([-32767, 0, 0, 0], 2)
+    # -16384 >>> 1 = -8192, l = -8192
+    assert coefficient_stage([-16384, 0, 0, 0], [-24576, 0, 0, 0],
+                             leak=1) == ([-32767, 0, 0, 0], 2)
+    assert coefficient_stage([-16384, 0, 0, 0], [-24575, 0, 0, 0],
+                             leak=1) == ([-32767, 0, 0, 0], 0)
+
+
+def test_coefficient_positive_limit():
+    assert coefficient_stage([32000, 0, 0, 0], [767, 0, 0, 0]) == (
+        [32767, 0, 0, 0], 0)
+    assert coefficient_stage([32000, 0, 0, 0], [768, 0, 0, 0]) == (
+        [32767, 0, 0, 0], 2)
+    # 32767 >>> 1 = 16383, l = 16384
+    assert coefficient_stage([32767, 0, 0, 0], [16383, 0, 0, 0],
+                             leak=1) == ([32767, 0, 0, 0], 0)
+
+
+def test_disabled_term_at_limit():
+    # A disabled term goes to zero whatever its sum, and sets no status
+    assert coefficient_stage([-32767, 0, 0, 0], [-32768, 0, 0, 0],
+                             enable=0b1110) == ([0, 0, 0, 0], 0)
+
+
+def test_first_updates_at_limits():
+    # Raw -2048 and corrected -32768 on every lane give e = 2^16 with taps
+    # of -32, so at m = 8 a sum is +-2^24 and step 8 makes it +-65536. The
+    # dumps saturate at +32767 (third order) and -32768 (second order), and
+    # the coefficient stage clamps only the second.
+    frames = [[0x800] * 4]
+    taps = (-32, -32, -32, -32)
+    for enable, coef, status in ((0b1010, [0, 32767, 0, 32767], 0),
+                                 (0b0101, [-32767, 0, -32767, 0], 2)):
+        ring = Ring(4, [(0, "write", Config(4, taps, 8, 0, 8, enable))])
+        cycles = 1200
+        rst_n = [0] * 24 + [1] * (cycles - 24)
+        core = Core(4, ring)
+        core.dump_values = []
+        original = core.dump
+
+        def dump(core=core, original=original):
+            original()
+            core.dump_values.append(core.c6[0])
+
+        core.dump = dump
+        for n in range(cycles):
+            core.clock(1, frames[0], 1, [0x8000] * 4, rst_n[n])
+        third = core.snapshots[2]
+        dumps = [(-32768, 32767)[k % 2] if enable >> k & 1 else 0
+                 for k in range(4)]
+        assert core.dump_values[2] == dumps, core.dump_values[2]
+        assert third.coef == coef, third.coef
+        assert third.status & 2 == status, third.status
+        assert third.status & 1 == 0
 
 
 # ----------------------------------------------------------------------------
@@ -191,6 +269,7 @@
             if cor_valid[n]:
                 assert frame == cor[n], n
         replay(terms, "reset_slow")
+        replay(terms, "coef_exact")
 
 
 # ----------------------------------------------------------------------------
@@ -280,7 +359,7 @@
         rows = read_index(terms)
         # The cases' total length sets the bench time. full_scale alone holds
         # two accumulations of 2^14 frames.
-        assert sum(row[0] for row in rows.values()) < 160000, terms
+        assert sum(row[0] for row in rows.values()) < 180000, terms
         for name, (cycles, updates, events, closed, ratio) in rows.items():
             assert ratio == (slow if name == "reset_slow" else nominal), name
             timing = gen.Timing(terms, ratio)
--- a/model/README.rst
+++ b/model/README.rst
@@ -36,9 +36,12 @@
 =================================== ===============================================
 Reset pulse shorter than two edges  Not a reset. Cases never use one
 Sequence after a core reset         The first update after a core reset carries 1
-Status bit 1                        Set when the coefficient stage saturates an
-                                    enabled term. A dump that saturates while
-                                    l(k) + d(k) stays in range does not set it
+Status bit 1                        Set when the coefficient stage clamps an
+                                    enabled term to -32767 or +32767, also for a
+                                    sum of exactly -32768. A dump that saturates
+                                    while l(k) + d(k) stays within +-32767 does
+                                    not set it, so a first update from c(k) = 0
+                                    sets it for d(k) = -32768 but not for +32767
 Status bit 3                        Set for every configuration delivered by a
                                     handshake, also defaults after a ring reset
 Hold-out after a boundary           Only the write fields count as a change, not
