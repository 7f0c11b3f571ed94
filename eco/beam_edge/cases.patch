--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -3,10 +3,13 @@
 import math
 import random
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 from pyxis_bt_model import (
     DEFAULT_CALIBRATION,
+    GROUP_USERS,
+    PAIRS,
     USERS,
     NoiseTerms,
     PyxisBT,
@@ -16,8 +19,10 @@
     expect_lines,
     noise_packet,
     packet,
+    signed_field,
     stim_lines,
     sweep_packet,
+    update,
 )
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -361,6 +366,155 @@
     return beats
 
 
+# beam edges
+
+BEAM = 1 << 16
+HALF_BEAM = 1 << 15
+EDGE = 128 * BEAM
+EDGE_SUMS = {EDGE - 1: 0x7F, EDGE: 0x7F, -EDGE: 0x80, -EDGE - 1: 0x80}
+FAR_ANGLE = 112 * BEAM
+FAR_RATE = 32 * BEAM
+
+# a = 195 and b = 172 give a ratio of exactly 1/16 (512), so with unity weight z = slope + 256 offset
+STEERED_BEAT = beat_word(195, 0, 172, 0)
+
+
+def steering(z):
+    return calibration_word(16384, 0, z & 0xFF, z >> 8)
+
+
+def lowest_measurement(context, pair, noise, goal, target):
+    # the update is monotone in z between the gate's limits, which an acquisition does not have
+    reach = 1 << 23 if context.age == 255 else 1 << 22
+    centre = context.angle + context.rate
+    low = max(centre - reach, -(1 << 23))
+    high = min(centre + reach, (1 << 23) - 1)
+    while low < high:
+        middle = (low + high) // 2
+        if goal(update(context, middle, pair, noise)[0]) >= target:
+            high = middle
+        else:
+            low = middle + 1
+    return low
+
+
+def steered_sweep(block, targets, goal):
+    beats = []
+    for axis, axis_targets in enumerate(targets):
+        pair = 2 * axis
+        words = []
+        for user, target in enumerate(axis_targets):
+            context = block.track[axis][user]
+            z = lowest_measurement(context, pair, block.noise, goal, target)
+            assert goal(update(context, z, pair, block.noise)[0]) == target
+            words.append(steering(z))
+        beats += calibration_packet(pair, 0, words)
+    beats += sweep_packet([STEERED_BEAT] * PAIRS * len(targets[0]))
+    block.run(beats)
+    return beats
+
+
+def shown_sum(word):
+    angle = signed_field(word, 0, 24)
+    rate = signed_field(word, 24, 16) << 8
+    return angle, rate, angle + rate + HALF_BEAM
+
+
+def edge_words(beats):
+    block = PyxisBT()
+    words = []
+    for beat in beats:
+        count = len(block.output)
+        block.beat(*beat)
+        for _, word in block.output[count:]:
+            context = block.track[word >> 55 & 1][word >> 56]
+            words.append((word, context.angle + context.rate + HALF_BEAM))
+    return words
+
+
+def check_edge_words(beats):
+    words = edge_words(beats)
+    for total, beam in EDGE_SUMS.items():
+        hits = [word for word, exact in words if exact == total and shown_sum(word)[2] == total]
+        assert hits, f"no report word has the sum {total:#x}"
+        assert all(word >> 40 & 0xFF == beam for word in hits), f"the sum {total:#x} gives the wrong beam"
+
+    # the testbench finds the edge words from the angle and rate fields, which drop the rate's low 8 bits
+    assert all(exact == shown_sum(word)[2] for word, exact in words if shown_sum(word)[2] in EDGE_SUMS)
+    shown = [shown_sum(word) for word, _ in words]
+    assert any(angle >= FAR_ANGLE and rate >= FAR_RATE for angle, rate, _ in shown)
+    assert any(angle <= -FAR_ANGLE and rate <= -FAR_RATE for angle, rate, _ in shown)
+
+
+def case_beam_edge():
+    # Users 0 to 15 of each axis, as (angle after the first sweep, rate after the second). Before each of these
+    # sweeps the calibration of pairs 0 and 2 is set so that the model's first update lands on the value, and
+    # R = 0 leaves P00 = 0, so the second update changes nothing. With q0 = q1 = 0 the second sweep's gains are
+    # equal (P00' = P01' = 1.0), so the angle moves by the new rate as well and the report sum is
+    # angle + 2 rate + 0.5 beams. Every coasting sweep adds one more rate.
+    half = HALF_BEAM
+    azimuth = [
+        # first sweep on the two upper edges, rate 0
+        (EDGE - 1 - half, 0),
+        (EDGE - half, 0),
+        (round(127.6 * BEAM), 0),
+
+        # second sweep on all four edges, angle = sum - 0.5 - 2 rate
+        (-EDGE - half + 2 * BEAM, -BEAM),
+        (-EDGE - 1 - half + 2 * BEAM, -BEAM),
+        (EDGE - 1 - half - 2 * BEAM, BEAM),
+        (EDGE - half - 2 * BEAM, BEAM),
+        (-EDGE - half + 10 * BEAM, -5 * BEAM),
+        (-EDGE - 1 - half + 6 * BEAM, -3 * BEAM),
+
+        # far beyond both edges once coasting limits the angle
+        (70 * BEAM, 57 * BEAM),
+        (-70 * BEAM, -57 * BEAM),
+
+        # slow crossings
+        (125 * BEAM + half, 3 * BEAM // 4),
+        (-125 * BEAM - half, -3 * BEAM // 4),
+
+        # sum of exactly +127 and -127 beams that the rate's low 8 bits carry across the index step
+        (127 * BEAM - half - 2 * (BEAM + half + 0x80), BEAM + half + 0x80),
+        (-127 * BEAM - half - 2 * (-BEAM - half + 0x80), -BEAM - half + 0x80),
+
+        # well inside
+        (3 * BEAM, -BEAM // 8),
+    ]
+    elevation = [
+        # first coasting sweep on all four edges, angle = sum - 0.5 - 3 rate
+        (EDGE - 1 - half - 3 * (BEAM // 2), BEAM // 2),
+        (EDGE - half - 3 * 2 * BEAM, 2 * BEAM),
+        (-EDGE - half + 3 * BEAM, -BEAM),
+        (-EDGE - 1 - half + 3 * 2 * BEAM, -2 * BEAM),
+
+        # the largest rate that the gate lets in, y = 64 beams at S = 1
+        (64 * BEAM - 1, 4186112),
+        (-64 * BEAM, -4186112),
+    ]
+
+    # slow to fast crossings, 127.5 beams in the first coasting sweep
+    for rate in (BEAM // 10, 3 * BEAM // 8, 13 * BEAM // 10, 5 * BEAM, 17 * BEAM):
+        elevation.append((EDGE - BEAM - 3 * rate, rate))
+        elevation.append((-EDGE + 3 * rate, -rate))
+    tracks = (azimuth, elevation)
+
+    # the gate is opened to gamma = 4096 for the second sweep, and closed for coasting
+    wide = NoiseTerms(r=(0, 0, 0, 0), q0=(0, 0), q1=(0, 0), k0=15, k1=15)
+    block = PyxisBT()
+    beats = noise_packet(wide)
+    block.run(beats)
+    beats += steered_sweep(block, [[angle for angle, _ in axis] for axis in tracks], lambda context: context.angle)
+    beats += steered_sweep(block, [[rate for _, rate in axis] for axis in tracks], lambda context: context.rate)
+    beats += noise_packet(replace(wide, en0=0, en1=0))
+    for _ in range(4):
+        beats += sweep_packet([STEERED_BEAT] * PAIRS * GROUP_USERS)
+
+    check_edge_words(beats)
+    return beats
+
+
 BUILDERS = {
     "workload": case_workload,
     "config": case_config,
@@ -368,6 +522,7 @@
     "short": case_short,
     "post": case_post,
     "extremes": case_extremes,
+    "beam_edge": case_beam_edge,
 }
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -51,4 +51,8 @@
                          limits, then jumping across full scale to the innovation, angle and rate limits. Zero
                          responses, a cancelled sum (den = 0), full-scale responses and weights, limited ratio
                          and angle, R = 0 with q0 = 0 (S = 0), the gate off for 5 and then 66 sweeps
+beam_edge  460   192     32 tracks whose report sums (angle + rate + 0.5 beams) land exactly on +128 beams less
+                         one LSB, +128 beams, -128 beams and -128 beams less one LSB, then coast up to 64 beams
+                         past both edges. Per-sweep calibration of pairs 0 and 2 steers one fixed beat to each
+                         angle, in place of the synthetic front end
 ========== ===== ======= ========================================================================================
--- a/tests/cases/beam_edge/expect.hex
+++ b/tests/cases/beam_edge/expect.hex
@@ -0,0 +1,193 @@
+000000000000000c0
+000007f00007f7fff
+001007f00007f8000
+002007f00007f999a
+00300820000818000
+00400810000817fff
+005007d00007d7fff
+006007e00007d8000
+007008a0000898000
+00800850000857fff
+00900460000460000
+00a00ba0000ba0000
+00b007e00007d8000
+00c00830000828000
+00d007b00007b7f00
+00e00830000837f00
+00f00030000030000
+000807e00007dffff
+001807a0000798000
+00280830000828000
+00380850000857fff
+004804000003fffff
+00580c00000c00000
+006807f00007eb335
+00780800000804ccb
+008807e00007de000
+00980810000812000
+00a807b00007b199c
+00b8084000083e664
+00c80700000700000
+00d808f00008f0000
+00e804c00004c0000
+10f80b30000b30000
+000007f00007f7fff
+001007f00007f8000
+002007f00007f999a
+0030080ff00808000
+0040080ff00807fff
+005007f01007e7fff
+006007f01007e8000
+0070080fb00848000
+0080080fd00827fff
+009007f39007f0000
+00a0080c700810000
+00b007f00c07e4000
+00c0081ff4081c000
+00d007f01807cff80
+00e0081fe8081ff80
+00f0003ffe002e000
+000807f00807e7fff
+001807e02007b8000
+0028081ff00818000
+0038081fe00837fff
+004807f3fe07fdfff
+0058080c020802000
+006807f00197eccce
+0078080ffe6803332
+008807f00607e4000
+0098080ffa080c000
+00a807e014c7c6668
+00b8081feb3829998
+00c807a0500750000
+00d8085fb008a0000
+00e806e11005d0000
+10f8091ef00a20000
+000007f00007f7fff
+001007f00007f8000
+002007f00007f999a
+0030180ff00800000
+0040180ff00800000
+005017f01007f7fff
+006017f01007f8000
+0070180fb00800000
+0080180fd00800000
+009017f39007fffff
+00a0180c700800000
+00b017f00c07f0000
+00c0180ff40810000
+00d017f01807e8000
+00e0180fe80808000
+00f0103ffe002c000
+000817f00807effff
+001817f02007d8000
+0028180ff00808000
+0038180fe00817fff
+004807f3fe07fffff
+0058080c020800000
+006817f00197ee667
+0078180ffe6801999
+008817f00607ea000
+0098180ffa0806000
+00a817f014c7db334
+00b8180feb3814ccc
+00c817f05007a0000
+00d8180fb00850000
+00e817f11006e0000
+10f8180ef00910000
+000007f00007f7fff
+001007f00007f8000
+002007f00007f999a
+0030280ff00800000
+0040280ff00800000
+005027f01007fffff
+006027f01007fffff
+0070280fb00800000
+0080280fd00800000
+009027f39007fffff
+00a0280c700800000
+00b027f00c07fc000
+00c0280ff40804000
+00d027f01807fffff
+00e0280fe80800000
+00f0203ffe002a000
+000827f00807f7fff
+001827f02007f8000
+0028280ff00800000
+0038280fe00800000
+004807f3fe07fffff
+0058080c020800000
+006827f00197f0000
+0078280ffe6800000
+008827f00607f0000
+0098280ffa0800000
+00a827f014c7f0000
+00b8280feb3800000
+00c827f05007f0000
+00d8280fb00800000
+00e827f11007f0000
+10f8280ef00800000
+000007f00007f7fff
+001007f00007f8000
+002007f00007f999a
+0030380ff00800000
+0040380ff00800000
+005037f01007fffff
+006037f01007fffff
+0070380fb00800000
+0080380fd00800000
+009037f39007fffff
+00a0380c700800000
+00b037f00c07fffff
+00c0380ff40800000
+00d037f01807fffff
+00e0380fe80800000
+00f0302ffe0028000
+000837f00807fffff
+001837f02007fffff
+0028380ff00800000
+0038380fe00800000
+004807f3fe07fffff
+0058080c020800000
+006837f00197f1999
+0078380ffe6800000
+008837f00607f6000
+0098380ffa0800000
+00a837f014c7fffff
+00b8380feb3800000
+00c837f05007fffff
+00d8380fb00800000
+00e837f11007fffff
+10f8380ef00800000
+000007f00007f7fff
+001007f00007f8000
+002007f00007f999a
+0030480ff00800000
+0040480ff00800000
+005047f01007fffff
+006047f01007fffff
+0070480fb00800000
+0080480fd00800000
+009047f39007fffff
+00a0480c700800000
+00b047f00c07fffff
+00c0480ff40800000
+00d047f01807fffff
+00e0480fe80800000
+00f0402ffe0026000
+000847f00807fffff
+001847f02007fffff
+0028480ff00800000
+0038480fe00800000
+004807f3fe07fffff
+0058080c020800000
+006847f00197f3332
+0078480ffe6800000
+008847f00607fc000
+0098480ffa0800000
+00a847f014c7fffff
+00b8480feb3800000
+00c847f05007fffff
+00d8480fb00800000
+00e847f11007fffff
+10f8480ef00800000
--- a/tests/cases/beam_edge/stim.hex
+++ b/tests/cases/beam_edge/stim.hex
@@ -0,0 +1,461 @@
+000000000000001cc
+20200000000000000
+00000000000000000
+00000000000000000
+10000000000001f1f
+20100000000000000
+07fbf00df00004000
+07fbf00e000004000
+07fd9008700004000
+0814000a100004000
+0814000a000004000
+07dbe00df00004000
+07dbe00e000004000
+0894400a300004000
+0854200a100004000
+04623001200004000
+0b9dc00ef00004000
+07dbe00e000004000
+08241002100004000
+07bbc00df00004000
+0834000a100004000
+10301008100004000
+20102000000000000
+07e3f001f00004000
+079bc00df00004000
+08241002100004000
+0854200a100004000
+04020001000004000
+0bfdf00f000004000
+07ef200af00004000
+0800c00d200004000
+07e1f001000004000
+080e0007100004000
+07b57004800004000
+083a8003900004000
+07038001d00004000
+08ec7006400004000
+04c26001400004000
+1b2d9006d00004000
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+1000000ac000000c3
+20100000000000000
+07f7f00ff00004000
+07f80000000004000
+07f99009a00004000
+0807f008000004000
+0807f007f00004000
+07e80008000004000
+07e80008100004000
+0847d007f00004000
+0827e007f00004000
+07f1c008f00004000
+080e3007200004000
+07e40006100004000
+081bf00a000004000
+07d00004100004000
+081fe00c000004000
+102df00f000004000
+20102000000000000
+07e80004000004000
+07b81000100004000
+0817f008000004000
+0837e00ff00004000
+07fff00ff00004000
+08000000000004000
+07ecc00db00004000
+08033002600004000
+07e40003100004000
+080bf00d000004000
+07c67000f00004000
+0829800f200004000
+07502008200004000
+089fd007f00004000
+05d08008500004000
+1a1f7007c00004000
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+1000000ac000000c3
+20200000000000000
+00000000000000000
+00000000000000000
+10000000000000f0f
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+1000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+1000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+1000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+0000000ac000000c3
+1000000ac000000c3
--- a/tests/cases/extremes/expect.hex
+++ b/tests/cases/extremes/expect.hex
@@ -1,499 +1,499 @@
 00000000000000456
 00000800000804000
-100808000007fbf00
+100807f00007fbf00
 00001800000804000
-100818000007fbf00
+100817f00007fbf00
 00002800000804000
-100828000007fbf00
+100827f00007fbf00
 00003800000804000
-100838000007fbf00
+100837f00007fbf00
 00004800000804000
-100848000007fbf00
+100847f00007fbf00
 00005800000804000
-100858000007fbf00
+100857f00007fbf00
 00006800000804000
-100868000007fbf00
+100867f00007fbf00
 00007800000804000
-100878000007fbf00
+100877f00007fbf00
 00008800000804000
-100888000007fbf00
+100887f00007fbf00
 00009800000804000
-100898000007fbf00
+100897f00007fbf00
 0000a800000804000
-1008a8000007fbf00
+1008a7f00007fbf00
 0000b800000804000
-1008b8000007fbf00
+1008b7f00007fbf00
 0000c800000804000
-1008c8000007fbf00
+1008c7f00007fbf00
 0000d800000804000
-1008d8000007fbf00
+1008d7f00007fbf00
 0000e800000804000
-1008e8000007fbf00
+1008e7f00007fbf00
 0000f800000804000
-1008f8000007fbf00
+1008f7f00007fbf00
 00010800000804000
-100908000007fbf00
+100907f00007fbf00
 00011800000804000
-100918000007fbf00
+100917f00007fbf00
 00012800000804000
-100928000007fbf00
+100927f00007fbf00
 00013800000804000
-100938000007fbf00
+100937f00007fbf00
 00014800000804000
-100948000007fbf00
+100947f00007fbf00
 00015800000804000
-100958000007fbf00
+100957f00007fbf00
 00016800000804000
-100968000007fbf00
+100967f00007fbf00
 00017800000804000
-100978000007fbf00
+100977f00007fbf00
 00018800000804000
-100988000007fbf00
+100987f00007fbf00
 00019800000804000
-100998000007fbf00
+100997f00007fbf00
 0001a800000804000
-1009a8000007fbf00
+1009a7f00007fbf00
 0001b800000804000
-1009b8000007fbf00
+1009b7f00007fbf00
 0001c800000804000
-1009c8000007fbf00
+1009c7f00007fbf00
 0001d800000804000
-1009d8000007fbf00
+1009d7f00007fbf00
 0001e800000804000
-1009e8000007fbf00
+1009e7f00007fbf00
 0001f800000804000
-1009f8000007fbf00
+1009f7f00007fbf00
 00020800000804000
-100a08000007fbf00
+100a07f00007fbf00
 00021800000804000
-100a18000007fbf00
+100a17f00007fbf00
 00022800000804000
-100a28000007fbf00
+100a27f00007fbf00
 00023800000804000
-100a38000007fbf00
+100a37f00007fbf00
 00024800000804000
-100a48000007fbf00
+100a47f00007fbf00
 00025800000804000
-100a58000007fbf00
+100a57f00007fbf00
 00026800000804000
-100a68000007fbf00
+100a67f00007fbf00
 00027800000804000
-100a78000007fbf00
+100a77f00007fbf00
 00028800000804000
-100a88000007fbf00
+100a87f00007fbf00
 00029800000804000
-100a98000007fbf00
+100a97f00007fbf00
 0002a800000804000
-100aa8000007fbf00
+100aa7f00007fbf00
 0002b800000804000
-100ab8000007fbf00
+100ab7f00007fbf00
 0002c800000804000
-100ac8000007fbf00
+100ac7f00007fbf00
 0002d800000804000
-100ad8000007fbf00
+100ad7f00007fbf00
 0002e800000804000
-100ae8000007fbf00
+100ae7f00007fbf00
 0002f800000804000
-100af8000007fbf00
+100af7f00007fbf00
 00030800000804000
-100b08000007fbf00
+100b07f00007fbf00
 00031800000804000
-100b18000007fbf00
+100b17f00007fbf00
 00032800000804000
-100b28000007fbf00
+100b27f00007fbf00
 00033800000804000
-100b38000007fbf00
+100b37f00007fbf00
 00034800000804000
-100b48000007fbf00
+100b47f00007fbf00
 00035800000804000
-100b58000007fbf00
+100b57f00007fbf00
 00036800000804000
-100b68000007fbf00
+100b67f00007fbf00
 00037800000804000
-100b78000007fbf00
+100b77f00007fbf00
 00038800000804000
-100b88000007fbf00
+100b87f00007fbf00
 00039800000804000
-100b98000007fbf00
+100b97f00007fbf00
 0003a800000804000
-100ba8000007fbf00
+100ba7f00007fbf00
 0003b800000804000
-100bb8000007fbf00
+100bb7f00007fbf00
 0003c800000804000
-100bc8000007fbf00
+100bc7f00007fbf00
 0003d800000804000
-100bd8000007fbf00
+100bd7f00007fbf00
 0003e800000804000
-100be8000007fbf00
+100be7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0003f800000804000
-100bf8000007fbf00
+100bf7f00007fbf00
 0004080ffe0800000
-100c080001f7ffeff
+100c07f001f7ffeff
 00000555518ffe9bf
 10080abaae700163f
-00040007fff7fffff
-100c0008000800000
-00040007fff7fffff
-100c0008000800000
-00001007fff7fffff
+000407f7fff7fffff
+100c0808000800000
+000407f7fff7fffff
+100c0808000800000
+000017f7fff7fffff
 00140000000000000
 00240000000ffaa95
 00340ff0000ff00bf
-004008000007fbfff
+004007f00007fbfff
 00500880000883dff
 006402000001ff77c
 0074001000000ff3f
@@ -505,11 +505,11 @@
 00d40ee0000ed95e2
 00e40fc0000fbef82
 00f40ed0000ed07c2
-00081008000800000
+00081808000800000
 001c0000000000000
 002c0000000ffaa95
 003c0ff0000ff00bf
-004808000007fbfff
+004807f00007fbfff
 00580880000883dff
 006c02000001ff77c
 007c001000000ff3f
@@ -521,11 +521,11 @@
 00dc0fd0000fce022
 00ec0fd0000fcbc99
 10fc0ff0000fedccd
-00002007fff7fffff
+000027f7fff7fffff
 00140000000000000
 0024000ffffffaa80
 00340ffffffff0080
-0044080003f7fffe3
+004407f003f7fffe3
 0054088ffc4880219
 006402000071fff7e
 0074001000000ff7f
@@ -537,11 +537,11 @@
 00d40eefffbed9144
 00e40fcfffefbee7c
 00f40edfffbed0302
-00082008000800000
+00082808000800000
 001c0000000000000
 002c000ffffffaa80
 003c0ffffffff0080
-004c080003f7fffe3
+004c07f003f7fffe3
 005c088ffc4880219
 006c02000071fff7e
 007c001000000ff7f
@@ -553,11 +553,11 @@
 00dc0fdfffffcdf5a
 00ec0fdfffffcbbc9
 10fc0fffffffedc83
-00003007fff7fffff
+000037f7fff7fffff
 00101000000000000
 0020100ffffffaa6b
 00301ffffffff0041
-0040080003f7fffff
+004007f003f7fffff
 0050188ffc487c65a
 0060120000720077d
 0070101000000ffbf
@@ -569,11 +569,11 @@
 00d00eefffeed935b
 00e00fc0008fc021b
 00f00edfffeed050b
-00083008000800000
+00083808000800000
 00180000003007953
 0028100ffffffaa6b
 003c0fffffefed60e
-0048080003f7fffff
+004807f003f7fffff
 0058188ffc487c65a
 0068120000720077d
 0078001fffc0088d5
@@ -585,11 +585,11 @@
 00dc0fdfffffcddfc
 00ec0fdfffffcb8f0
 10fc0fffffffed7db
-00004007fff7fffff
+000047f7fff7fffff
 00102000000000000
 0020200ffffffaa56
 00300fffffefefb0e
-0040080003f7fffff
+004007f003f7fffff
 0050287ffc4878a9b
 00602200007200f7c
 0070201000000ffff
@@ -601,11 +601,11 @@
 00d01eefffeed91b4
 00e01fc0008fc0a32
 00f01edfffeed034a
-00084008000800000
+00084808000800000
 00180010007008509
 002c0ffffb8fed1ae
 003c0fffffafec95b
-0048080003f7fffff
+004807f003f7fffff
 0058287ffc4878a9b
 00682200007200f7c
 007800100020091ec
@@ -617,11 +617,11 @@
 00dc0fdfffcfcd875
 00ec0fd0007fcc984
 10fc0fffffdfed388
-00005007fff7fffff
+000057f7fff7fffff
 00103000000000000
 0020300ffffffaa41
 00301fffffefef957
-0040080003f7fffff
+004007f003f7fffff
 0050387ffc4874edc
 0060320000720177b
 0070001ffea00a1e5
@@ -633,11 +633,11 @@
 00d02eefffeed900d
 00e02fc0008fc1249
 00f02edfffeed0189
-00085008000800000
+00085808000800000
 0018000ffff007eb4
 002c0feffb4fe824b
 003c0feffdffe96e1
-0048080003f7fffff
+004807f003f7fffff
 005c085ff53861bea
 0068320000720177b
 0078000fff90084f3
@@ -649,11 +649,11 @@
 00dc0fdfffdfcd608
 00ec0fdfffcfcbe45
 10fc0fffffffed4c7
-00006007fff7fffff
+000067f7fff7fffff
 00104000000000000
 0020400ffffffaa2c
 00302fffffefef7a0
-0040080003f7fffff
+004007f003f7fffff
 0050487ffc487131d
 00604200007201f7a
 0070100ffea008cce
@@ -665,11 +665,11 @@
 00d03eefffeed8e66
 00e03fc0008fc1a60
 00f03edfffeecffc8
-00086008000800000
+00086808000800000
 0018100ffff007e0a
 00281feffb4fe36a6
 00381feffdffe75ec
-0048080003f7fffff
+004807f003f7fffff
 0058185ff53856f27
 00684200007201f7a
 0078100fff9007e6a
@@ -681,11 +681,11 @@
 00d81fdfffdfcd351
 00e81fdfffcfcbabf
 10f81fffffffed48f
-00007007fff7fffff
+000077f7fff7fffff
 00105000000000000
 0020500ffffffaa17
 00303fffffefef5e9
-0040080003f7fffff
+004007f003f7fffff
 0050587ffc486d75e
 00605200007202779
 0070200ffea0077b7
@@ -697,11 +697,11 @@
 00d04eefffeed8cbf
 00e04fc0008fc2277
 00f04edfffeecfe07
-00087008000800000
+00087808000800000
 0018200ffff007d60
 00282feffb4fdeb01
 00382feffdffe54f7
-0048080003f7fffff
+004807f003f7fffff
 0058284ff5384c264
 00685200007202779
 0078200fff90077e1
@@ -713,11 +713,11 @@
 00d82fdfffdfcd09a
 00e82fdfffcfcb739
 10f82fffffffed457
-00008007fff7fffff
+000087f7fff7fffff
 00106000000000000
 0020600ffffffaa02
 00304fffffefef432
-0040080003f7fffff
+004007f003f7fffff
 0050686ffc4869b9f
 00606200007202f78
 0070300ffea0062a0
@@ -729,11 +729,11 @@
 00d05eefffeed8b18
 00e05fc0008fc2a8e
 00f05edfffeecfc46
-00088008000800000
+00088808000800000
 0018300ffff007cb6
 00283fdffb4fd9f5c
 00383feffdffe3402
-0048080003f7fffff
+004807f003f7fffff
 0058383ff538415a1
 00686200007202f78
 0078300fff9007158
@@ -745,11 +745,11 @@
 00d83fdfffdfccde3
 00e83fdfffcfcb3b3
 10f83fffffffed41f
-00009007fff7fffff
+000097f7fff7fffff
 00107000000000000
 0020700ffffffa9ed
 00305fffffefef27b
-0040080003f7fffff
+004007f003f7fffff
 0050786ffc4865fe0
 00607200007203777
 0070400ffea004d89
@@ -761,11 +761,11 @@
 00d06eefffeed8971
 00e06fc0008fc32a5
 00f06edfffeecfa85
-00089008000800000
+00089808000800000
 0018400ffff007c0c
 00284fdffb4fd53b7
 00384feffdffe130d
-0048080003f7fffff
+004807f003f7fffff
 0058483ff538368de
 00687200007203777
 0078400fff9006acf
@@ -777,11 +777,11 @@
 00d84fdfffdfccb2c
 00e84fdfffcfcb02d
 10f84fffffffed3e7
-0000a007fff7fffff
+0000a7f7fff7fffff
 00108000000000000
 0020800ffffffa9d8
 00306fffffefef0c4
-0040080003f7fffff
+004007f003f7fffff
 0050886ffc4862421
 00608200007203f76
 0070500ffea003872
@@ -793,11 +793,11 @@
 00d07eefffeed87ca
 00e07fc0008fc3abc
 00f07edfffeecf8c4
-0008a008000800000
+0008a808000800000
 0018500ffff007b62
 00285fdffb4fd0812
 00385feffdffdf218
-0048080003f7fffff
+004807f003f7fffff
 0058582ff5382bc1b
 00688200007203f76
 0078500fff9006446
@@ -809,11 +809,11 @@
 00d85fdfffdfcc875
 00e85fdfffcfcaca7
 10f85fffffffed3af
-0000b007fff7fffff
+0000b7f7fff7fffff
 0010001001000abe1
 00240ffffecfedf6c
 00340fffffcfee6a6
-0040080003f7fffff
+004007f003f7fffff
 0050986ffc485e862
 00609200007204775
 0070600ffea00235b
@@ -825,12 +825,12 @@
 00d40ee0004eda790
 00e40fc0002fc22f6
 00f40ed0001ed0a65
-0008b008000800000
+0008b808000800000
 0018000fffb0061d6
 002800300a702adb5
 00380000026ff8051
-0048080003f7fffff
-005807ffefe800000
+004807f003f7fffff
+0058080fefe800000
 00689200007204775
 0078001000700b4c4
 008c0fb0003fb3d67
@@ -841,269 +841,269 @@
 00dc0fdfffcfcbf24
 00ec0fd0000fcc087
 10fc0fffffbfebc93
-0000c007fff7fffff
+0000c7f7fff7fffff
 0010101001000bc87
-0008c008000800000
+0008c808000800000
 1018100fffb005d09
-0000d007fff7fffff
+0000d7f7fff7fffff
 0010201001000cd2d
-0008d008000800000
+0008d808000800000
 1018200fffb00583c
-0000e007fff7fffff
+0000e7f7fff7fffff
 0010301001000ddd3
-0008e008000800000
+0008e808000800000
 1018300fffb00536f
-0000f007fff7fffff
+0000f7f7fff7fffff
 0010401001000ee79
-0008f008000800000
+0008f808000800000
 1018400fffb004ea2
-00010007fff7fffff
+000107f7fff7fffff
 0010501001000ff1f
-00090008000800000
+00090808000800000
 1018500fffb0049d5
-00011007fff7fffff
+000117f7fff7fffff
 00106010010010fc5
-00091008000800000
+00091808000800000
 1018600fffb004508
-00012007fff7fffff
+000127f7fff7fffff
 0010701001001206b
-00092008000800000
+00092808000800000
 1018700fffb00403b
-00013007fff7fffff
+000137f7fff7fffff
 00108010010013111
-00093008000800000
+00093808000800000
 1018800fffb003b6e
-00014007fff7fffff
+000147f7fff7fffff
 001090100100141b7
-00094008000800000
+00094808000800000
 1018900fffb0036a1
-00015007fff7fffff
+000157f7fff7fffff
 0010a01001001525d
-00095008000800000
+00095808000800000
 1018a00fffb0031d4
-00016007fff7fffff
+000167f7fff7fffff
 0010b010010016303
-00096008000800000
+00096808000800000
 1018b00fffb002d07
-00017007fff7fffff
+000177f7fff7fffff
 0010c0200100173a9
-00097008000800000
+00097808000800000
 1018c00fffb00283a
-00018007fff7fffff
+000187f7fff7fffff
 0010d02001001844f
-00098008000800000
+00098808000800000
 1018d00fffb00236d
-00019007fff7fffff
+000197f7fff7fffff
 0010e0200100194f5
-00099008000800000
+00099808000800000
 1018e00fffb001ea0
-0001a007fff7fffff
+0001a7f7fff7fffff
 0010f02001001a59b
-0009a008000800000
+0009a808000800000
 1018f00fffb0019d3
-0001b007fff7fffff
+0001b7f7fff7fffff
 0011002001001b641
-0009b008000800000
+0009b808000800000
 1019000fffb001506
-0001c007fff7fffff
+0001c7f7fff7fffff
 0011102001001c6e7
-0009c008000800000
+0009c808000800000
 1019100fffb001039
-0001d007fff7fffff
+0001d7f7fff7fffff
 0011202001001d78d
-0009d008000800000
+0009d808000800000
 1019200fffb000b6c
-0001e007fff7fffff
+0001e7f7fff7fffff
 0011302001001e833
-0009e008000800000
+0009e808000800000
 1019300fffb00069f
-0001f007fff7fffff
+0001f7f7fff7fffff
 0011402001001f8d9
-0009f008000800000
+0009f808000800000
 1019400fffb0001d2
-00020007fff7fffff
+000207f7fff7fffff
 0011502001002097f
-000a0008000800000
+000a0808000800000
 1019500fffbfffd05
-00021007fff7fffff
+000217f7fff7fffff
 00116020010021a25
-000a1008000800000
+000a1808000800000
 1019600fffbfff838
-00022007fff7fffff
+000227f7fff7fffff
 00117020010022acb
-000a2008000800000
+000a2808000800000
 1019700fffbfff36b
-00023007fff7fffff
+000237f7fff7fffff
 00118020010023b71
-000a3008000800000
+000a3808000800000
 1019800fffbffee9e
-00024007fff7fffff
+000247f7fff7fffff
 00119020010024c17
-000a4008000800000
+000a4808000800000
 1019900fffbffe9d1
-00025007fff7fffff
+000257f7fff7fffff
 0011a020010025cbd
-000a5008000800000
+000a5808000800000
 1019a00fffbffe504
-00026007fff7fffff
+000267f7fff7fffff
 0011b020010026d63
-000a6008000800000
+000a6808000800000
 1019b00fffbffe037
-00027007fff7fffff
+000277f7fff7fffff
 0011c030010027e09
-000a7008000800000
+000a7808000800000
 1019c00fffbffdb6a
-00028007fff7fffff
+000287f7fff7fffff
 0011d030010028eaf
-000a8008000800000
+000a8808000800000
 1019d00fffbffd69d
-00029007fff7fffff
+000297f7fff7fffff
 0011e030010029f55
-000a9008000800000
+000a9808000800000
 1019e00fffbffd1d0
-0002a007fff7fffff
+0002a7f7fff7fffff
 0011f03001002affb
-000aa008000800000
+000aa808000800000
 1019f00fffbffcd03
-0002b007fff7fffff
+0002b7f7fff7fffff
 0012003001002c0a1
-000ab008000800000
+000ab808000800000
 101a000fffbffc836
-0002c007fff7fffff
+0002c7f7fff7fffff
 0012103001002d147
-000ac008000800000
+000ac808000800000
 101a100fffbffc369
-0002d007fff7fffff
+0002d7f7fff7fffff
 0012203001002e1ed
-000ad008000800000
+000ad808000800000
 101a200fffbffbe9c
-0002e007fff7fffff
+0002e7f7fff7fffff
 0012303001002f293
-000ae008000800000
+000ae808000800000
 101a300fffbffb9cf
-0002f007fff7fffff
+0002f7f7fff7fffff
 00124030010030339
-000af008000800000
+000af808000800000
 101a400fffbffb502
-00030007fff7fffff
+000307f7fff7fffff
 001250300100313df
-000b0008000800000
+000b0808000800000
 101a500fffbffb035
-00031007fff7fffff
+000317f7fff7fffff
 00126030010032485
-000b1008000800000
+000b1808000800000
 101a600fffbffab68
-00032007fff7fffff
+000327f7fff7fffff
 0012703001003352b
-000b2008000800000
+000b2808000800000
 101a700fffbffa69b
-00033007fff7fffff
+000337f7fff7fffff
 001280300100345d1
-000b3008000800000
+000b3808000800000
 101a800fffbffa1ce
-00034007fff7fffff
+000347f7fff7fffff
 00129030010035677
-000b4008000800000
+000b4808000800000
 101a900fffbff9d01
-00035007fff7fffff
+000357f7fff7fffff
 0012a03001003671d
-000b5008000800000
+000b5808000800000
 101aa00fffbff9834
-00036007fff7fffff
+000367f7fff7fffff
 0012b0400100377c3
-000b6008000800000
+000b6808000800000
 101ab00fffbff9367
-00037007fff7fffff
+000377f7fff7fffff
 0012c040010038869
-000b7008000800000
+000b7808000800000
 101ac00fffbff8e9a
-00038007fff7fffff
+000387f7fff7fffff
 0012d04001003990f
-000b8008000800000
+000b8808000800000
 101ad00fffbff89cd
-00039007fff7fffff
+000397f7fff7fffff
 0012e04001003a9b5
-000b9008000800000
+000b9808000800000
 101ae00fffbff8500
-0003a007fff7fffff
+0003a7f7fff7fffff
 0012f04001003ba5b
-000ba008000800000
+000ba808000800000
 101affffffbff8033
-0003b007fff7fffff
+0003b7f7fff7fffff
 0013004001003cb01
-000bb008000800000
+000bb808000800000
 101b0fffffbff7b66
-0003c007fff7fffff
+0003c7f7fff7fffff
 0013104001003dba7
-000bc008000800000
+000bc808000800000
 101b1fffffbff7699
-0003d007fff7fffff
+0003d7f7fff7fffff
 0013204001003ec4d
-000bd008000800000
+000bd808000800000
 101b2fffffbff71cc
-0003e007fff7fffff
+0003e7f7fff7fffff
 0013304001003fcf3
-000be008000800000
+000be808000800000
 101b3fffffbff6cff
-0003f007fff7fffff
+0003f7f7fff7fffff
 00134040010040d99
-000bf008000800000
+000bf808000800000
 101b4fffffbff6832
-0003f007fff7fffff
+0003f7f7fff7fffff
 00135040010041e3f
-000bf008000800000
+000bf808000800000
 101b5fffffbff6365
-0003f007fff7fffff
+0003f7f7fff7fffff
 00136040010042ee5
-000bf008000800000
+000bf808000800000
 101b6fffffbff5e98
-0003f007fff7fffff
+0003f7f7fff7fffff
 00137040010043f8b
-000bf008000800000
+000bf808000800000
 101b7fffffbff59cb
-0003f007fff7fffff
+0003f7f7fff7fffff
 00138040010045031
-000bf008000800000
+000bf808000800000
 101b8fffffbff54fe
-0003f007fff7fffff
+0003f7f7fff7fffff
 001390400100460d7
-000bf008000800000
+000bf808000800000
 101b9fffffbff5031
-0003f007fff7fffff
+0003f7f7fff7fffff
 0013a05001004717d
-000bf008000800000
+000bf808000800000
 101bafffffbff4b64
-0003f007fff7fffff
+0003f7f7fff7fffff
 0013b050010048223
-000bf008000800000
+000bf808000800000
 101bbfffffbff4697
-0003f007fff7fffff
+0003f7f7fff7fffff
 0013c0500100492c9
-000bf008000800000
+000bf808000800000
 101bcfffffbff41ca
-0003f007fff7fffff
+0003f7f7fff7fffff
 0013d05001004a36f
-000bf008000800000
+000bf808000800000
 101bdfffffbff3cfd
-0003f007fff7fffff
+0003f7f7fff7fffff
 0013e05001004b415
-000bf008000800000
+000bf808000800000
 101befffffbff3830
-0003f007fff7fffff
+0003f7f7fff7fffff
 0013f05001004c4bb
-000bf008000800000
+000bf808000800000
 101bffffffbff3363
-0003f007fff7fffff
+0003f7f7fff7fffff
 0013f05001004d561
-000bf008000800000
+000bf808000800000
 101bffffffbff2e96
-0003f007fff7fffff
+0003f7f7fff7fffff
 0013f05001004e607
-000bf008000800000
+000bf808000800000
 101bffffffbff29c9
-0003f007fff7fffff
+0003f7f7fff7fffff
 0013f05001004f6ad
-000bf008000800000
+000bf808000800000
 101bffffffbff24fc
 000405a58d900d472
 0014000fff50003bf
