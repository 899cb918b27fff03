diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -1,4 +1,5 @@
 import argparse
+import itertools
 import os
 import sys
 from dataclasses import replace
@@ -926,8 +927,143 @@
     return slot_run(5)
 
 
+OVERFLOW_PALETTES = ([3, 14, 24, 35, 45, 56, 66, 77, 87, 98, 108, 119], [6, 16, 27, 37, 48, 58, 69, 79, 90, 100, 111, 121])
+
+# clusters and fired roads of each projection: eta overflow alone, phi overflow alone, both, overflow with more than
+# two candidates, more than two without overflow, and neither
+OVERFLOW_SHAPES = [
+    ((5, 0), (1, 0)), ((6, 1), (2, 1)), ((5, 2), (3, 2)), ((7, 2), (4, 1)),
+    ((1, 1), (5, 1)), ((2, 2), (6, 2)), ((0, 0), (5, 0)), ((4, 2), (7, 0)),
+    ((5, 1), (5, 1)), ((6, 0), (7, 0)), ((5, 2), (6, 2)),
+    ((5, 3), (2, 1)), ((2, 1), (6, 4)), ((6, 4), (5, 3)), ((5, 3), (1, 1)),
+    ((4, 3), (4, 1)), ((3, 3), (4, 4)),
+    ((4, 2), (4, 2)), ((4, 0), (4, 0)), ((1, 1), (1, 1)),
+]
+
+
+class OverflowRun(Run):
+    def __init__(self, *arguments, **options):
+        super().__init__(*arguments, **options)
+        self.after_finalize = []
+
+    def finalize(self):
+        super().finalize()
+        for check in self.after_finalize:
+            check()
+
+
+def shaped_frame(run, eta, phi):
+    """A frame whose projections have the given numbers of clusters and of fired roads."""
+    for _ in range(400):
+        frame = Frame()
+        for projection, (clusters, fired) in zip((ETA, PHI), (eta, phi)):
+            centers = sorted(run.random.sample(run.palette(projection), clusters))
+            evaluated = centers[:run.slots]
+            firing = run.random.sample(evaluated, fired)
+            for center in centers:
+                width = min(widths(center))
+                if center in firing or (center not in evaluated and run.random.random() < 0.5):
+                    run.add_track(frame, projection, center, width=width, bend=run.random.choice([0, 1, -1]))
+                else:
+                    run.add_track(frame, projection, center, width=width, pivots=(1, 0), confirms=(0, 0))
+        value = frame.value()
+        if not run.fits(value):
+            continue
+        result = directed_result(run, value)
+        fired = [sum(1 for code in result.codes[projection] if code) for projection in (ETA, PHI)]
+        overflow = [int(shape[0] > run.slots) for shape in (eta, phi)]
+        if fired == [eta[1], phi[1]] and list(result.overflow) == overflow:
+            return value
+    raise ScenarioError(f"{run.name}: no frame with eta {eta} and phi {phi}")
+
+
+def overflow():
+    run = OverflowRun("overflow", seed=40, cmd_offset_ns=5.1)
+    run.start(OVERFLOW_PALETTES, [(cm.ADDRESS_OVERLAP, overlap_zones(20, 110, 20, 110))])
+    run.settle(run.traffic)
+    shapes = itertools.count()
+    visible = [shape for shape in OVERFLOW_SHAPES if shape[0][0] > run.slots or shape[1][0] > run.slots]
+    reported = [shape for shape in visible if min(shape[0][1], shape[1][1]) == 0 or max(shape[0][1], shape[1][1]) <= 2]
+
+    def shaped():
+        return shaped_frame(run, *OVERFLOW_SHAPES[next(shapes) % len(OVERFLOW_SHAPES)])
+
+    def overflowing():
+        index = next(shapes)
+        if index % 4 == 3:
+            return run.traffic(busy=0.9)
+        return shaped_frame(run, *visible[index % len(visible)])
+
+    # frames whose bit 30 is set by the report alone, so that each crossing shows the setting that it had
+    def decisive():
+        return shaped_frame(run, *reported[next(shapes) % len(reported)])
+
+    def every_shape(rounds):
+        for _ in range(rounds * len(OVERFLOW_SHAPES)):
+            run.crossing(shaped())
+            if run.random.random() < 0.3:
+                run.crossing(run.traffic(busy=0.9))
+
+    # six eta clusters, one phi cluster and no fired road
+    example = shaped_frame(run, (6, 0), (1, 0))
+    for report, word in ((0, 0), (1, 0xC000_0000)):
+        result = directed_result(run, example, replace(run.settings, run=1 | report << 1))
+        if result.word != word:
+            raise ScenarioError(f"overflow: the example gives {result.word:08x} with overflow report {report}")
+
+    # every shape with the report off and on in turn, each write in mid-traffic
+    every_shape(2)
+    run.crossing(example)
+    for value in (3, 1, 3):
+        run.register(cm.ADDRESS_RUN, value)
+        run.settle(decisive)
+        every_shape(2)
+        run.crossing(example)
+
+    # the report kept through a command reset
+    rise = run.cmd_pulse(run.cmd_time(max(run.next_cmd, run.now_cmd()) + 2) - 9.0, 3 * 24.95)
+    run.next_cmd = rise + 6
+    for _ in range(30):
+        run.crossing(overflowing())
+
+    # run enable falling and rising with the report on
+    for value in (0, 3, 2, 3, 0, 3):
+        run.register(cm.ADDRESS_RUN, value)
+        run.settle(decisive)
+        for _ in range(20):
+            run.crossing(overflowing())
+
+    # a main reset with the report on, then a RUN write of 1 at the first command cycle that is sure to be accepted
+    run.partial(overflowing(), 1)
+    run.reset(5)
+    release = len(run.clk)
+    start = run.cmd_after(clk_time(release)) + 6
+    run.idle(2)
+    run.register(cm.ADDRESS_RUN, 1, at=start)
+    run.crossing(decisive())
+    run.settle(decisive)
+    every_shape(1)
+
+    def accepted_first():
+        outcomes = [run.held_edges(*variant) for variant in [(0, 0, 3), (1, 0, 4), (2, 1, 5)]]
+        if any(held[start - 1] for held in outcomes) or not any(held[start - 2] for held in outcomes):
+            raise ScenarioError("overflow: the RUN write after the reset is not at the first accepted cycle")
+        if not any(command.packet.start == start and not command.maybe and not command.lost
+                   for command in run.commands):
+            raise ScenarioError("overflow: the RUN write after the reset is not accepted")
+
+    run.after_finalize.append(accepted_first)
+
+    # the report again after the reset
+    run.register(cm.ADDRESS_RUN, 3)
+    run.settle(decisive)
+    every_shape(1)
+    run.fill(len(run.clk) + 40)
+    return run
+
+
 RUNS = [workload, clusters, muons, noise_delay, mask_update, packets, reset_main, reset_cmd, marker, mixed, ranks,
-        slots3, slots4, slots5]
+        slots3, slots4, slots5, overflow]
 
 
 
