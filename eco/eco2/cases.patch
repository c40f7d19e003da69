--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -793,12 +793,14 @@
         self.model.core_reset()
         self.deadline = None
 
-    def limits(self, refresh, span=0, latency=0, figure=False, latency_figure=None):
+    def limits(self, refresh, span=0, latency=0, figure=False, latency_figure=None, muted=0):
         """Bounds of the refresh per lane, the span over the four lanes and the timed
         records that count for the latency figure; figure prints them as figures, and
-        latency_figure, where given, decides for the latency alone."""
+        latency_figure, where given, decides for the latency alone. muted is the number of
+        replicas that the bench must find muted by its own count (eco2), 0 for no number."""
         latency_figure = figure if latency_figure is None else latency_figure
-        self.emit(OP_LIMITS, int(figure) | int(latency_figure) << 1, (latency << 64) | (span << 32) | refresh)
+        self.emit(OP_LIMITS, int(figure) | int(latency_figure) << 1,
+                  (muted << 96) | (latency << 64) | (span << 32) | refresh)
 
     def full_rate(self, cycles):
         """Fewest cycles in a row with all four lanes valid somewhere in the run."""
@@ -1990,6 +1992,106 @@
     return program
 
 
+def amplitude_of(rng, ones):
+    """A random amplitude with the given number of ones among its 16 bits, sign included."""
+    return sum(1 << bit for bit in rng.sample(range(16), ones))
+
+
+def run_muted(grade):
+    """eco2: attenuation 0 is an exact mute. Eight channels, two on each lane, run all eight
+    echoes at attenuations 0, 1 and 1023 against amplitudes with 1 to 16 ones, so that the
+    correction C that tb(amplitude, 0) would leave takes every value from 0 to 5. Mutes are
+    set and lifted through the double-buffered profile with the Doppler offsets kept, so
+    the accumulators run on through them, and a muted echo is disabled and enabled again.
+    Every write of an epoch comes ahead of its records, which still take the old profile.
+    The records follow the epoch start by 8 traj_clk cycles or more, so that the bench can
+    tell on its own which replicas are muted."""
+    rng = random.Random(1414)
+    program = Program("muted", grade)
+    space = PatternSpace(rng)
+    program.strobe_periodic(grade.epoch)
+    space.load(program, all_cells((14,)))
+    channels = range(8)
+    fixed = {}
+    attenuation = {}
+    for channel in channels:
+        for echo in range(8):
+            fixed[(channel, echo)] = (rng.randrange(4096), rng.randrange(1, 4096), rng.randrange(256))
+            attenuation[(channel, echo)] = (0, 1, 1023)[(channel + echo) % 3]
+
+    def write(channel, echo, value):
+        excess, doppler, az_offset = fixed[(channel, echo)]
+        program.packet(profile_packet(channel, echo, profile_word(excess, value, doppler, az_offset, 0)))
+        attenuation[(channel, echo)] = value
+
+    for (channel, echo), value in sorted(attenuation.items()):
+        write(channel, echo, value)
+    for channel in channels:
+        program.packet(control_packet(channel, 0xFF))
+    program.sync(strict=False)
+
+    # every count of ones in each two epochs, in random order over the channels
+    ones = []
+
+    def records():
+        if not ones:
+            ones.extend(rng.sample(range(1, 17), 16))
+        program.wait(8)
+        for channel in channels:
+            program.packet(record_packet(channel, rng.randrange(1 << 32), rng.randrange(65536),
+                                         amplitude_of(rng, ones.pop()), rng.randrange(65536),
+                                         (14 << 11) | rng.randrange(2048)))
+
+    # E1: in each channel the first echo at 1 or 1023 is muted and the first muted one is
+    # lifted to 1023; the records of E1 still take the old profiles
+    first_loud = {channel: min(echo for echo in range(8) if attenuation[(channel, echo)]) for channel in channels}
+    first_muted = {channel: min(echo for echo in range(8) if not attenuation[(channel, echo)]) for channel in channels}
+    original = dict(attenuation)
+    for channel in channels:
+        write(channel, first_loud[channel], 0)
+        write(channel, first_muted[channel], 1023)
+    records()
+
+    # E2: the new profiles; then both changes undone for E3, and two writes to one pair
+    # in one epoch, where the later one wins
+    program.sync()
+    for channel in channels:
+        write(channel, first_loud[channel], original[(channel, first_loud[channel])])
+        write(channel, first_muted[channel], 0)
+    write(3, 7, 0)
+    write(3, 7, 1023)
+    write(5, 7, 1023)
+    write(5, 7, 0)
+    records()
+
+    # E3: a muted echo of channel 2 disabled for E4, whose record retires it
+    program.sync()
+    gone = first_muted[2]
+    program.packet(control_packet(2, 0xFF & ~(1 << gone)))
+    records()
+
+    # E4: the retire, then the echo enabled again with its muted profile, and channel 6
+    # muted in all eight echoes for E5
+    program.sync()
+    program.packet(control_packet(2, 0xFF))
+    for echo in range(8):
+        write(6, echo, 0)
+    records()
+
+    # E5: channel 6 muted, then lifted to attenuation 1 for E6
+    program.sync()
+    for echo in range(8):
+        write(6, echo, 1)
+    records()
+
+    # E6
+    program.sync()
+    records()
+    program.limits(0, muted=sum(part.muted for part in program.model.parts))
+    program.end()
+    return program
+
+
 RUNS = {
     "workload": run_workload,
     "latency": run_latency,
@@ -2003,6 +2105,7 @@
     "doppler": run_doppler,
     "edges": run_edges,
     "phases": run_phases,
+    "muted": run_muted,
 }
 
 
