The decisions run ends with occasions whose Nocc is exactly at the noise floor or one unit under it, and every run whose decisions never took the floor ends with two UEs on an all-zero band.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -162,6 +162,41 @@
     return slot(low), slot(high)
 
 
+def unit_value(probe, n):
+    # the least 12-bit value at subcarrier 0 of PRB index n that the probe sums to an energy of exactly 1
+    for value in range(1, 2048):
+        y = pm.lane([(value, 0, value, 0)] + [(0, 0, 0, 0)] * 11, probe.u, probe.cs, n)
+        if pm.energy(y[0], y[1]) == 1 and pm.energy(y[2], y[3]) == 1:
+            return value
+    raise AssertionError(f"no sample gives probe {probe} a unit of energy on PRB index {n}")
+
+
+def floor_units(config, units, busy=0):
+    # one symbol in which the probe of each interlace m of units sees units[m] PRB-antenna sums of energy 1
+    # and its other sums at 0, so that Nocc counts the sums. every value on interlace 4 is busy, which only the
+    # in-band energy sees.
+    values = [[0, 0, 0, 0] for _ in range(pm.SUBCARRIERS)]
+    for m, count in units.items():
+        probe = config.probes[m]
+        assert m != 4 and probe.active and count <= 2 * pm.prb_count(m)
+        for index in range(count):
+            n, a = divmod(index, 2)
+            values[12 * (m + 5 * n)][2 * a] = 16 * unit_value(probe, n)
+    for n in range(pm.prb_count(4)):
+        for k in range(12):
+            values[12 * (4 + 5 * n) + k] = [16 * busy] * 4
+    return [pm.pack(tuple(v)) for v in values]
+
+
+def occasion_sums(config, symbols):
+    # Nocc of every entry once the symbols, from symbol 0 on, have gone through the model
+    model = pm.Model(strict=False)
+    model.config = config
+    for s, words in enumerate(symbols):
+        model.sequence(s, words)
+    return model.nocc
+
+
 # case building
 
 class Case:
@@ -229,8 +264,8 @@
         for s in symbols:
             self.symbol(s, air.words(s))
 
-    def intend(self, entry, status=None, prior=None, occupied=None):
-        self.intents.append((entry, status, prior, occupied))
+    def intend(self, entry, status=None, prior=None, occupied=None, floor=None):
+        self.intents.append((entry, status, prior, occupied, floor))
 
     def generate(self):
         model = pm.Model(strict=True)
@@ -256,7 +291,7 @@
         if len(decoded) != len(self.intents):
             raise AssertionError(f"{self.name}: {len(decoded)} reports, {len(self.intents)} intended")
         for index, (got, wanted) in enumerate(zip(decoded, self.intents)):
-            for field, value, want in zip(("entry", "status", "prior", "occupied"), got, wanted):
+            for field, value, want in zip(("entry", "status", "prior", "occupied", "floor"), got, wanted):
                 if want is not None and value != want:
                     raise AssertionError(f"{self.name}: report {index} {field} is {value}, intended {want}")
 
@@ -287,7 +322,21 @@
 
 
 def decode_report(word):
-    return word & 7, (word >> 3) & 3, (word >> 6) & 1, (word >> 5) & 1
+    return word & 7, (word >> 3) & 3, (word >> 6) & 1, (word >> 5) & 1, (word >> 7) & 1
+
+
+def muted_occasions(case, config):
+    # a last list of two UEs of Lc = 2, on the wide interlace 0 and on interlace 1, under the run's own probes
+    # and thresholds. four all-zero symbols leave Nocc at 0, so both decisions take the noise floor.
+    muted = make_list([ue(0, 5, 1, 0, 2), ue(1, 8, 4, 0, 2)], config.probes, config.thr_det, config.thr_lbt,
+                      config.thr_code)
+    zeros = [0] * pm.SUBCARRIERS
+    assert occasion_sums(muted, [zeros] * 4)[:2] == [0, 0]
+    case.load(muted)
+    for s in range(4):
+        case.symbol(s, zeros)
+    for e in range(2):
+        case.intend(e, 2, 0, 0, 1)
 
 
 # cases