diff -ruN a/model/hoopoe_cm.py b/model/hoopoe_cm.py
--- a/model/hoopoe_cm.py
+++ b/model/hoopoe_cm.py
@@ -66,7 +66,7 @@
         if address == ADDRESS_DELAY:
             return replace(self, delay=data & 0xFF)
         if address == ADDRESS_RUN:
-            return replace(self, run=data & 1)
+            return replace(self, run=data & 3)
         if address == ADDRESS_DECLUSTER:
             return replace(self, decluster=data & 0x7F)
         if address == ADDRESS_OVERLAP:
@@ -75,6 +75,12 @@
             return replace(self, tables=data & 1)
         return self
 
+    def run_enable(self):
+        return self.run & 1
+
+    def overflow_report(self):
+        return self.run >> 1 & 1
+
     def noise_mask(self):
         strips = 0
         for index, word in enumerate(self.noise):
@@ -253,7 +259,11 @@
     first = make_candidate(first_pair, zones)
     second = make_candidate(second_pair, zones)
     count = max(len(eta_fired), len(phi_fired)) if eta_fired and phi_fired else 0
-    word = trigger_word(first, second, int(count > 2))
+    more = int(count > 2)
+    # overflow report, the ECO revisions' RUN bit 1
+    if settings.overflow_report():
+        more |= overflow[ETA] | overflow[PHI]
+    word = trigger_word(first, second, more)
     return Result(slots, tuple(tuple(row) for row in codes), tuple(overflow), first, second, count, word)
 
 
diff -ruN a/model/stimulus.py b/model/stimulus.py
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -151,7 +151,7 @@
 
     def fits(self, frame, effective=False):
         options = self.recent_settings()
-        if not any(settings.run for settings in options):
+        if not any(settings.run_enable() for settings in options):
             return True
         for settings in options:
             strips = frame if effective else cm.delayed_frame(frame, self.previous_frame or 0, settings.delay)
diff -ruN a/model/timeline.py b/model/timeline.py
--- a/model/timeline.py
+++ b/model/timeline.py
@@ -5,7 +5,7 @@
 
 CLK_NS = 8.3167
 CMD_NS = 24.95
-GENERATOR = "python3 model/cases.py"
+GENERATOR = "make eco-cases, from model/ with eco/model.patch"
 
 LATENCY_LIMIT = 24
 SETTLE_CYCLES = 60
@@ -483,7 +483,7 @@
         self.events = events
 
     def combinations(self, uncertain, settings):
-        if not settings.run and not any(self.writes_run(command) for command in uncertain):
+        if not settings.run_enable() and not any(self.writes_run(command) for command in uncertain):
             return [[]]
         assignments = [[]]
         for command in uncertain:
@@ -573,7 +573,7 @@
             if self.withholds(command, cls):
                 withheld = (projection, cls)
                 update = 1
-        if not settings.run:
+        if not settings.run_enable():
             return (0, 0, 0)
         if settings.delay:
             self.delays_used = True
