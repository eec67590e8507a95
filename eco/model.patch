--- a/model/charlock_model.py
+++ b/model/charlock_model.py
@@ -105,12 +105,19 @@
     return min(max(rounded, -OFFSET_LIMIT), OFFSET_LIMIT)
 
 
-def amplitude(peak, shift):
+def scaled_peak(peak, shift):
     if shift > 0:
-        scaled = (peak + (1 << (shift - 1))) >> shift
-    else:
-        scaled = peak
-    return min(max(scaled, 0), AMPLITUDE_MAX)
+        return (peak + (1 << (shift - 1))) >> shift
+    return peak
+
+
+def amplitude(peak, shift):
+    return min(max(scaled_peak(peak, shift), 0), AMPLITUDE_MAX)
+
+
+def amplitude_saturated(peak, shift):
+    """STATUS.AMP_SATURATED condition: the amplitude was clamped high, not merely 32767."""
+    return scaled_peak(peak, shift) > AMPLITUDE_MAX
 
 
 def result_word(valid, amplitude_value, position):
@@ -133,6 +140,7 @@
     position: int
     amplitude: int
     valid: bool
+    saturated: bool = False
 
 
 def point_result(pixels, template_memory, point, threshold, amp_shift):
@@ -170,10 +178,11 @@
 
     position = 128 * (base + peak_lag + 16) + fraction
     amplitude_value = amplitude(peak, amp_shift & 0x1F)
+    saturated = amplitude_saturated(peak, amp_shift & 0x1F)
     valid = not edge and peak >= (threshold & 0xFFFFFFFF)
     word = result_word(valid, amplitude_value, position)
     return Point(word, coarse, half, template, base, correlation, peak_lag, edge, numerator,
-                 denominator, fraction, position, amplitude_value, valid)
+                 denominator, fraction, position, amplitude_value, valid, saturated)
 
 
 # Input framing and result stream
@@ -185,6 +194,16 @@
     line_aborts: int = 0
     points: list = field(default_factory=list)
 
+    @property
+    def amp_saturated(self):
+        """True when some point of the stream sets STATUS.AMP_SATURATED."""
+        return any(point.saturated for point in self.points)
+
+    @property
+    def line_stats(self):
+        """LINE_STATS after each line that the results end, from the core reset on."""
+        return line_stats(self.results)
+
 
 def run_stream(beats, template_memory, threshold, amp_shift, config_changes=None):
     """Result words with their tlast flags for a sequence of accepted beats.
@@ -259,6 +278,33 @@
     return stream
 
 
+# Line statistics
+
+def line_stats_word(valid_points, points, aborted, lines):
+    return (lines & 0xFF) << 24 | int(aborted) << 16 | (points & 0xFF) << 8 | (valid_points & 0xFF)
+
+
+def line_stats(results, lines=0):
+    """LINE_STATS values, one for each word with tlast, from (word, last) pairs as they are accepted.
+
+    A line-abort word is not a point; every other word is, and counts as valid with its bit 31.
+    """
+    values = []
+    points = 0
+    valid_points = 0
+    for word, last in results:
+        aborted = last and word == LINE_ABORT_WORD
+        if not aborted:
+            points += 1
+            valid_points += word >> 31 & 1
+        if last:
+            lines = (lines + 1) % 256
+            values.append(line_stats_word(valid_points, points, aborted, lines))
+            points = 0
+            valid_points = 0
+    return values
+
+
 # Case files
 
 def read_hex(path, digits):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -304,3 +304,64 @@
         assert handle.read() == expected
     with open(os.path.join(folder, "counts.hex")) as handle:
         assert handle.read() == counts
+
+
+# Release 1.3: saturation flag and line statistics
+
+@pytest.mark.parametrize("peak, shift, saturated", [
+    (524_280, 4, True),
+    (524_279, 4, False),
+    (32_768, 0, True),
+    (32_767, 0, False),
+    (-5_000_000, 0, False),
+    (-1, 4, False),
+    (2**31 - 2**15, 16, True),
+    (2**31 - 2**15 - 1, 16, False),
+])
+def test_amplitude_saturation_condition(peak, shift, saturated):
+    assert model.amplitude_saturated(peak, shift) == saturated
+    if saturated:
+        assert model.amplitude(peak, shift) == model.AMPLITUDE_MAX
+
+
+def test_saturated_point_valid_or_not():
+    memory = empty_memory()
+    load_template(memory, 0, one_tap(16, 8))
+    pixels = [100] * model.PIXELS
+    pixels[200] = 0xFFFF
+    point = model.point_result(pixels, memory, 0, 0, 4)
+    assert point.valid and point.saturated and point.amplitude == model.AMPLITUDE_MAX
+    point = model.point_result(pixels, memory, 0, 600_000, 4)
+    assert not point.valid and point.saturated
+
+
+def test_line_stats_worked_examples():
+    assert model.line_stats_word(120, 128, False, 5) == 0x0500_8078
+    assert model.line_stats_word(3, 5, True, 6) == 0x0601_0503
+    complete = [(0x8000_1000 if i < 120 else 0x1000, i == 127) for i in range(128)]
+    cut = [(0x8000_1000 if i < 3 else 0x1000, False) for i in range(5)] + [(model.LINE_ABORT_WORD, True)]
+    assert model.line_stats(complete, lines=4) == [0x0500_8078]
+    assert model.line_stats(complete + cut, lines=4) == [0x0500_8078, 0x0601_0503]
+
+
+def test_line_stats_count_wraps():
+    one_point = [(0x8000_1000, False), (model.LINE_ABORT_WORD, True)]
+    values = model.line_stats(one_point * 257)
+    assert values[254] >> 24 == 255
+    assert values[255] >> 24 == 0
+    assert values[256] == 0x0101_0101
+
+
+def test_line_stats_of_cases():
+    for name in ("workload", "framing"):
+        templates, beats, threshold, shift = model.read_case(os.path.join(HERE, "cases", name))
+        stream = model.run_stream(beats, templates, threshold, shift)
+        values = stream.line_stats
+        assert len(values) == sum(last for _, last in stream.results)
+        for value in values:
+            assert (value & 0xFF) <= (value >> 8 & 0xFF) <= 128
+    templates, beats, threshold, shift = model.read_case(os.path.join(HERE, "cases", "workload"))
+    stream = model.run_stream(beats, templates, threshold, shift)
+    first_line = sum(word >> 31 for word, _ in stream.results[:128])
+    assert stream.line_stats[0] == model.line_stats_word(first_line, 128, False, 1)
+    assert not stream.amp_saturated