@@ -328,6 +377,7 @@
     case.capture()
     case.stray(air.words(9)[:240])
     case.capture()
+    muted_occasions(case, config)
     return case
 
 
@@ -368,6 +418,7 @@
     for e in report_order(config, range(8)) * 2:
         case.intend(e)
     case.capture()
+    muted_occasions(case, config)
     return case
 
 
@@ -491,6 +542,28 @@
     for e in range(8):
         case.intend(e % 4, 2, None, 0)
     case.capture()
+
+    # Nocc at the noise floor and one unit under it. the list nests an occasion of Lc = 2 (symbols 4 to 7) in one
+    # of Lc = 4 (symbols 0 to 7) on the wide interlace 0 and on the narrow interlace 1. each slot takes one sum
+    # away in symbol 4 on one interlace, which puts both of its entries one unit under the floor. busy symbols 0
+    # to 3 on interlace 4 raise Tocc of the long occasions to DTX and leave the short ones LBT failures.
+    edges = make_list([ue(0, 5, 1, 0, 4, 2), ue(0, 5, 3, 4, 2, 1), ue(1, 8, 4, 0, 4, 3), ue(1, 8, 2, 4, 2, 1)],
+                      config.probes)
+    floors = [pm.noise_floor(entry.m, entry.lc) for entry in edges.ues[:4]]
+    assert floors == [176, 88, 160, 80]
+    case.load(edges)
+    for short in (1, 0):
+        symbols = []
+        for s in range(8):
+            units = {0: 22, 1: 20}
+            units[short] -= int(s == 4)
+            symbols.append(floor_units(edges, units, 32 if s < 4 else 0))
+            case.symbol(s, symbols[-1])
+        wanted = [floor - int(entry.m == short) for floor, entry in zip(floors, edges.ues)]
+        assert occasion_sums(edges, symbols)[:4] == wanted
+        for e, entry in enumerate(edges.ues[:4]):
+            case.intend(e, 1 if entry.lc == 4 else 2, 0, 0, int(entry.m == short))
+    case.capture()
     return case
 
 
@@ -519,6 +592,7 @@
     for e, status in ((2, 1), (3, 0), (0, 1), (1, 0)):
         case.intend(e, status)
     case.capture()
+    muted_occasions(case, config)
     return case
 
 
@@ -610,6 +684,7 @@
     for e, prior in priors + priors[:4] + priors:
         case.intend(e, None, prior)
     case.capture()
+    muted_occasions(case, third)
     return case
 
 
@@ -661,6 +736,7 @@
     for e in (3, 2, 5):
         case.intend(e)
     case.capture()
+    muted_occasions(case, third)
     return case
 
 
@@ -726,6 +802,7 @@
     for e in range(8):
         case.intend(e, 0, int(e in (2, 5)))
     case.capture()
+    muted_occasions(case, config)
     return case
 
 
@@ -762,6 +839,7 @@
     for e in report_order(second, range(5)):
         case.intend(e, 0, int(e == 4))
     case.capture()
+    muted_occasions(case, second)
     return case
 
 
@@ -800,6 +878,7 @@
     for e in report_order(config, range(6)):
         case.intend(e, 0, 0)
     case.capture()
+    muted_occasions(case, config)
     return case
 
 
@@ -822,6 +901,7 @@
         for e in range(8):
             case.intend(e, 0, 1)
     case.capture()
+    muted_occasions(case, config)
     return case
 
 
