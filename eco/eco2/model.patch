diff -ruN a/model/pdc_model.py b/model/pdc_model.py
--- a/model/pdc_model.py
+++ b/model/pdc_model.py
@@ -21,7 +21,7 @@
 REG_NOCHAN = 0x034
 REG_FRAME_ERR = 0x038
 
-ID_VALUE = 0x50444302
+ID_VALUE = 0x50444303
 OKAY = 0
 SLVERR = 2
 
@@ -370,6 +370,9 @@
                 return SLVERR
             value = data
         elif offset == REG_CHAN_EN:
+            # every channel off would leave no bin a usable channel
+            if data & 0xF == 0:
+                return SLVERR
             value = data & 0xF
         else:
             return SLVERR
diff -ruN a/model/test_pdc_model.py b/model/test_pdc_model.py
--- a/model/test_pdc_model.py
+++ b/model/test_pdc_model.py
@@ -452,8 +452,8 @@
 
 def test_top_register_access():
     top = TopModel()
-    assert top.read(REG_ID) == (0x50444302, OKAY)
-    assert ID_VALUE == 0x50444302
+    assert top.read(REG_ID) == (0x50444303, OKAY)
+    assert ID_VALUE == 0x50444303
     assert top.read(REG_BINS) == (1024, OKAY)
     assert top.read(REG_SMOOTH) == (6, OKAY)
     assert top.read(REG_CHAN_EN) == (0xF, OKAY)
@@ -500,3 +500,127 @@
     for shot in range(3):
         outputs = run_shot(top, 128, phasor=forward + back)
         assert all(0 < out.phase[0] < 524160 and -524160 < out.phase[1] < 0 for out in outputs)
