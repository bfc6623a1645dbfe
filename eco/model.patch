--- a/model/cfu_model.py
+++ b/model/cfu_model.py
@@ -79,13 +79,20 @@
         return [strip.strip - self.first for strip in self.strips]
 
 
+def bridges(strip, next_strip, settings):
+    distance = next_strip.strip - strip.strip
+    if distance == 1:
+        return True
+    return distance <= settings.merge_distance and strip.charge > settings.seed
+
+
 def form_clusters(strips, settings):
     clusters = []
     open_cluster = None
     for strip in strips:
         joins = (
             open_cluster is not None
-            and strip.strip - open_cluster.strips[-1].strip <= settings.merge_distance
+            and bridges(open_cluster.strips[-1], strip, settings)
             and open_cluster.size < MAX_CLUSTER_STRIPS
         )
         if joins:
@@ -304,6 +311,7 @@
         self.windows = []
         self.records = []
         self.counters = {"records": 0, "dropped": 0, "exhausted": 0}
+        self.exhausted_seen = False
 
     def hit(self, stream, word):
         hit = decode_hit(stream, word)
@@ -321,6 +329,7 @@
         self.counters["records"] = min(self.counters["records"] + len(window.records), 0xFFFFFFFF)
         self.counters["dropped"] = min(self.counters["dropped"] + window.dropped, 0xFFFFFFFF)
         self.counters["exhausted"] = min(self.counters["exhausted"] + window.exhausted, 0xFFFF)
+        self.exhausted_seen = self.exhausted_seen or window.exhausted > 0
         return window
 
     def write(self, address, data):
@@ -329,6 +338,7 @@
         if address == CONTROL:
             if data & 1:
                 self.counters = dict.fromkeys(self.counters, 0)
+                self.exhausted_seen = False
         elif address == CLUSTER_CFG:
             self.settings = Settings(data & 0x3FF, (data >> 16) & 0x3, settings.t0, settings.velocity, settings.cut)
         elif address == FIT_CFG:
@@ -353,7 +363,7 @@
         if address == RECORDS:
             return self.counters["records"]
         if address == FIT_STATUS:
-            return self.counters["exhausted"] << 16
+            return (self.counters["exhausted"] << 16) | (int(self.exhausted_seen) << 3)
         if address == DROPPED:
             return self.counters["dropped"]
         return 0
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -25,6 +25,7 @@
     Cluster,
     Core,
     Strip,
+    bridges,
     encode_hit,
     fit_cluster,
 )
@@ -576,7 +577,163 @@
     return case
 
 