@@ -831,10 +911,12 @@
 SUMMARIES = {
     "directed": "Eight UEs on all five interlaces with both code lengths over two slots, some with a sounding prior and "
                 "some without, one report per occasion. Stray words, an abandoned symbol, symbol 15 and a saturated "
-                "dropped-word counter follow.",
+                "dropped-word counter follow. The run ends with two UEs on an all-zero band, whose decisions both "
+                "take the noise floor.",
     "backpressure": "Eight UEs over two rounds of symbols 0 to 7 with sounding updates among the samples, run with "
                     "random valid and ready on all three ports. A report hold then fills the FIFO, so that two "
-                    "symbols wait in the sequencer and a third waits for the half of the second.",
+                    "symbols wait in the sequencer and a third waits for the half of the second. The run ends with "
+                    "two UEs on an all-zero band, whose decisions both take the noise floor.",
     "full_list": "Eight UEs and the probes of the four used interlaces (12 UE-symbols a symbol), then a list with "
                  "entries that fail the active rules, a probe out of range and a UE on an interlace without a "
                  "probe. A last list holds one entry that starts a symbol too late for its length.",
@@ -842,26 +924,34 @@
                  "a received UE on a noise band at a high level and at 0 dB, a UE whose data lies just under and "
                  "just over the occupancy threshold, all-zero symbols and samples below the rounding step. Under a "
                  "report hold, a last slot is held in the sequencer's queue, in which only symbol 1 carries energy "
-                 "and every entry ends just short of DTX.",
+                 "and every entry ends just short of DTX. A last list then brings Nocc to exactly the noise floor "
+                 "and one unit under it, for both code lengths on the wide interlace 0 and on interlace 1.",
     "shared_shift": "Two pairs of UEs that differ only in cover code (lengths 4 and 2). One UE of each pair sends, "
-                    "then the other.",
+                    "then the other. The run ends with two UEs on an all-zero band, whose decisions both take the "
+                    "noise floor.",
     "srs_timing": "An update that completes within its UE's occasion, a first occasion without a prior, repeated "
                   "updates of one entry with missing centres and ignored words, a list rewrite of an entry with a "
                   "pending prior and of one with an update in progress, and an update for an inactive entry. A "
                   "report hold then keeps a symbol 0 in the sequencer until the rest of an update streams in, so "
-                  "that the list it applies changes the entry in mid-update.",
+                  "that the list it applies changes the entry in mid-update. The run ends with two UEs on an "
+                  "all-zero band, whose decisions both take the noise floor.",
     "ring_update": "A list loaded in mid-traffic and applied at the next symbol 0, a second load ignored while the "
                    "first waits, an open occasion kept by an unchanged entry and lost by a changed one, and a load "
-                   "and capture.",
+                   "and capture. The run ends with two UEs on an all-zero band, whose decisions both take the noise "
+                   "floor.",
     "reset_core": "A core reset with eight reports in the FIFO and the next symbol in the gather, a dropped word "
                   "and a sounding word in the first cycle after it, and a reset just after a ring load whose list "
-                  "is then applied. The first reset is then repeated in scan mode, and a new list is loaded.",
+                  "is then applied. The first reset is then repeated in scan mode, and a new list is loaded. The run "
+                  "ends with two UEs on an all-zero band, whose decisions both take the noise floor.",
     "reset_ring": "A ring reset while samples flow and a sounding update is in progress, with words on both core "
-                  "ports in its first cycle, then a new list.",
+                  "ports in its first cycle, then a new list. The run ends with two UEs on an all-zero band, whose "
+                  "decisions both take the noise floor.",
     "reset_both": "Both resets at their minimum length at the start and again with occasions open, followed by a "
-                  "new load of the list.",
+                  "new load of the list. The run ends with two UEs on an all-zero band, whose decisions both take "
+                  "the noise floor.",
     "workload": "Eight UEs on all five interlaces with all five probes, 13 UE-symbols in each of 16 symbols. The "
-                "last capture holds 13 UE-symbols and a span of 288 cycles.",
+                "last capture holds 13 UE-symbols and a span of 288 cycles. The run ends with two UEs on an all-zero "
+                "band, whose decisions both take the noise floor.",
 }
 
 README = """\
