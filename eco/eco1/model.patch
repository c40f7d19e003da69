--- a/model/echo_model.py
+++ b/model/echo_model.py
@@ -12,6 +12,7 @@
 SLOTS = 96
 RESET_LENGTH = 115
 TIMEBASE_BIT = 16
+PARITY_BIT = 34
 
 KIND_RECORD = 0
 KIND_PATTERN = 1
@@ -142,19 +143,34 @@
     return field(packet, 127, 126) == KIND_CONTROL and field(packet, TIMEBASE_BIT, TIMEBASE_BIT) == 1
 
 
+def parity(word):
+    """Bit 34 of a descriptor, which makes bits 127:34 even."""
+    return bin(field(word, 127, PARITY_BIT + 1)).count("1") & 1
+
+
+def with_parity(word):
+    word &= ~(1 << PARITY_BIT)
+    return word | (parity(word) << PARITY_BIT)
+
+
 def descriptor(slot, channel, echo, code_delay=0, phase=0, gain=0, doppler=0,
                retire=False):
-    return ((int(retire) << 127) | ((slot & 0x7F) << 120)
-            | ((channel & 0x3F) << 114) | ((echo & 7) << 111)
-            | ((code_delay & 0xFFFFFFFF) << 79) | ((phase & 0xFFFF) << 63)
-            | ((gain & 0xFFFF) << 47) | ((doppler & 0xFFF) << 35))
+    return with_parity((int(retire) << 127) | ((slot & 0x7F) << 120)
+                       | ((channel & 0x3F) << 114) | ((echo & 7) << 111)
+                       | ((code_delay & 0xFFFFFFFF) << 79) | ((phase & 0xFFFF) << 63)
+                       | ((gain & 0xFFFF) << 47) | ((doppler & 0xFFF) << 35))
+
+
+def idle_word(lane):
+    """A lane's desc_data while the core is held in reset."""
+    return with_parity((lane & 3) << 114)
 
 
 def describe(desc):
-    return ("retire=%d slot=%d ch=%d echo=%d delay=%08x phase=%04x gain=%04x doppler=%03x"
+    return ("retire=%d slot=%d ch=%d echo=%d delay=%08x phase=%04x gain=%04x doppler=%03x parity=%d"
             % (field(desc, 127, 127), field(desc, 126, 120), field(desc, 119, 114),
                field(desc, 113, 111), field(desc, 110, 79), field(desc, 78, 63),
-               field(desc, 62, 47), field(desc, 46, 35)))
+               field(desc, 62, 47), field(desc, 46, 35), field(desc, PARITY_BIT, PARITY_BIT)))
 
 
 # Echo state
@@ -356,6 +372,7 @@
 def self_test():
     failures = []
     checks = []
+    models = []
 
     def expect(name, got, want):
         checks.append(name)
@@ -387,6 +404,7 @@
 
     # Doppler example: offset 105 over 5000 epochs moves the phase by 0x802C
     model = EchoModel()
+    models.append(model)
     model.packet(pattern_packet(0, 10, pattern_word(0x4000, 0, 0x4000, 0)))
     model.packet(pattern_packet(1, 10, pattern_word(0x4000, 0, 0x4000, 0)))
     model.packet(profile_packet(8, 0, profile_word(0, 1023, 0, 0, 0)))
@@ -404,6 +422,7 @@
 
     # a retire issued after the flip waits one more epoch, so a full pool is empty
     model = EchoModel()
+    models.append(model)
     for a in range(64):
         model.packet(pattern_packet(a, 10, pattern_word(0x4000, 0, 0x4000, 0)))
     for channel in range(0, 48, 4):
@@ -434,6 +453,7 @@
     # Timebase writes: the length waits for the next epoch start, any channel is accepted,
     # the enable bits are not used, 0 stands for 256 and a core reset goes back to 115.
     model = EchoModel()