-CASE_BUILDERS = [workload, random_case, gaps, settings_case, drain, replacement, fit]
+# GAP RULE OF THE PRODUCTION REVISION
+def respin_gaps():
+    case = Case("respin_gaps")
+    rng = Random(0x5EED0011)
+
+    def strips(*items):
+        times = line_times(rng, items[-1][0] - items[0][0] + 1, slope_range=30)
+        return [(strip, charge, times[strip - items[0][0]]) for strip, charge in items]
+
+    # Pairs of neighbours within the gap that the base rule joins and this one does not
+    def base_rule_only(hits):
+        rows = [Strip(strip, charge, time) for strip, charge, time in sorted(hits)]
+        settings = case.settings
+        return sum(
+            1
+            for strip, following in zip(rows, rows[1:])
+            if following.strip - strip.strip <= settings.merge_distance and not bridges(strip, following, settings)
+        )
+
+    split_pairs = []
+
+    def window(hits):
+        split_pairs.append(base_rule_only(hits))
+        return case.window(hits)
+
+    case.comment("seed 100, gap 1: distance 2 after a strip at 100 splits, after 101 joins")
+    case.comment("20 21 | 23, 40 41 43, 60 | 62, 80 82, 100 102 | 104, 120 121 122 adjacent, 140 141 | 143 after charge 0")
+    case.comment("160 | 163 at distance 3")
+    case.write_settings(seed=100, gap=1, t0=0, velocity=64, cut=256)
+    gap_one = window(
+        strips((20, 300), (21, 100), (23, 300))
+        + strips((40, 300), (41, 101), (43, 300))
+        + strips((60, 100), (62, 300))
+        + strips((80, 101), (82, 50))
+        + strips((100, 300), (102, 40), (104, 300))
+        + strips((120, 300), (121, 5), (122, 300))
+        + strips((140, 300), (141, 0), (143, 300))
+        + strips((160, 300), (163, 300))
+    )
+
+    case.drain()
+    case.comment("seed 100, gap 2: distance 3 after a strip at 100 splits, after 101 joins")
+    case.comment("20 23 | 26, 40 43 46, 60 62 | 64, 80 82 85, 100 103 | 106 109 | 112, 200 203 206 ... 245 all above")
+    case.write_settings(gap=2)
+    gap_two = window(
+        strips((20, 300), (23, 100), (26, 300))
+        + strips((40, 300), (43, 101), (46, 300))
+        + strips((60, 300), (62, 100), (64, 300))
+        + strips((80, 300), (82, 101), (85, 300))
+        + strips((100, 500), (103, 20), (106, 500), (109, 20), (112, 500))
+        + strips(*[(200 + 3 * index, 101 + index) for index in range(16)])
+    )
+
+    case.drain()
+    case.comment("gap 3 acts as 2: 20 23 | 26, 40 43 46")
+    case.write_settings(gap=3)
+    gap_three = window(strips((20, 300), (23, 100), (26, 300)) + strips((40, 300), (43, 101), (46, 300)))
+
+    case.drain()
+    case.comment("gap 0 is unchanged: 20 21 22 | 24")
+    case.write_settings(gap=0)
+    window(strips((20, 300), (21, 100), (22, 300), (24, 300)))
+
+    case.drain()
+    case.comment("seed 0, gap 1: a strip of charge 0 bridges nothing, charge 1 does")
+    case.write_settings(seed=0, gap=1)
+    window(strips((10, 0), (12, 5)) + strips((30, 1), (32, 0)))
+    case.drain()
+    case.comment("seed 1023, gap 2: no strip is above, so only adjacent strips join and every cluster is dropped")
+    case.write_settings(seed=1023, gap=2)
+    window(strips((30, 1023), (31, 1023), (33, 1023), (50, 7), (53, 900)))
+
+    case.finish()
+
+    def sizes(result):
+        return [outcome.cluster.size for outcome in result.clusters]
+
+    require(sizes(gap_one) == [2, 1, 3, 1, 1, 2, 2, 1, 3, 2, 1, 1, 1], case, "the gap 1 splits")
+    require(sizes(gap_two) == [2, 1, 3, 2, 1, 3, 2, 2, 1, 16], case, "the gap 2 splits")
+    require(sizes(gap_three) == [2, 1, 3], case, "gap 3 acting as 2")
+    require(split_pairs[:3] == [4, 4, 1], case, "clusters that only the base rule merges")
+    return case
+
+
+# STICKY EXHAUSTED BIT
+def respin_sticky():
+    case = Case("respin_sticky")
+    rng = Random(0x5EED0012)
+
+    def read_fit_status(text):
+        case.comment(text)
+        case.read(FIT_STATUS)
+
+    def exhausted_window(exhausted, first=100):
+        return case.window(place(first, two_refit_cluster(rng, case.settings, exhausted=exhausted)))
+
+    read_fit_status("reset value")
+    case.write_settings(t0=256, velocity=64, cut=48)
+
+    case.comment("cut 0: four strips stop at three after one refit, three strips never refit")
+    case.write_settings(cut=0)
+    stop = case.window(
+        [(120, 200, 10), (121, 300, 40), (122, 250, 15), (123, 400, 70)] + [(140, 200, 10), (141, 300, 90), (142, 250, 15)]
+    )
+    case.drain()
+    read_fit_status("not set by a fit that stops at three strips")
+
+    case.comment("three outliers, the third inside the cut")
+    case.write_settings(cut=48)
+    kept = exhausted_window(False)
+    case.drain()
+    read_fit_status("not set by two refits that end inside the cut")
+
+    case.comment("three outliers, two rejected and the third still above the cut")
+    first = exhausted_window(True)
+    case.drain()
+    read_fit_status("set with the count")
+    case.write(FIT_STATUS, 0xFFFFFFFF)
+    case.write(CONTROL, 0)
+    read_fit_status("kept through a write to FIT_STATUS and a CONTROL write of 0")
+    case.write(CONTROL, 1)
+    read_fit_status("cleared with the counters by CONTROL[0]")
+
+    case.comment("two more clusters inside the cut leave it clear")
+    exhausted_window(False, first=20)
+    exhausted_window(False, first=200)
+    case.drain()
+    read_fit_status("still clear")
+
+    case.comment("cut 0: five strips end exhausted with three left, which sets it")
+    case.write_settings(cut=0)
+    five = case.window([(100, 200, 10), (101, 300, 40), (102, 250, 15), (103, 400, 70), (104, 100, 20)])
+    case.drain()
+    read_fit_status("set again")
+
+    case.comment("one exhausted fit among clusters inside the cut")
+    case.write_settings(cut=48)
+    hits = []
+    for index, start in enumerate(spread_starts(rng, 5, 8, 4)):
+        hits += place(start, two_refit_cluster(rng, case.settings, exhausted=index == 2))
+    rng.shuffle(hits)
+    mixed = case.window(hits)
+    case.finish()
+
+    def fits(result):
+        return [outcome.fit for outcome in result.clusters if outcome.kept]
+
+    require([(fit.refits, fit.exhausted) for fit in fits(stop)] == [(1, False), (0, False)], case, "the three-strip stop")
+    require([(fit.refits, fit.exhausted) for fit in fits(kept)] == [(2, False)], case, "two refits inside the cut")
+    require([(fit.refits, fit.exhausted) for fit in fits(first)] == [(2, True)], case, "an exhausted fit")
+    require([(fit.refits, fit.exhausted) for fit in fits(five)] == [(2, True)], case, "the exhausted five-strip fit")
+    require(sum(fit.exhausted for fit in fits(mixed)) == 1, case, "one exhausted fit among five")
+    require(case.core.exhausted_seen, case, "a set bit at the end")
+    return case
+
+
+CASE_BUILDERS = [workload, random_case, gaps, settings_case, drain, replacement, fit, respin_gaps, respin_sticky]
 
 
 # OUTPUT
