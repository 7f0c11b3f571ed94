--- a/model/pyxis_bt_model.py
+++ b/model/pyxis_bt_model.py
@@ -288,7 +288,9 @@
 
 
 def beam_index(context):
-    return field(context.angle + context.rate + (1 << 15), 16, 8)
+    # the sum is limited to -128 .. 127 beams first, so a track past an edge does not report the opposite one
+    total = context.angle + context.rate + (1 << 15)
+    return to_unsigned(sat_s(asr(total, 16), 8), 8)
 
 
 def report_word(user, axis, context, accept):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -17,6 +17,7 @@
     PyxisBT,
     Report,
     asr,
+    beam_index,
     beat_word,
     calibration_packet,
     calibration_word,
@@ -269,6 +270,51 @@
     assert report_word(3, 0, Context(angle=(5 << 16) + 0x8000, rate=0, age=0), False) == 0x0300_0600_0005_8000
 
 
+EDGE = 128 << 16
+HALF = 1 << 15
+
+
+def edge_context(total):
+    # a track whose angle + rate + 0.5 beams is total, with the angle as near the sum as it can be
+    angle = min(max(total - HALF, -(1 << 23)), FULL)
+    return Context(angle=angle, rate=total - HALF - angle)
+
+
+@pytest.mark.parametrize("total, beam", [
+    (EDGE - 1, 0x7F),
+    (EDGE, 0x7F),
+    (-EDGE, 0x80),
+    (-EDGE - 1, 0x80),
+    (EDGE - (1 << 16) - 1, 0x7E),
+    (-EDGE + (1 << 16), 0x81),
+    (EDGE + (1 << 16), 0x7F),
+    (-EDGE - (1 << 16) - 1, 0x80),
+    (2 * FULL + HALF, 0x7F),
+    (-(1 << 24) + HALF, 0x80),
+    (0, 0x00),
+    (-1, 0xFF),
+])
+def test_beam_index_edges(total, beam):
+    assert beam_index(edge_context(total)) == beam
+
+
+def test_beam_index_extremes():
+    # the largest sums, which a 24-bit sum would wrap to beam 0
+    assert beam_index(Context(angle=FULL, rate=FULL)) == 0x7F
+    assert beam_index(Context(angle=-(1 << 23), rate=-(1 << 23))) == 0x80
+    assert beam_index(Context(angle=FULL, rate=-(1 << 23))) == 0x00
+    assert beam_index(Context(angle=round(127.6 * (1 << 16)), rate=0)) == 0x7F
+    assert report_word(0, 0, Context(angle=FULL, rate=FULL, age=0), True) >> 40 & 0xFF == 0x7F
+
+
+def test_beam_index_uses_whole_rate():
+    # the rate's low 8 bits are not in the report word but still move the index
+    assert beam_index(Context(angle=(127 << 16) - HALF - 0x80, rate=0x80)) == 0x7F
+    assert beam_index(Context(angle=(127 << 16) - HALF - 0x80, rate=0x7F)) == 0x7E
+    assert beam_index(Context(angle=-(127 << 16) - HALF + 0x80, rate=-0x80)) == 0x81
+    assert beam_index(Context(angle=-(127 << 16) - HALF + 0x80, rate=-0x81)) == 0x80
+
+
 def test_track_word_round_trip():
     context = Context(angle=-123456, rate=654321, p00=(1 << 24) - 1, p01=-(1 << 23), p11=77, age=200)
     word = context.word()