+    models.append(model)
     model.packet(pattern_packet(0, 10, pattern_word(0x4000, 0, 0x4000, 0)))
     model.packet(pattern_packet(1, 10, pattern_word(0x4000, 0, 0x4000, 0)))
     model.packet(profile_packet(0, 0, profile_word(0, 1023, 0, 0, 0)))
@@ -453,6 +473,17 @@
     expect("reset length", (model.length, model.length_pending), (115, 115))
     expect("control write is no timebase write", is_timebase(control_packet(0, 0xFF) | 0xFF00), False)
 
+    # Descriptor parity: the lane number's bits enter it, so the idle words of lanes 1 and 2
+    # carry a one. A retire of slot 95, channel 47 and echo 7 has 15 ones above bit 34.
+    expect("idle parity", [field(idle_word(lane), 34, 34) for lane in range(LANES)], [0, 1, 1, 0])
+    expect("retire parity", field(descriptor(95, 47, 7, retire=True), 34, 34), 1)
+    expect("slot parity", [field(descriptor(slot, 0, 0), 34, 34) for slot in (0, 1, 3, 64)], [0, 1, 0, 1])
+    expect("doppler parity", field(descriptor(0, 0, 0, doppler=1), 34, 34), 1)
+    expect("parity ignores bit 34", with_parity(descriptor(0, 1, 0) | (1 << 34)), descriptor(0, 1, 0))
+    expect("reserved bits", field(descriptor(95, 47, 7, 0xFFFFFFFF, 0xFFFF, 0xFFFF, 0xFFF), 33, 0), 0)
+    odd = [d for each in models for lane in each.lanes for _, d in lane if bin(field(d, 127, 34)).count("1") & 1]
+    expect("every descriptor even", odd, [])
+
     for line in failures:
         print("FAIL", line)
     print("self-test: %d passed, %d failed" % (len(checks) - len(failures), len(failures)))
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,6 +2,7 @@
 """Writes the testbench runs under tests/cases/ from the reference model."""
 
 import argparse
+import copy
 import math
 import os
 import random
@@ -10,8 +11,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from echo_model import (  # noqa: E402
-    EchoModel, KIND_CONTROL, KIND_PATTERN, KIND_PROFILE, KIND_RECORD, LANES, RESET_LENGTH,
-    control_packet, direction, field, grid, is_timebase, pattern_packet, pattern_word,
+    EchoModel, KIND_CONTROL, KIND_PATTERN, KIND_PROFILE, KIND_RECORD, LANES, PARITY_BIT, RESET_LENGTH,
+    control_packet, direction, field, grid, idle_word, is_timebase, pattern_packet, pattern_word,
     profile_packet, profile_word, record_packet, timebase_packet, WEIGHT_BITS)
 
 HEADER = "// generated by python3 model/make_cases.py, do not edit"
@@ -25,11 +26,12 @@
 class Grade:
     """A core clock of the block: one epoch of 1 us, and the west port's pace in core cycles."""
 
-    def __init__(self, mhz, refresh, released=False):
+    def __init__(self, mhz, refresh, full_rate, released=False):
         self.mhz = mhz
         self.epoch = mhz
         self.traj = 16.0 / (1000.0 / mhz)
         self.refresh = refresh
+        self.full_rate = full_rate
         self.released = released
 
     def folder(self, run):
@@ -39,8 +41,9 @@
         return os.path.join(run, "%s_%d" % (run, self.mhz))
 
 
-# the refresh goal is held in time: 96 cycles at 115 MHz are 834.8 ns
-GRADES = (Grade(115, 96, released=True), Grade(135, 112))
+# The refresh goal is held in time: 96 cycles at 115 MHz are 834.8 ns. The full-rate figure
+# is the fewest cycles in a row with all four lanes valid in the mixed run.
+GRADES = (Grade(115, 96, 88, released=True), Grade(135, 112, 28))
 
 # Bench commands (bits 31:28 of the command word)
 OP_END = 0
@@ -56,6 +59,7 @@
 OP_STRADDLE = 10
 OP_TEST_MODE = 11
 OP_BURST = 12
