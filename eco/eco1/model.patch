diff -ru a/model/pdc_model.py b/model/pdc_model.py
--- a/model/pdc_model.py
+++ b/model/pdc_model.py
@@ -21,7 +21,7 @@
 REG_NOCHAN = 0x034
 REG_FRAME_ERR = 0x038
 
-ID_VALUE = 0x50444301
+ID_VALUE = 0x50444302
 OKAY = 0
 SLVERR = 2
 
@@ -180,7 +180,7 @@
     if hp_shift == 0:
         return p_new, 0, signed(p_new, 32)
 
-    u = signed(e + mean * 4096, 32)
+    u = min(max(e + mean * 4096, -(1 << 31)), (1 << 31) - 1)
     e_new = signed(u - (u >> hp_shift), 32)
     out = signed(e_new + 2048, 32) >> 12
     return p_new, e_new, out
diff -ru a/model/test_pdc_model.py b/model/test_pdc_model.py
--- a/model/test_pdc_model.py
+++ b/model/test_pdc_model.py
@@ -237,6 +237,101 @@
     assert phase_update(123, 456, 789, 5, 1) == (0, 0, 0)
 
 
+# high-pass saturation
+
+STATE_MAX = (1 << 31) - 1
+STATE_MIN = -(1 << 31)
+
+
+def clipped_update(e, mean, shift):
+    """The sum clipped to 32-bit signed, then the leak and the rounding without any wrap."""
+    u = min(max(e + mean * 4096, STATE_MIN), STATE_MAX)
+    e_new = u - (u >> shift)
+    return e_new, (e_new + 2048) >> 12
+
+
+def output_limit(shift):
+    # u = 2^31 - 1 leaves e' = 2^31 - 2^(31 - shift), which rounds to 2^19 - 2^(19 - shift)
+    return (1 << 19) - (1 << (19 - shift))
+
+
+def test_output_limit_per_shift():
+    assert [output_limit(shift) for shift in range(1, 13)] == [
+        262144, 393216, 458752, 491520, 507904, 516096,
+        520192, 522240, 523264, 523776, 524032, 524160]
+
+
+@pytest.mark.parametrize("sign", [1, -1])
+@pytest.mark.parametrize("shift", range(1, 13))
+def test_high_pass_ramp_saturates(shift, sign):
+    # a full-scale ramp at shift 12 clips in its 17th shot, then carries on at the shift under test
+    ramp = 32767 if sign > 0 else -32768
+    state_limit = sign * ((1 << 31) - (1 << (31 - shift)))
+    held = abs(ramp) * 4096 >= (1 << (31 - shift)) - (sign > 0)
+    assert phase_update(77, state_limit, ramp, shift, 1) == (0, 0, 0)
+    p, e, reference = 0, 0, 0
+    for shot in range(24):
+        current = 12 if shot < 20 else shift
+        p, e, out = phase_update(p, e, ramp, current, 0)
+        reference, expected = clipped_update(reference, ramp, current)
+        assert (e, out) == (reference, expected), shot
+        assert abs(out) <= output_limit(current)
+        if 16 <= shot < 20:
+            assert e == sign * ((1 << 31) - (1 << 19))
+            assert out == sign * output_limit(12)
+        if shot == 20 or (shot > 20 and held):
+            assert e == state_limit
+            assert out == sign * output_limit(shift)
+        elif shot > 20:
+            assert 0 < sign * out < output_limit(shift)
+
+    # rounding at the limit stays below 2^31, so the output keeps its sign
+    assert e + 2048 <= STATE_MAX
+    assert out == (e + 2048) // 4096 and out * sign > 0
+
+    # decay once the ramp stops
+    previous = out
+    for shot in range(20 << shift):
+        state = e
+        p, e, out = phase_update(p, e, 0, shift, 0)
+        reference, expected = clipped_update(reference, 0, shift)
+        assert (e, out) == (reference, expected)
+        assert 0 <= sign * out <= sign * previous
+        previous = out
+        if e == state:
+            break
+    assert e == state
+    if sign > 0:
+        assert 0 <= e < 1 << shift and out <= 1
+    else:
+        assert e == 0 and out == 0
+
+
+def test_high_pass_saturation_random():
+    generator = random.Random(21)
+    edges = [STATE_MIN, STATE_MIN + 1, -1, 0, 1, STATE_MAX - 1, STATE_MAX]
+    for _ in range(20000):
+        shift = generator.randint(1, 12)
+        if generator.random() < 0.3:
+            e = generator.choice(edges)
+        else:
+            e = generator.randint(STATE_MIN, STATE_MAX)
+        mean = generator.choice([-32768, 32767, generator.randint(-32768, 32767)])
+        p, e_new, out = phase_update(5, e, mean, shift, 0)
+        assert p == (5 + mean) % 2 ** 32
+        assert (e_new, out) == clipped_update(e, mean, shift)
+        assert abs(out) <= output_limit(shift)
+
+
+def test_priming_and_bypass_at_the_limits():
+    for e in (STATE_MAX, STATE_MIN, (1 << 31) - (1 << 19)):
+        for mean in (32767, -32768):
+            assert phase_update(0x7FFFFFF0, e, mean, 12, 1) == (0, 0, 0)
+            p, e_new, out = phase_update(0x7FFFFFF0, e, mean, 0, 0)
+            assert p == (0x7FFFFFF0 + mean) % 2 ** 32
+            assert e_new == 0 and out == signed(p, 32)
+
+
 # partition at pair level
 
 def pair(i0, q0, i1, q1):
@@ -357,7 +452,8 @@
 
 def test_top_register_access():
     top = TopModel()
-    assert top.read(REG_ID) == (ID_VALUE, OKAY)
+    assert top.read(REG_ID) == (0x50444302, OKAY)
+    assert ID_VALUE == 0x50444302
     assert top.read(REG_BINS) == (1024, OKAY)
     assert top.read(REG_SMOOTH) == (6, OKAY)
     assert top.read(REG_CHAN_EN) == (0xF, OKAY)
@@ -388,3 +484,19 @@
     assert top.read(REG_NOCHAN)[0] == 128
     top.write(REG_NOCHAN, 0)
     assert top.read(REG_NOCHAN)[0] == 0
+
+
+def test_top_saturates_both_lanes():
+    # quarter turns, forward in lane 0 and back in lane 1: 2^26 per shot clips in shot 33, after priming
+    top = TopModel()
+    top.write(REG_BINS, 128)
+    top.write(REG_HPF, 12)
+    turns = [(1000, 0), (0, 1000), (-1000, 0), (0, -1000)]
+    for shot in range(36):
+        forward = turns[shot % 4]
+        back = turns[-shot % 4]
+        outputs = run_shot(top, 128, phasor=forward + back)
+    assert all(out.phase == [524160, -524160] for out in outputs)
+    for shot in range(3):
+        outputs = run_shot(top, 128, phasor=forward + back)
+        assert all(0 < out.phase[0] < 524160 and -524160 < out.phase[1] < 0 for out in outputs)