+
+
+# channel enables
+
+def test_id_and_refused_reads():
+    top = TopModel()
+    assert top.read(REG_ID) == (0x50444303, OKAY)
+    assert top.write(REG_ID, 0x50444303) == SLVERR
+    assert top.write(REG_ID, 0) == SLVERR
+    assert top.read(REG_ID) == (0x50444303, OKAY)
+    # refused reads stay at 0, bit 0 included
+    for offset in (0x018, 0x01C, 0x03C, 0x001, 0x040, 0xFFC):
+        assert top.read(offset) == (0, SLVERR)
+
+
+@pytest.mark.parametrize("value", range(16))
+def test_chan_en_low_bits(value):
+    top = TopModel()
+    assert top.write(REG_CHAN_EN, 0x6) == OKAY
+    expected = (SLVERR, 0x6) if value == 0 else (OKAY, value)
+    assert top.write(REG_CHAN_EN, value) == expected[0]
+    assert top.read(REG_CHAN_EN) == (expected[1], OKAY)
+    # the same with every upper bit set
+    assert top.write(REG_CHAN_EN, 0xFFFFFFF0 | value) == expected[0]
+    assert top.read(REG_CHAN_EN) == (expected[1], OKAY)
+
+
+@pytest.mark.parametrize("data", [0x10, 0xF0, 0x100, 0x8000_0000, 0x7FFF_FFF0, 0xFFFF_FFF0, 0xA5A5_A5A0])
+def test_chan_en_zero_with_upper_bits(data):
+    top = TopModel()
+    assert top.write(REG_CHAN_EN, 0x9) == OKAY
+    assert top.write(REG_CHAN_EN, data) == SLVERR
+    assert top.read(REG_CHAN_EN) == (0x9, OKAY)
+    assert top.write(REG_CHAN_EN, data | 0x4) == OKAY
+    assert top.read(REG_CHAN_EN) == (0x4, OKAY)
+
+
+def test_chan_en_zero_schedules_nothing():
+    top = TopModel()
+    run_shot(top, 1024, pairs=3)
+    assert top.write(REG_CHAN_EN, 0, cycle=top.cycle + 5) == SLVERR
+    assert top.pending == []
+    assert top.write(REG_CHAN_EN, 0x2, cycle=top.cycle + 5) == OKAY
+    assert len(top.pending) == 1
+    # a partial strobe is refused whatever the value
+    assert top.write(REG_CHAN_EN, 0x3, wstrb=0x1) == SLVERR
+
+
+def turning_channels(shot):
+    """Per channel its own amplitude and increment, alike in both lanes."""
+    amplitudes = (1500, 4000, 9000, 20000)
+    steps = (-9000, -3000, 4000, 11000)
+    word = 0
+    for f in range(4):
+        angle = (shot * steps[f] + 5000 * f) * math.pi / 32768
+        i = int(round(amplitudes[f] * math.cos(angle)))
+        q = int(round(amplitudes[f] * math.sin(angle)))
+        word |= pair(i, q, i, q) << (64 * f)
+    return word
+
+
+def run_turning(top, shots, writes=None):
+    """Shots of 128 bins; writes[shot] goes in just before the first of that shot."""
+    phases = []
+    for shot in range(shots):
+        for offset, data in (writes or {}).get(shot, []):
+            top.write(offset, data)
+        outputs = [top.step(1, index == 0, turning_channels(shot)) for index in range(64)]
+        phases.append([out.phase for out in outputs])
+    return phases
+
+
+def test_every_enable_set_gives_its_own_mean():
+    means = {}
+    for value in range(1, 16):
+        top = TopModel()
+        top.write(REG_BINS, 128)
+        phases = run_turning(top, 2, {0: [(REG_CHAN_EN, value)]})
+        assert top.snapshot["enable"] == [(value >> f) & 1 for f in range(4)]
+        assert len({tuple(phase) for phase in phases[1]}) == 1
+        means[value] = phases[1][0][0]
+        # a lone channel gives its own step, within the rounding of the phasors and the CORDIC
+        if value in (1, 2, 4, 8):
+            assert abs(means[value] - (-9000, -3000, 4000, 11000)[value.bit_length() - 1]) <= 8
+    assert len(set(means.values())) == 15
+
+
+def test_refused_zero_leaves_the_stream():
+    plain = TopModel()
+    plain.write(REG_BINS, 128)
+    refused = TopModel()
+    refused.write(REG_BINS, 128)
+    setting = [(REG_CHAN_EN, 0x6)]
+    zeros = [(REG_CHAN_EN, 0), (REG_CHAN_EN, 0xFFFF_FFF0)]
+    expected = run_turning(plain, 6, {1: setting})
+    assert run_turning(refused, 6, {1: setting, 3: zeros, 4: zeros[:1]}) == expected
+    assert refused.read(REG_CHAN_EN) == (0x6, OKAY)
+    assert refused.read(REG_NOCHAN) == (0, OKAY)
+    assert refused.counters == plain.counters
+    # a legal value in the same place does change the stream from its shot on
+    changed = TopModel()
+    changed.write(REG_BINS, 128)
+    phases = run_turning(changed, 6, {1: setting, 3: [(REG_CHAN_EN, 0x1)]})
+    assert phases[:3] == expected[:3]
+    assert all(phases[shot] != expected[shot] for shot in range(3, 6))
+
+
+def test_zero_then_legal_and_legal_then_zero():
+    top = TopModel()
+    assert top.write(REG_CHAN_EN, 0) == SLVERR
+    assert top.write(REG_CHAN_EN, 0x3) == OKAY
+    assert top.read(REG_CHAN_EN) == (0x3, OKAY)
+    assert top.write(REG_CHAN_EN, 0xC) == OKAY
+    assert top.write(REG_CHAN_EN, 0) == SLVERR
+    assert top.read(REG_CHAN_EN) == (0xC, OKAY)
+
+
+def test_chan_en_after_reset():
+    top = TopModel()
+    assert top.write(REG_CHAN_EN, 0x5) == OKAY
+    top.reset()
+    assert top.read(REG_CHAN_EN) == (0xF, OKAY)
+    assert top.write(REG_CHAN_EN, 0) == SLVERR
+    assert top.read(REG_CHAN_EN) == (0xF, OKAY)