+OP_FULL_RATE = 13
 OP_HEADER = 15
 PROGRAM_MAGIC = 0x4543484F
 
@@ -352,6 +356,10 @@
     def span(self, limit, figure=False):
         self.emit(OP_SPAN, int(figure), limit)
 
+    def full_rate(self, cycles):
+        """Fewest cycles in a row with all four lanes valid somewhere in the run."""
+        self.emit(OP_FULL_RATE, 0, cycles)
+
     def end(self):
         self.close_segment()
         self.emit(OP_END)
@@ -968,6 +976,29 @@
     traffic(2)
     program.wait(60)
 
+    # Core resets alone while descriptors are in flight on every lane, at three phases of
+    # traj_clk. Each channel runs one echo, and each record is chosen so that its descriptor's
+    # parity differs from the lane's idle word. The old descriptor that a lane shows after
+    # the release therefore flips bit 34 against the reset value.
+    single = [channel for channel in range(16, 48) if channel not in channels]
+    for assert_ps, hold, release_ps in ((1300, 5, 4700), (7900, 7, 12500), (14100, 4, 300)):
+        program.close_segment()
+        program.wait(20)
+        program.set_length()
+        space.load(program, all_cells((3,)))
+        for channel in single:
+            program.packet(profile_packet(channel, 0, random_profile(rng)))
+        for channel in single:
+            program.packet(control_packet(channel, 0x01))
+        program.sync(strict=False)
+        program.in_flight()
+        for channel in single:
+            wanted = 1 - field(idle_word(channel % LANES), PARITY_BIT, PARITY_BIT)
+            program.packet(with_parity_of(program, random_record(rng, channel, rows=(3,)), wanted))
+        program.core_reset(assert_ps, hold, release_ps)
+        for packet in burst[:8]:
+            program.emit(OP_PKT, 0, packet)
+
     # quiet reset; a record in the first cycle after release finds every echo disabled
     program.close_segment()
     program.core_reset(11700, 5, 6400, quiet=True)
@@ -981,6 +1012,17 @@
     return program
 
 
+def with_parity_of(program, word, wanted):
+    """The record, or the record with bit 0 of its code delay inverted, whichever gives every
+    descriptor of it the parity wanted. A channel with one active echo always has one."""
+    for candidate in (word, word ^ (1 << 88)):
+        trial = copy.deepcopy(program.model)
+        result = trial.packet(candidate)
+        if result and result[1] and all(field(d, PARITY_BIT, PARITY_BIT) == wanted for d in result[1]):
+            return candidate
+    raise ScheduleError("%s: no record of channel %d gives parity %d" % (program.name, field(word, 125, 120), wanted))
+
+
 def run_edges(grade):
     rng = random.Random(1212)
     program = Program("edges", grade)
@@ -1279,11 +1321,32 @@
                 positions.pop(0)
                 program.packet(writes.pop())
             program.packet(random_record(rng, channel))
+
+    # E5: every echo of all 48 channels, so that the four lanes run at full rate together. At
+    # 135 MHz the west port is slower than four lanes, so lane 0 gets six records ahead. They
+    # hold the router while the FIFO fills, and the other lanes then start with a backlog.
+    program.sync()
+    for channel in full_rate_order(grade):
+        program.packet(random_record(rng, channel))
+
+    # E6 and E7: every echo disabled, so that all 384 descriptors of E7 are retires
+    program.sync()
+    for channel in range(48):
+        program.packet(control_packet(channel, 0x00))
+    program.sync()
+    for channel in full_rate_order(grade):
+        program.packet(random_record(rng, channel))
     program.span(grade.epoch)
+    program.full_rate(grade.full_rate)
     program.end()
     return program
 
 
+def full_rate_order(grade):
+    ahead = [] if grade.released else list(range(0, 24, 4))
+    return ahead + [channel for channel in range(48) if channel not in ahead]
+
+
 def run_doppler(grade):
     rng = random.Random(1111)
     program = Program("doppler", grade)
