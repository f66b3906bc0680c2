--- a/tests/unit/despread/run.py
+++ b/tests/unit/despread/run.py
@@ -9,13 +9,14 @@
 ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
 sys.path.insert(0, os.path.join(ROOT, 'model'))
 
-from despread import derotate, despread, saturated, soft_bit  # noqa: E402
+from despread import DETECT_SHIFT, derotate, despread, detect, saturated, soft_bit  # noqa: E402
 from golay import GA32  # noqa: E402
 
 BUILD = os.path.join(ROOT, 'build', 'unit', 'despread')
 BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'tb_fde_despread.sv')
 WORDS = 16
 DRAIN = 40
+REFERENCE = 32 * 127
 
 
 class Tally:
@@ -66,6 +67,30 @@
     return chips
 
 
+def chips_for(z_re, z_im):
+    """32 chips whose despread value is exactly (z_re, z_im), each term within +-127"""
+    def terms(total):
+        quotient, remainder = divmod(abs(total), 32)
+        sign = -1 if total < 0 else 1
+        return [sign * (quotient + (position < remainder)) for position in range(32)]
+
+    chips = []
+    for position, (re, im) in enumerate(zip(terms(z_re), terms(z_im))):
+        re *= int(GA32[position])
+        im *= int(GA32[position])
+        for _ in range(position % 4):
+            re, im = -im, re
+        chips.append((re, im))
+    return chips
+
+
+def reaching(target):
+    """real z that gives the detector value target against the reference"""
+    value = -((-target << DETECT_SHIFT) // REFERENCE)
+    assert (value * REFERENCE) >> DETECT_SHIFT == target and abs(value) <= REFERENCE, target
+    return value
+
+
 def make_case(case, rng):
     """per-cycle inputs and the expected east port events"""
     inputs = []
@@ -76,15 +101,25 @@
     for frame in case['frames']:
         idle(int(rng.integers(0, frame.get('frame_gap', 8) + 1)))
         value = 1
-        bits = frame['symbols']
+        targets = frame.get('detector', [])
+        bits = 2 * len(targets) if targets else frame['symbols']
         for symbol in range(bits + 1):
             if symbol > 0:
                 value *= 1 - 2 * int(rng.integers(0, 2))
             kind = frame.get('kind', 'signal')
             if kind == 'mixed':
                 kind = rng.choice(['signal', 'random', 'extreme', 'full'], p=[0.5, 0.2, 0.15, 0.15])
-            chips = symbol_chips(rng, value, frame.get('amplitude', 64), frame.get('noise', 4), kind)
+
+            # a detector frame sends each listed value twice, against the reference and back
+            if targets:
+                target = targets[symbol // 2] if symbol % 2 else None
+                chips = chips_for(reaching(target), 0) if target is not None else chips_for(REFERENCE, 0)
+            else:
+                chips = symbol_chips(rng, value, frame.get('amplitude', 64), frame.get('noise', 4), kind)
             z = despread(chips)
+            if targets and symbol > 0:
+                wanted = targets[(symbol - 1) // 2]
+                assert detect(z, previous) == wanted, (symbol, detect(z, previous), wanted)
             emit = symbol > 0
             start = symbol == 1
             end = symbol == bits
@@ -153,6 +188,8 @@
                 % (name, len(events), len(expected)))
     for got, want in zip(events, expected):
         tally.check(got == want, '%s: got %s, expected %s' % (name, got, want))
+    for got in events:
+        tally.check(not got['valid'] or got['soft'] != -128, '%s: soft bit -128 at cycle %d' % (name, got['cycle']))
     saturations = sum(item['saturated'] for item in expected)
     print('%s: %d soft bits, %d aborts, %d saturated, latency %d' % (
         name, sum(item['valid'] for item in expected), sum(1 - item['valid'] for item in expected),
--- a/tests/cases/despread_saturation.json
+++ b/tests/cases/despread_saturation.json
@@ -29,6 +29,10 @@
       "symbols": 30,
       "kind": "mixed",
       "symbol_gap": 0
+    },
+    {
+      "detector": [-252, -200, -129, -128, -127, -126, 0, 126, 127, 128, 129, 200, 252],
+      "symbol_gap": 1
     }
   ]
 }
