--- a/model/charlock_model.py
+++ b/model/charlock_model.py
@@ -141,6 +141,7 @@
     amplitude: int
     valid: bool
     saturated: bool = False
+    edge_peak: bool = False
 
 
 def point_result(pixels, template_memory, point, threshold, amp_shift):
@@ -179,10 +180,12 @@
     position = 128 * (base + peak_lag + 16) + fraction
     amplitude_value = amplitude(peak, amp_shift & 0x1F)
     saturated = amplitude_saturated(peak, amp_shift & 0x1F)
-    valid = not edge and peak >= (threshold & 0xFFFFFFFF)
+    above_threshold = peak >= (threshold & 0xFFFFFFFF)
+    valid = not edge and above_threshold
+    edge_peak = edge and above_threshold
     word = result_word(valid, amplitude_value, position)
     return Point(word, coarse, half, template, base, correlation, peak_lag, edge, numerator,
-                 denominator, fraction, position, amplitude_value, valid, saturated)
+                 denominator, fraction, position, amplitude_value, valid, saturated, edge_peak)
 
 
 # Input framing and result stream
@@ -200,6 +203,12 @@
         return any(point.saturated for point in self.points)
 
     @property
+    def edge_peak(self):
+        """True when some point of the stream sets STATUS.EDGE_PEAK: it reaches the threshold, but its largest lag
+        lies at an edge of the lag window."""
+        return any(point.edge_peak for point in self.points)
+
+    @property
     def line_stats(self):
         """LINE_STATS after each line that the results end, from the core reset on."""
         return line_stats(self.results)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -335,6 +335,27 @@
     assert not point.valid and point.saturated
 
 
+def test_edge_peak_needs_edge_and_threshold():
+    memory = empty_memory()
+    load_template(memory, 0, one_tap(16, 1))
+    load_template(memory, 1, one_tap(16, 1))
+    dark = model.point_result([0] * model.PIXELS, memory, 0, 1000, 0)
+    assert (dark.peak_lag, dark.edge, dark.valid, dark.edge_peak) == (0, True, False, False)
+    dark_at_zero = model.point_result([0] * model.PIXELS, memory, 0, 0, 0)
+    assert dark_at_zero.edge_peak and not dark_at_zero.valid
+    for pixel, lag in ((16, 0), (496, 63)):
+        pixels = [100] * model.PIXELS
+        pixels[pixel] = 3000
+        point = model.point_result(pixels, memory, 0, 1000, 0)
+        assert (point.peak_lag, point.edge, point.valid, point.edge_peak) == (lag, True, False, True)
+        below = model.point_result(pixels, memory, 0, 3001, 0)
+        assert below.edge and not below.edge_peak
+    pixels = [100] * model.PIXELS
+    pixels[200] = 3000
+    interior = model.point_result(pixels, memory, 0, 1000, 0)
+    assert interior.valid and not interior.edge_peak
+
+
 def test_line_stats_worked_examples():
     assert model.line_stats_word(120, 128, False, 5) == 0x0500_8078
     assert model.line_stats_word(3, 5, True, 6) == 0x0601_0503
