--- a/model/echo_model.py
+++ b/model/echo_model.py
@@ -62,6 +62,14 @@
     return product
 
 
+def attenuated(amplitude, attenuation):
+    """amp_att: the amplitude scaled by the Q0.10 attenuation. Attenuation 0 is an exact
+    mute (eco2): tb(amplitude, 0) would leave the correction C of 0 to 5."""
+    if attenuation == 0:
+        return 0
+    return truncated_booth(amplitude, attenuation << 5)
+
+
 def lerp_gain(p0, p1, weight):
     p0 = s16(p0)
     p1 = s16(p1)
@@ -188,6 +196,8 @@
 class Partition:
     def __init__(self, pattern):
         self.pattern = pattern
+        # normal replicas issued at attenuation 0, over the whole life of the model
+        self.muted = 0
         self.reset()
 
     def reset(self):
@@ -278,9 +288,10 @@
         gain_pattern, phase_pattern = interpolate(
             self.read_pattern(a, e), self.read_pattern((a + 1) % 64, e), wa, we)
 
-        att16 = attenuation << 5
-        amp_att = truncated_booth(field(packet, 71, 56), att16)
+        amp_att = attenuated(field(packet, 71, 56), attenuation)
         gain = truncated_booth(amp_att, gain_pattern)
+        if attenuation == 0:
+            self.muted += 1
 
         code_delay = (field(packet, 119, 88) + (excess << 4)) & 0xFFFFFFFF
         phase = (field(packet, 87, 72) + phase_pattern + (echo.acc >> 4)) & 0xFFFF
@@ -517,6 +528,15 @@
     expect("tb(-0x8000, 0x7fe0)", truncated_booth(0x8000, 0x7FE0), -32736)
     expect("tb(12345, 0x2000)", truncated_booth(12345, 0x2000), 3086)
 
+    # eco2: attenuation 0 is an exact mute, where tb(amplitude, 0) leaves C = floor(21 * n_x / 64)
+    expect("tb(-1, 0)", truncated_booth(0xFFFF, 0), 5)
+    expect("muted amp_att", [attenuated(x, 0) for x in (0x0001, 0x000F, 0x7FFF, 0xFFFF, 0x8000)], [0] * 5)
+    expect("muted gain", [truncated_booth(attenuated(0xFFFF, 0), g) for g in (0x7FFF, 0x8000, 0xFFFF, 0x1234)],
+           [0] * 4)
+    expect("leak without the mute", truncated_booth(truncated_booth(0xFFFF, 0), 0x8000), -5)
+    expect("attenuation 1", attenuated(0x7FFF, 1), truncated_booth(0x7FFF, 32))
+    expect("attenuation 1023", attenuated(12345, 1023), truncated_booth(12345, 0x7FE0))
+
     # grid, clamp and azimuth wrap
     expect("elevation clamp high", direction(0, 0xFC00, 0, 31), (0, 65535))
     expect("elevation clamp low", direction(0, 0x0400, 0, 0x20), (0, 0))
@@ -595,6 +615,31 @@
     expect("reset length", (model.length, model.length_pending), (115, 115))
     expect("control write is no timebase write", is_timebase(control_packet(0, 0xFF) | 0xFF00), False)
 
+    # eco2: a mute set and lifted through the double-buffered profile. The muted replica has
+    # gain 0, and the Doppler accumulator runs on through the mute, so the phase steps by the
+    # same amount in every epoch.
+    model = EchoModel()
+    models.append(model)
+    model.packet(pattern_packet(0, 10, pattern_word(0x4000, 0, 0x4000, 0)))
+    model.packet(pattern_packet(1, 10, pattern_word(0x4000, 0, 0x4000, 0)))
+    model.packet(profile_packet(4, 2, profile_word(0, 1023, 0x400, 0, 0)))
+    model.packet(control_packet(4, 0x04))
+    model.epoch_start()
+    record = record_packet(4, 0, 0, 0x7FFF, 0, 10 << 11)
+    gains = []
+    phases = []
+    for attenuation in (0, 1023, None, None):
+        if attenuation is not None:
+            model.packet(profile_packet(4, 2, profile_word(0, attenuation, 0x400, 0, 0)))
+        _, out = model.packet(record)
+        gains.append(field(out[0], 62, 47))
+        phases.append(field(out[0], 78, 63))
+        model.epoch_start()
+    expect("mute in the next epoch", (gains[0] != 0, gains[1]), (True, 0))
+    expect("mute lifted", gains[2:], gains[:1] * 2)
+    expect("accumulator through the mute", [(b - a) & 0xFFFF for a, b in zip(phases, phases[1:])], [0x40] * 3)
+    expect("muted count", model.parts[0].muted, 1)
+
     # Descriptor parity: the lane number's bits enter it, so the idle words of lanes 1 and 2
     # carry a one. A retire of slot 95, channel 47 and echo 7 has 15 ones above bit 34.
     expect("idle parity", [field(idle_word(lane), 34, 34) for lane in range(LANES)], [0, 1, 1, 0])
