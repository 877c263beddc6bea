--- a/model/fennel_model.py
+++ b/model/fennel_model.py
@@ -24,6 +24,7 @@
 FLAG_TRIAL_DROPPED = 0x10
 FLAG_TRIAL_FAILED = 0x20
 FLAG_LIMIT = 0x40
+FLAG_EDGE = 0x80
 
 
 # gaussian table
@@ -335,6 +336,11 @@
     return fit
 
 
+def on_edge(par, m):
+    # an x or y that the position clamp holds at +0 or 8.0
+    return any(par[p] in (ZERO, EIGHT) for e in range(m) for p in (1 + 3 * e, 2 + 3 * e))
+
+
 def _record(tag, status, count, iterations, bg, ll, par=None):
     record = {"tag": tag, "status": status, "count": count, "iterations": min(iterations, 255),
               "bg": bg, "ll": ll, "x": [], "y": [], "intensity": []}
@@ -395,6 +401,8 @@
     kept["outcome"] = "kept"
     if not kept["converged"]:
         flags |= FLAG_LIMIT
+    if on_edge(kept["par"], kept["m"]):
+        flags |= FLAG_EDGE
     record = _record(tag, flags, kept["m"], iterations, kept["par"][0], kept["ll"], kept["par"])
     record["fits"] = fits
     return record
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -45,6 +45,23 @@
     ([], 25.0, 114),
 ]
 
+# edge windows: slot, coordinate, edge value, emitters (x, y, photons) and noise seed at background 10. The
+# last emitter lies beyond an edge, so the clamp holds its x or y at +0 or 8.0 in the slot given.
+EDGE_WINDOWS = [
+    (0, "x", fp32.ZERO, [(-0.4, 6.2, 1500.0)], None),
+    (0, "x", fm.EIGHT, [(8.4, 6.2, 1500.0)], None),
+    (0, "y", fp32.ZERO, [(6.2, -0.4, 1500.0)], None),
+    (0, "y", fm.EIGHT, [(6.2, 8.4, 1500.0)], None),
+    (1, "x", fp32.ZERO, [(4.3, 4.6, 4000.0), (-0.4, 3.4, 1500.0)], None),
+    (1, "x", fm.EIGHT, [(4.3, 4.6, 4000.0), (8.4, 3.4, 1500.0)], None),
+    (1, "y", fp32.ZERO, [(4.3, 4.6, 4000.0), (3.4, -0.4, 1500.0)], None),
+    (1, "y", fm.EIGHT, [(4.3, 4.6, 4000.0), (3.4, 8.4, 1500.0)], None),
+    (2, "x", fp32.ZERO, [(2.3, 6.1, 3200.0), (6.0, 2.4, 3400.0), (-0.4, 3.4, 1500.0)], 7),
+    (2, "x", fm.EIGHT, [(2.3, 6.1, 3200.0), (6.0, 2.4, 3400.0), (8.4, 3.4, 1500.0)], None),
+    (2, "y", fp32.ZERO, [(2.3, 6.1, 3200.0), (6.0, 2.4, 3400.0), (3.4, -0.4, 1500.0)], 7),
+    (2, "y", fm.EIGHT, [(2.3, 6.1, 3200.0), (6.0, 2.4, 3400.0), (3.4, 8.4, 1500.0)], None),
+]
+
 
 def image(emitters, background, seed, sigma=SIGMA):
     scale = math.sqrt(2.0) * sigma
@@ -149,6 +166,11 @@
     return text + (" " + " ".join(notes) if notes else "")
 
 
+def edge_positions(record):
+    return [(e, name, value) for e in range(record["count"])
+            for name, value in (("x", record["x"][e]), ("y", record["y"][e])) if value in (fp32.ZERO, fm.EIGHT)]
+
+
 def kept_fit(record):
     return next(fit for fit in record["fits"] if fit["outcome"] == "kept")
 
@@ -281,6 +303,21 @@
         vectors = fm.pixel_pass(fit["par"], 1, table, fm.pixel_data(raw))[0]
         low = [k for k, vector in enumerate(vectors) if vector["mu"] >> 31 == 0 and fp32.lt(vector["mu"], fp32.ONE)]
         assert len(low) > 30 and all(raw[k] > 0 for k in low)
+
+    # one position on an edge in each slot and coordinate
+    case.group(table, SETTINGS_A)
+    for slot, name, value, emitters, seed in EDGE_WINDOWS:
+        text = "+0" if value == fp32.ZERO else "8.0"
+        record = case.window(image(emitters, 10.0, seed), f"{name} = {text} in slot {slot}")
+        assert record["count"] == slot + 1 and record["status"] & 0x0F == 0
+        assert edge_positions(record) == [(slot, name, value)] and record["status"] & fm.FLAG_EDGE
+
+    # The last fit above leaves 8.0 in y of slot 2, and the sequencer keeps its parameters from window to
+    # window, so this window's kept model of one emitter carries that stale value beyond m.
+    assert record["fits"][-1]["m"] == 3 and record["fits"][-1]["par"][8] == fm.EIGHT
+    record = case.window(image([(4.4, 3.7, 3000.0)], 10.0, None), "edge value beyond m")
+    assert record["count"] == 1 and max(fit["m"] for fit in record["fits"]) == 2
+    assert not edge_positions(record) and not record["status"] & fm.FLAG_EDGE
     return case
 
 
