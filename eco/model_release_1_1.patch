Release 1.1 test vectors: scenario eco for the bench's run eco, acquire's stream twice with one decision on channel 5, written with gen_cases.py --only eco and left out of make cases

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -523,6 +523,52 @@
     return case
 
 
+class RepeatedCase(Case):
+
+    def __init__(self, name, first, gap, after, seed):
+        super().__init__(name, 2 * first.frames + gap + after, seed)
+        self.first = first
+        self.gap = gap
+        self.after = after
+        self.sigma = first.sigma
+        self.noise_init = first.noise_init
+
+    def rx(self, sigma=None):
+        samples, clipped = self.first.rx()
+        gap, gap_clipped = sg.quantize(sg.noise(16 * self.gap, self.sigma, self.seed + 1))
+        after, after_clipped = sg.quantize(sg.noise(16 * self.after, self.sigma, self.seed + 2))
+        return samples + gap + samples + after, 2 * clipped + gap_clipped + after_clipped
+
+
+# The acquire stream twice with noise between and after, for the testbench's axi_aresetn pulse
+# under the first copy's acquisitions. A 56-symbol decision on channel 5 with an odd start (W = 113)
+# covers the copy's burst there. The testbench issues it while the copy's search turns to bank 5
+# and a slot on bank 1 starts to fetch, before f - s reaches 250.
+ECO_GAP = 64
+ECO_AFTER = 64
+ECO_PASS_START = 91
+
+
+def case_eco(coef):
+    first = case_acquire(coef)
+    case = RepeatedCase("eco", first, ECO_GAP, ECO_AFTER, 501)
+    copy = first.frames + ECO_GAP
+    burst = next(burst for burst in first.bursts if burst["channel"] == 5)
+    case.decisions.append({
+        "channel": 5,
+        "start": ECO_PASS_START,
+        "length": 56,
+        "qpsk": burst["qpsk"],
+        "frequency": frequency_truth(burst),
+        "amplitude": 1000,
+        "symbols": case.rng.symbols(56, burst["qpsk"]),
+        "send": ECO_PASS_START + 4 * 56,
+    })
+    case.truth = [dict(burst, start=burst["start"] + copy) for burst in first.bursts]
+    case.notes.append("acquire's stream from frame 0 and again from frame %d" % copy)
+    return case
+
+
 BUILDERS = {
     "live": case_live,
     "detect": case_detect,
@@ -532,6 +578,7 @@
     "backpressure": case_backpressure,
     "overflow": case_overflow,
     "timing": case_timing,
+    "eco": case_eco,
 }
 
 
