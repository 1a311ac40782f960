Report word 0 bit 7 (n_floor) in the model, with tests of the bit at the floor edges and for every status.
--- a/model/pucch_model.py
+++ b/model/pucch_model.py
@@ -226,9 +226,13 @@
 
 # detector
 
+def noise_floor(m, lc):
+    return 4 * lc * prb_count(m)
+
+
 def decide(E, H, z, nocc, tocc, no_probe, m, lc, thr_det, thr_lbt, thr_code):
     npm = prb_count(m)
-    N = max(nocc, 4 * lc * npm)
+    N = max(nocc, noise_floor(m, lc))
     if no_probe:
         status = 3
     elif 32 * E > thr_det * N:
@@ -241,8 +245,8 @@
     return status, int(occupied), N
 
 
-def report_words(entry, status, occupied, prior, symbol, E, N, H, z):
-    first = (entry | status << 3 | occupied << 5 | prior << 6 | symbol << 8
+def report_words(entry, status, occupied, prior, floor_taken, symbol, E, N, H, z):
+    first = (entry | status << 3 | occupied << 5 | prior << 6 | floor_taken << 7 | symbol << 8
              | usat(E >> 8, 24) << 16 | usat(N >> 8, 24) << 40)
     second = (z[0] & 0xFFFFFF) | (z[1] & 0xFFFFFF) << 24 | usat(H >> 8, 16) << 48
     return [(0, first), (1, second)]
@@ -519,7 +523,8 @@
             E, H, z, prior = results[e]
             status, occupied, N = decide(E, H, z, self.nocc[e], self.tocc[e], self.no_probe[e], ue.m, ue.lc,
                                          config.thr_det, config.thr_lbt, config.thr_code)
-            self.reports.extend(report_words(e, status, occupied, prior, s, E, N, H, z))
+            floor_taken = int(self.nocc[e] < noise_floor(ue.m, ue.lc))
+            self.reports.extend(report_words(e, status, occupied, prior, floor_taken, s, E, N, H, z))
             self.reports_made += 1
 
     # estimator
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,6 @@
 import re
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import numpy as np
@@ -11,9 +12,15 @@
 
 ROOT = Path(__file__).resolve().parent.parent
 
+# a patched copy of the model and cases has no doc folder, so it reads the specification of the project that it
+# runs from
+SPEC = ROOT / "doc" / "plan.rst"
+if not SPEC.exists():
+    SPEC = Path.cwd() / "doc" / "plan.rst"
+
 
 def spec_table(title):
-    text = (ROOT / "doc" / "plan.rst").read_text()
+    text = SPEC.read_text()
     section = text[text.index(f"\n{title}\n"):]
     rows = []
     for line in section.splitlines()[3:]:
@@ -159,9 +166,78 @@
         model.sequence(s, [0] * pm.SUBCARRIERS)
     first = model.reports[0][1]
     assert (first >> 3) & 3 == 2
+    assert (first >> 7) & 1 == 1
     assert first >> 16 == 0
 
 
+class GivenProbes(pm.Model):
+    # each probe that runs measures the next energy of the list, whatever the samples
+
+    def __init__(self, config, energies):
+        super().__init__(strict=False)
+        self.config = config
+        self.energies = list(energies)
+
+    def probe(self, m, probe, x12):
+        return self.energies.pop(0)
+
+
+def floor_reports(m, lc, nocc, thresholds=(64, 40, 128), value=0, probed=None):
+    # one occasion of entry 0, whose first probed symbol brings all of nocc. the samples are zero but for
+    # value at subcarrier 0 of the entry's first PRB on both antennas.
+    symbols = range(2 * lc)
+    probed = symbols if probed is None else probed
+    config = gen.make_list([gen.ue(m, 3, 0, 0, lc)], [pm.ProbeEntry(1, 3, 6)] * 5, *thresholds)
+    unprobed = replace(config, probes=(pm.ProbeEntry(),) * 5)
+    model = GivenProbes(config, [nocc] + [0] * (len(probed) - 1) if probed else [])
+    words = [0] * pm.SUBCARRIERS
+    words[12 * m] = pm.pack((value, 0, value, 0))
+    for s in symbols:
+        model.config = config if s in probed else unprobed
+        model.sequence(s, words)
+    assert model.nocc[0] == nocc and not model.energies
+    assert len(model.reports) == 2
+    return model.reports[0][1], model.reports[1][1]
+
+
+def status_and_floor(first):
+    assert (first >> 12) & 15 == 0
+    return (first >> 3) & 3, (first >> 7) & 1
+
+
+def test_floor_bit_at_the_floor_edges():
+    for m, lc, floor in ((0, 2, 88), (1, 2, 80), (0, 4, 176), (4, 4, 160)):
+        assert pm.noise_floor(m, lc) == floor
+        assert pm.decide(0, 0, (0, 0), floor - 1, 0, False, m, lc, 64, 40, 128)[2] == floor
+        bits = {nocc: status_and_floor(floor_reports(m, lc, nocc)[0])[1]
+                for nocc in (0, 1, floor - 1, floor, floor + 1, 255, 256, (1 << 32) - 1)}
+        assert bits == {0: 1, 1: 1, floor - 1: 1, floor: 0, floor + 1: 0, 255: 0, 256: 0, (1 << 32) - 1: 0}
+
+        # one unit below the floor gives the same N, so bit 7 is all that differs
+        below = floor_reports(m, lc, floor - 1)
+        equal = floor_reports(m, lc, floor)
+        assert below[0] ^ equal[0] == 1 << 7
+        assert below[1] == equal[1]
+
+
+def test_floor_bit_with_every_status():
+    detected = (0, (64, 40, 128), 16000)
+    dtx = (1, (64, 0, 128), 0)
+    lbt = (2, (64, 40, 128), 0)
+    for m, lc in ((0, 2), (3, 2), (0, 4), (2, 4)):
+        floor = pm.noise_floor(m, lc)
+        for status, thresholds, value in (detected, dtx, lbt):
+            for nocc, bit in ((floor - 1, 1), (floor, 0)):
+                first, _ = floor_reports(m, lc, nocc, thresholds, value)
+                assert status_and_floor(first) == (status, bit)
+
+        # status 3 with the probe missing from the last symbol only, and from every symbol
+        last = range(2 * lc - 1)
+        assert status_and_floor(floor_reports(m, lc, floor - 1, probed=last)[0]) == (3, 1)
+        assert status_and_floor(floor_reports(m, lc, floor, probed=last)[0]) == (3, 0)
+        assert status_and_floor(floor_reports(m, lc, 0, probed=())[0]) == (3, 1)
+
+
 # shared shift
 
 def test_silent_ue_sharing_the_shift_is_not_detected():
