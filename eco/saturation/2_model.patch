diff -ruN a/model/ldpcd_model.py b/model/ldpcd_model.py
--- a/model/ldpcd_model.py
+++ b/model/ldpcd_model.py
@@ -450,6 +450,20 @@
     return [int(beat) for beat in beats]
 
 
+SATURATED_CODES = (31, -31, -32)
+
+
+def saturated_llrs(beats):
+    """SATURATED after the given port transfers: LLRs of magnitude 7.75 or more, modulo 2^16."""
+    count = 0
+    for beat in beats:
+        for lane in range(4):
+            code = (beat >> (6 * lane)) & 0x3F
+            if code - 64 * (code >> 5) in SATURATED_CODES:
+                count += 1
+    return count % (1 << 16)
+
+
 def decision_beats(decided):
     """Output beats of one frame as (dec_last << 16) | dec_data."""
     decided = np.asarray(decided, dtype=np.int64)
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -76,7 +76,8 @@
         for length, iterations, entries in self.configs:
             lines += [f"{length:03x}", f"{iterations:x}"] + [f"{value:02x}" for value in entries]
         write_lines(folder / "config.hex", lines)
-        write_lines(folder / "counts.hex", [f"{len(self.configs):x}", f"{len(self.llr):x}", f"{len(self.dec):x}"])
+        write_lines(folder / "counts.hex", [f"{len(self.configs):x}", f"{len(self.llr):x}", f"{len(self.dec):x}",
+                                            f"{model.saturated_llrs(self.llr):x}"])
         write_lines(folder / "llr.hex", [f"{beat:07x}" for beat in self.llr])
         write_lines(folder / "dec.hex", [f"{beat:05x}" for beat in self.dec])
         if self.dec_alt:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -205,3 +205,15 @@
     assert frames[0][1] == 3 and np.array_equal(frames[0][0][:3], first[:3])
     for raw, cut_position in frames[1:]:
         assert cut_position is None and np.array_equal(raw, second)
+
+
+def test_saturated_llrs_counts_the_end_codes():
+    codes = [31, -31, -32, 30, -30, 0, 1, -1]
+    beats = [sum((code & 0x3F) << (6 * lane) for lane, code in enumerate(group))
+             for group in (codes[0:4], codes[4:8])]
+    assert model.saturated_llrs(beats) == 3
+    assert model.saturated_llrs([beats[0] | (1 << 24)]) == 3
+    full = sum((31 & 0x3F) << (6 * lane) for lane in range(4))
+    assert model.saturated_llrs([full] * 16384) == 0
+    assert model.saturated_llrs([full] * 16385) == 4
+
