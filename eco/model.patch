diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -85,6 +85,12 @@
             lines.append(f"{(symbol << 16) | alternatives:08x}")
             lines += [f"{word:08x}" for word in period]
         (CASES / f"{self.name}.periods.hex").write_text("\n".join(lines) + "\n")
+
+        lines = [HEADER]
+        for frame_index, symbol, threshold, iterations, alternatives, period in self.records:
+            lines.append(f"// frame {frame_index} symbol {symbol} threshold {threshold} iterations {iterations}")
+            lines.append(f"{model.period_peak(period):04x}")
+        (CASES / f"{self.name}.peaks.hex").write_text("\n".join(lines) + "\n")
         return len(self.segments), len(self.records)
 
 
@@ -211,7 +217,8 @@
     case.segment(case.frame_beats(levels, "random"), levels)
     for symbol in range(4):
         case.record(0, symbol, 1500, 0)
-    case.record(0, 6, 1500, 0)
+    for symbol in (6, 8, 10, 11, 13, 14):
+        case.record(0, symbol, 1500, 0)
     return case
 
 
@@ -239,6 +246,10 @@
     error = np.abs(forward - np.fft.fft(re + 1j * im) / 16).max()
     assert error < 128, f"FFT differs from floating point by {error}"
 
+    peaks = [model.period_peak(words) for words in
+             ([], model.zero_period(), [0x8000_0000], [0x0001_8000], [0x7FFF_8001], [0xFF38_00C7, 0x0002_FF39])]
+    assert peaks == [0, 0, 0x8000, 0x8000, 0x7FFF, 0xC8], f"period peaks {peaks}"
+
     tones = np.zeros(model.SIZE, dtype=complex)
     for c in model.RESERVED_SUBCARRIERS:
         tones[model.subcarrier_bin(c)] = complex(*rng.integers(-4000, 4000, 2))
diff -ruN a/model/pechora_model.py b/model/pechora_model.py
--- a/model/pechora_model.py
+++ b/model/pechora_model.py
@@ -307,6 +307,17 @@
     return [0] * PERIOD_SAMPLES
 
 
+def sample_magnitude(word):
+    """max(|I|, |Q|) of a 32-bit sample, as a 16-bit unsigned number (0x8000 for -32768)."""
+    re, im = unpack_sample(word)
+    return max(abs(re), abs(im))
+
+
+def period_peak(words):
+    """PEAK of an output period from the samples it sent, 0 when it sent none or only zeros."""
+    return max((sample_magnitude(word) for word in words), default=0)
+
+
 # interleaver
 
 def bits_per_subcarrier(levels, partition):
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -66,6 +66,16 @@
 A comment line before each record names the frame, symbol, threshold and
 iteration count.
 
+Expected peaks
+--------------
+
+``NAME.peaks.hex`` holds the model's ``PEAK`` of each record of
+``NAME.periods.hex``, one line of four hex digits per record and in the same
+order, with the same comment line before it. It is the largest max(\|I\|,
+\|Q\|) over the record's 1,080 samples. For a period that a cut-off
+shortens, the bench takes the largest magnitude over the samples of the
+record that actually left.
+
 Bad inputs for the project's own checks
 ---------------------------------------
 
