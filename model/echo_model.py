#!/usr/bin/env python3
"""Transaction-level reference model of echo_top."""

import argparse
import sys

WEIGHT_BITS = 6
CHANNELS = 48
LANES = 4
LOCAL_CHANNELS = 12
ECHOES = 8
SLOTS = 96
RESET_LENGTH = 115
TIMEBASE_BIT = 16
PARITY_BIT = 34

KIND_RECORD = 0
KIND_PATTERN = 1
KIND_PROFILE = 2
KIND_CONTROL = 3


class UndefinedRead(Exception):
    pass


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def s16(value):
    return signed(value, 16)


def clamp(value, low, high):
    return max(low, min(high, value))


# Arithmetic

def truncated_booth(x, y):
    x = s16(x)
    y &= 0xFFFF
    bits = [0] + [(y >> i) & 1 for i in range(16)]
    total = 0
    for i in range(8):
        digit = bits[2 * i] + bits[2 * i + 1] - 2 * bits[2 * i + 2]
        total += (digit * x * 4 ** i) >> 15
    ones = bin(x & 0xFFFF).count("1")
    correction = (21 * ones) >> 6
    product = total + correction
    # every operand pair of the design stays in range, so the hardware keeps 16 bits without saturation
    if not -32768 <= product <= 32767:
        raise ValueError(f"tb({x}, {y}) = {product} leaves the 16-bit range")
    return product


def attenuated(amplitude, attenuation):
    """amp_att: the amplitude scaled by the Q0.10 attenuation. Attenuation 0 is an exact
    mute, because tb(amplitude, 0) would leave the correction C of 0 to 5."""
    if attenuation == 0:
        return 0
    return truncated_booth(amplitude, attenuation << 5)


def lerp_gain(p0, p1, weight):
    p0 = s16(p0)
    p1 = s16(p1)
    return p0 + ((weight * (p1 - p0)) >> WEIGHT_BITS)


def lerp_phase(p0, p1, weight):
    step = (weight * s16(p1 - p0)) >> WEIGHT_BITS
    return (p0 + step) & 0xFFFF


def direction(azimuth, elevation, az_offset, el_offset):
    az = (azimuth + (signed(az_offset, 8) << 8)) & 0xFFFF
    el = clamp(elevation + (signed(el_offset, 6) << 10), 0, 65535)
    return az, el


def grid(az, el):
    a = field(az, 15, 10)
    wa = field(az, 9, 10 - WEIGHT_BITS)
    e = field(el, 15, 11)
    we = field(el, 10, 11 - WEIGHT_BITS)
    if e == 31:
        we = 0
    return a, wa, e, we


def interpolate(word_lo, word_hi, wa, we):
    """Gain and phase from the words of columns a and a+1 at row e."""
    g_lo = lerp_gain(field(word_lo, 15, 0), field(word_lo, 47, 32), we)
    g_hi = lerp_gain(field(word_hi, 15, 0), field(word_hi, 47, 32), we)
    p_lo = lerp_phase(field(word_lo, 31, 16), field(word_lo, 63, 48), we)
    p_hi = lerp_phase(field(word_hi, 31, 16), field(word_hi, 63, 48), we)
    gain = lerp_gain(g_lo & 0xFFFF, g_hi & 0xFFFF, wa)
    phase = lerp_phase(p_lo, p_hi, wa)
    return gain, phase


# Packet and descriptor formats

def record_packet(channel, code_delay, phase, amplitude, azimuth, elevation):
    return ((KIND_RECORD << 126) | ((channel & 0x3F) << 120)
            | ((code_delay & 0xFFFFFFFF) << 88) | ((phase & 0xFFFF) << 72)
            | ((amplitude & 0xFFFF) << 56) | ((azimuth & 0xFFFF) << 40)
            | ((elevation & 0xFFFF) << 24))


def pattern_word(gain0, phase0, gain1, phase1):
    return ((gain0 & 0xFFFF) | ((phase0 & 0xFFFF) << 16)
            | ((gain1 & 0xFFFF) << 32) | ((phase1 & 0xFFFF) << 48))


def pattern_packet(az_index, el_index, word):
    return ((KIND_PATTERN << 126) | ((az_index & 0x3F) << 120)
            | ((el_index & 0x1F) << 115) | (word & ((1 << 64) - 1)))


def profile_word(excess_delay, attenuation, doppler, az_offset, el_offset):
    return ((excess_delay & 0xFFF) | ((attenuation & 0x3FF) << 12)
            | ((doppler & 0xFFF) << 22) | ((az_offset & 0xFF) << 34)
            | ((el_offset & 0x3F) << 42))


def profile_packet(channel, echo, word):
    return ((KIND_PROFILE << 126) | ((channel & 0x3F) << 120)
            | ((echo & 7) << 117) | (word & ((1 << 48) - 1)))


def control_packet(channel, enables):
    return (KIND_CONTROL << 126) | ((channel & 0x3F) << 120) | (enables & 0xFF)


def timebase_packet(length):
    """Epoch length write; 256 is sent as 0."""
    return (KIND_CONTROL << 126) | (1 << TIMEBASE_BIT) | ((length & 0xFF) << 8)


def is_timebase(packet):
    return field(packet, 127, 126) == KIND_CONTROL and field(packet, TIMEBASE_BIT, TIMEBASE_BIT) == 1


def parity(word):
    """Bit 34 of a descriptor, which makes bits 127:34 even."""
    return bin(field(word, 127, PARITY_BIT + 1)).count("1") & 1


def with_parity(word):
    word &= ~(1 << PARITY_BIT)
    return word | (parity(word) << PARITY_BIT)


def descriptor(slot, channel, echo, code_delay=0, phase=0, gain=0, doppler=0,
               retire=False):
    return with_parity((int(retire) << 127) | ((slot & 0x7F) << 120)
                       | ((channel & 0x3F) << 114) | ((echo & 7) << 111)
                       | ((code_delay & 0xFFFFFFFF) << 79) | ((phase & 0xFFFF) << 63)
                       | ((gain & 0xFFFF) << 47) | ((doppler & 0xFFF) << 35))


def idle_word(lane):
    """A lane's desc_data while the core is held in reset."""
    return with_parity((lane & 3) << 114)


def describe(desc):
    return ("retire=%d slot=%d ch=%d echo=%d delay=%08x phase=%04x gain=%04x doppler=%03x parity=%d"
            % (field(desc, 127, 127), field(desc, 126, 120), field(desc, 119, 114),
               field(desc, 113, 111), field(desc, 110, 79), field(desc, 78, 63),
               field(desc, 62, 47), field(desc, 46, 35), field(desc, PARITY_BIT, PARITY_BIT)))


# Echo state

class Echo:
    def __init__(self):
        self.enable = 0
        self.enable_pending = None
        self.profile = None
        self.profile_pending = None
        self.slot = None
        self.acc = 0


class Partition:
    def __init__(self, pattern):
        self.pattern = pattern
        # normal replicas issued at attenuation 0, over the whole life of the model
        self.muted = 0
        self.reset()

    def reset(self):
        self.echoes = [[Echo() for _ in range(ECHOES)] for _ in range(LOCAL_CHANNELS)]
        self.free = set(range(SLOTS))
        self.returning = set()

    def epoch_start(self):
        self.flip_state()
        self.free |= self.returning
        self.returning = set()

    def flip_state(self):
        for channel in self.echoes:
            for echo in channel:
                if echo.profile_pending is not None:
                    echo.profile = echo.profile_pending
                    echo.profile_pending = None
                if echo.enable_pending is not None:
                    echo.enable = echo.enable_pending
                    echo.enable_pending = None

    def profile_write(self, local, echo, word):
        self.echoes[local][echo].profile_pending = word & ((1 << 48) - 1)

    def control_write(self, local, enables):
        for k in range(ECHOES):
            self.echoes[local][k].enable_pending = (enables >> k) & 1

    def read_pattern(self, a, e):
        word = self.pattern.get((a, e))
        if word is None:
            raise UndefinedRead("pattern word (%d, %d) read before it was written" % (a, e))
        return word

    def record(self, packet, flip_at=None):
        """Replicas of one record; with flip_at, the epoch starts at the issue
        edge of that visited echo (0 is the first visited)."""
        local = field(packet, 125, 120) // LANES
        channel = field(packet, 125, 120)
        echoes = self.echoes[local]
        enables = [echo.enable for echo in echoes]
        profiles = [echo.profile for echo in echoes]
        visited = 0
        out = []
        for k in range(ECHOES):
            echo = echoes[k]
            if not enables[k] and echo.slot is None:
                continue

            # the replica at the flip edge sees the old pool, and its retire waits for the next epoch
            waiting = None
            if visited == flip_at:
                self.flip_state()
                waiting = self.returning
                self.returning = set()
            visited += 1

            if enables[k]:
                if echo.slot is None:
                    if self.free:
                        echo.slot = min(self.free)
                        self.free.discard(echo.slot)
                if echo.slot is not None:
                    out.append(self.replica(packet, channel, k, echo, profiles[k]))
            else:
                out.append(descriptor(echo.slot, channel, k, retire=True))
                self.returning.add(echo.slot)
                echo.slot = None
                echo.acc = 0
            if waiting is not None:
                self.free |= waiting
        if flip_at is not None and visited <= flip_at:
            raise ValueError("record visits %d echoes, none at the flip edge" % visited)
        return out

    def replica(self, packet, channel, k, echo, profile):
        if profile is None:
            raise UndefinedRead("channel %d echo %d enabled with no profile" % (channel, k))
        excess = field(profile, 11, 0)
        attenuation = field(profile, 21, 12)
        doppler = field(profile, 33, 22)
        az_offset = field(profile, 41, 34)
        el_offset = field(profile, 47, 42)

        az, el = direction(field(packet, 55, 40), field(packet, 39, 24), az_offset, el_offset)
        a, wa, e, we = grid(az, el)
        gain_pattern, phase_pattern = interpolate(
            self.read_pattern(a, e), self.read_pattern((a + 1) % 64, e), wa, we)

        amp_att = attenuated(field(packet, 71, 56), attenuation)
        gain = truncated_booth(amp_att, gain_pattern)
        if attenuation == 0:
            self.muted += 1

        code_delay = (field(packet, 119, 88) + (excess << 4)) & 0xFFFFFFFF
        phase = (field(packet, 87, 72) + phase_pattern + (echo.acc >> 4)) & 0xFFFF
        echo.acc = (echo.acc + signed(doppler, 12)) & 0xFFFFF
        return descriptor(echo.slot, channel, k, code_delay, phase, gain, doppler)


class EchoModel:
    """Packets and epoch starts in, descriptors out per lane.

    The model has no cycle timing, so a case must hand it every packet of an
    epoch after that epoch's start and before the next one.
    """

    def __init__(self):
        self.pattern = {}
        self.parts = [Partition(self.pattern) for _ in range(LANES)]
        self.lanes = [[] for _ in range(LANES)]
        self.epoch = 0
        self.length = RESET_LENGTH
        self.length_pending = RESET_LENGTH

    def core_reset(self):
        self.pattern.clear()
        for part in self.parts:
            part.reset()
        self.epoch += 1
        self.length = RESET_LENGTH
        self.length_pending = RESET_LENGTH

    def epoch_start(self):
        for part in self.parts:
            part.epoch_start()
        self.epoch += 1
        self.length = self.length_pending

    def timebase_write(self, packet):
        """The length waits for the next epoch start, whatever the channel field."""
        self.length_pending = field(packet, 15, 8) or 256

    def memory_test(self):
        """March C- leaves its last background in every SRAM, so the pattern and every
        profile copy are undefined until they are written again."""
        self.pattern.clear()
        for part in self.parts:
            for channel in part.echoes:
                for echo in channel:
                    echo.profile = None
                    echo.profile_pending = None

    def forget_pattern(self, packet):
        """A pattern write that may or may not land (cut by a core reset)."""
        self.pattern.pop((field(packet, 125, 120), field(packet, 119, 115)), None)

    def packet(self, packet):
        """Handles one packet; returns (lane, descriptors) of a record, else None."""
        kind = field(packet, 127, 126)
        channel = field(packet, 125, 120)
        if kind == KIND_PATTERN:
            self.pattern[(channel, field(packet, 119, 115))] = packet & ((1 << 64) - 1)
            return None
        if is_timebase(packet):
            self.timebase_write(packet)
            return None
        if channel >= CHANNELS:
            return None
        lane = channel % LANES
        part = self.parts[lane]
        local = channel // LANES
        if kind == KIND_PROFILE:
            part.profile_write(local, field(packet, 119, 117), packet)
            return None
        if kind == KIND_CONTROL:
            part.control_write(local, field(packet, 7, 0))
            return None
        out = part.record(packet)
        self.lanes[lane].extend((self.epoch, d) for d in out)
        return lane, out

    def straddle(self, packet, flip_at):
        """A record alone in the block with the epoch start at the issue edge
        of its visited echo flip_at; it belongs to the old epoch."""
        channel = field(packet, 125, 120)
        if field(packet, 127, 126) != KIND_RECORD or channel >= CHANNELS:
            raise ValueError("only a well-formed record can straddle an epoch start")
        lane = channel % LANES
        out = self.parts[lane].record(packet, flip_at)
        self.lanes[lane].extend((self.epoch, d) for d in out)
        for number, part in enumerate(self.parts):
            if number != lane:
                part.epoch_start()
        self.epoch += 1
        self.length = self.length_pending
        return lane, out


# Router

HOLD_CAP = 6
IDLE_RELEASE = 3


def destination(packet):
    """Lanes that a packet goes to: none for a timebase write or a malformed packet."""
    kind = field(packet, 127, 126)
    if kind == KIND_PATTERN:
        return (0, 1, 2, 3)
    if is_timebase(packet) or field(packet, 125, 120) >= CHANNELS:
        return ()
    return (field(packet, 121, 120),)


class Router:
    """The router's lane registers and hold control, one core cycle per step.

    step() takes the packet in the FIFO output register in this cycle (or
    None) and the four partitions' in_ready, and returns whether the packet
    is taken and the (lane, packet) pairs on in_valid in the next cycle.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.held = [None] * LANES
        self.open = set()
        self.first_taken = None
        self.quiet = 0
        self.due = False
        self.cycle = 0

    def holding(self):
        return [lane for lane in range(LANES) if self.held[lane] is not None]

    def step(self, head, ready=(True,) * LANES):
        t = self.cycle
        self.cycle += 1
        lanes = destination(head) if head is not None else ()
        record = head is not None and lanes and field(head, 127, 126) == KIND_RECORD
        configuration = head is not None and lanes and not record

        taken = head is not None and all(self.held[lane] is None and ready[lane] for lane in lanes)
        sent = []
        new_hold = None
        if taken and record:
            lane = lanes[0]
            if lane in self.open:
                sent.append((lane, head))
                self.open.discard(lane)
            else:
                new_hold = lane
        elif taken:
            sent.extend((lane, head) for lane in lanes)

        group = self.holding() + ([new_hold] if new_hold is not None else [])
        first = self.first_taken if self.holding() else (t if new_hold is not None else None)
        due = (self.due
               or len(group) == LANES
               or (first is not None and t - first >= HOLD_CAP)
               or (not taken and self.quiet >= IDLE_RELEASE - 1)
               or configuration
               or (record and self.held[lanes[0]] is not None))
        released = bool(group) and due and all(ready[lane] for lane in group)

        if new_hold is not None:
            self.held[new_hold] = head
            self.open = set()
        if released:
            for lane in group:
                sent.append((lane, self.held[lane]))
                self.held[lane] = None
            self.open = set(range(LANES)) - set(group)
            self.first_taken = None
            self.due = False
        else:
            self.first_taken = first
            # a condition that has fired stays true while the release waits for in_ready
            self.due = bool(group) and due
        self.quiet = 0 if taken else self.quiet + 1
        return taken, sorted(sent)


def route(arrivals, ready=None, cycles=None):
    """Runs a packet list through the FIFO output register and the router.

    arrivals holds (cycle, packet) pairs: the first cycle in which each
    packet could be in the FIFO output register, in FIFO order. ready(t)
    gives the four in_ready values of cycle t (all high by default). Returns
    (head cycle, taken cycle) for each packet and the (cycle, lane, packet)
    triples on in_valid.
    """
    router = Router()
    pending = list(arrivals)
    head = None
    head_since = None
    times = []
    valid = []
    t = 0
    last = (cycles if cycles is not None
            else (max(cycle for cycle, _ in arrivals) if arrivals else 0) + 64)
    while t < last or head is not None or pending:
        if head is None and pending and pending[0][0] <= t:
            head_since = t
            head = pending.pop(0)[1]
        taken, sent = router.step(head, ready(t) if ready else (True,) * LANES)
        valid.extend((t + 1, lane, packet) for lane, packet in sent)
        if taken:
            times.append((head_since, t))
            head = None
            # the output register is loaded at the edge that ends the taking cycle
            if pending and pending[0][0] <= t + 1:
                pending[0] = (t + 1, pending[0][1])
        t += 1
        if t > last + 10000:
            raise RuntimeError("router made no progress")
    return times, valid


# Self-test

def self_test():
    failures = []
    checks = []
    models = []

    def expect(name, got, want):
        checks.append(name)
        if got != want:
            failures.append("%s: got %r, expected %r" % (name, got, want))

    # phase wrap from the interpolation example
    half = 1 << (WEIGHT_BITS - 1)
    expect("phase wrap", lerp_phase(0xFF00, 0x0100, half), 0x0000)
    expect("phase wrap reversed", lerp_phase(0x0100, 0xFF00, half), 0x0000)
    expect("gain midpoint", lerp_gain(0x8000, 0x7FFF, half), -1)
    expect("gain floor", lerp_gain(0, 0xFFFF, 1), -1)

    # truncated Booth products worked by hand
    expect("tb(0, 0x1234)", truncated_booth(0, 0x1234), 0)
    expect("tb(0x7fff, 0)", truncated_booth(0x7FFF, 0), 4)
    expect("tb(-1, 0x4000)", truncated_booth(0xFFFF, 0x4000), 4)
    expect("tb(0x4000, 0x4000)", truncated_booth(0x4000, 0x4000), 8192)
    expect("tb(0x7fff, 0x7fe0)", truncated_booth(0x7FFF, 0x7FE0), 32739)
    expect("tb(-0x8000, 0x7fe0)", truncated_booth(0x8000, 0x7FE0), -32736)
    expect("tb(12345, 0x2000)", truncated_booth(12345, 0x2000), 3086)

    # attenuation 0 is an exact mute, where tb(amplitude, 0) leaves C = floor(21 * n_x / 64)
    expect("tb(-1, 0)", truncated_booth(0xFFFF, 0), 5)
    expect("muted amp_att", [attenuated(x, 0) for x in (0x0001, 0x000F, 0x7FFF, 0xFFFF, 0x8000)], [0] * 5)
    expect("muted gain", [truncated_booth(attenuated(0xFFFF, 0), g) for g in (0x7FFF, 0x8000, 0xFFFF, 0x1234)],
           [0] * 4)
    expect("leak without the mute", truncated_booth(truncated_booth(0xFFFF, 0), 0x8000), -5)
    expect("attenuation 1", attenuated(0x7FFF, 1), truncated_booth(0x7FFF, 32))
    expect("attenuation 1023", attenuated(12345, 1023), truncated_booth(12345, 0x7FE0))

    # grid, clamp and azimuth wrap
    expect("elevation clamp high", direction(0, 0xFC00, 0, 31), (0, 65535))
    expect("elevation clamp low", direction(0, 0x0400, 0, 0x20), (0, 0))
    expect("azimuth wrap", direction(0xFF00, 0, 0x02, 0), (0x0100, 0))
    expect("row 31 weight", grid(0xFC00, 0xFFFF), (63, 0, 31, 0))
    expect("grid index 11", grid(11 << 10 | 1 << 8, 20 << 11 | 1 << 10), (11, 1 << (WEIGHT_BITS - 2), 20, half))

    # Doppler example: offset 105 over 5000 epochs moves the phase by 0x802C
    model = EchoModel()
    models.append(model)
    model.packet(pattern_packet(0, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(pattern_packet(1, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(profile_packet(8, 0, profile_word(0, 1023, 0, 0, 0)))
    model.packet(profile_packet(8, 1, profile_word(0, 1023, 105, 0, 0)))
    model.packet(control_packet(8, 0x03))
    model.epoch_start()
    record = record_packet(8, 0, 0x1111, 0x4000, 0, 10 << 11)
    for _ in range(5000):
        model.epoch_start()
        model.packet(record)
    lane, out = model.packet(record)
    expect("doppler lane", lane, 0)
    expect("doppler phase", (field(out[1], 78, 63) - field(out[0], 78, 63)) & 0xFFFF, 0x802C)
    expect("doppler slots", [field(d, 126, 120) for d in out], [0, 1])

    # a retire issued after the flip waits one more epoch, so a full pool is empty
    model = EchoModel()
    models.append(model)
    for a in range(64):
        model.packet(pattern_packet(a, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    for channel in range(0, 48, 4):
        for echo in range(8):
            model.packet(profile_packet(channel, echo, profile_word(echo, 512, 0, 0, 0)))
        model.packet(control_packet(channel, 0xFF))
    model.epoch_start()
    record = record_packet(20, 0, 0, 0x4000, 0, 10 << 11)
    for channel in range(0, 48, 4):
        model.packet(record_packet(channel, 0, 0, 0x4000, 0, 10 << 11))
    model.packet(control_packet(20, 0x7F))
    model.epoch_start()
    model.packet(control_packet(20, 0xFF))
    _, out = model.straddle(record, 3)
    expect("straddle retire", [field(d, 127, 127) for d in out], [0] * 7 + [1])
    _, out = model.packet(record)
    expect("empty pool", [field(d, 113, 111) for d in out], list(range(7)))
    model.epoch_start()
    _, out = model.packet(record)
    expect("slot back", field(out[7], 126, 120), 47)

    # malformed packets leave no trace
    before = len(model.lanes[0])
    model.packet(control_packet(48, 0xFF))
    model.packet(record_packet(48, 0, 0, 0, 0, 0))
    expect("malformed", len(model.lanes[0]), before)

    # Timebase writes: the length waits for the next epoch start, any channel is accepted,
    # the enable bits are not used, 0 stands for 256 and a core reset goes back to 115.
    model = EchoModel()
    models.append(model)
    model.packet(pattern_packet(0, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(pattern_packet(1, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(profile_packet(0, 0, profile_word(0, 1023, 0, 0, 0)))
    model.packet(control_packet(0, 0x01))
    model.packet(timebase_packet(135) | (63 << 120) | 0xFF)
    expect("length before the epoch start", (model.length, model.length_pending), (115, 135))
    model.epoch_start()
    expect("length at the epoch start", model.length, 135)
    _, out = model.packet(record_packet(0, 0, 0, 0x4000, 0, 10 << 11))
    expect("timebase write enables nothing", [field(d, 113, 111) for d in out], [0])
    model.packet(timebase_packet(100))
    model.packet(timebase_packet(0))
    expect("later write wins", (model.length, model.length_pending), (135, 256))
    model.epoch_start()
    expect("length 256", model.length, 256)
    model.core_reset()
    expect("reset length", (model.length, model.length_pending), (115, 115))
    expect("control write is no timebase write", is_timebase(control_packet(0, 0xFF) | 0xFF00), False)

    # a mute set and lifted through the double-buffered profile. The muted replica has
    # gain 0, and the Doppler accumulator runs on through the mute, so the phase steps by the
    # same amount in every epoch.
    model = EchoModel()
    models.append(model)
    model.packet(pattern_packet(0, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(pattern_packet(1, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(profile_packet(4, 2, profile_word(0, 1023, 0x400, 0, 0)))
    model.packet(control_packet(4, 0x04))
    model.epoch_start()
    record = record_packet(4, 0, 0, 0x7FFF, 0, 10 << 11)
    gains = []
    phases = []
    for attenuation in (0, 1023, None, None):
        if attenuation is not None:
            model.packet(profile_packet(4, 2, profile_word(0, attenuation, 0x400, 0, 0)))
        _, out = model.packet(record)
        gains.append(field(out[0], 62, 47))
        phases.append(field(out[0], 78, 63))
        model.epoch_start()
    expect("mute in the next epoch", (gains[0] != 0, gains[1]), (True, 0))
    expect("mute lifted", gains[2:], gains[:1] * 2)
    expect("accumulator through the mute", [(b - a) & 0xFFFF for a, b in zip(phases, phases[1:])], [0x40] * 3)
    expect("muted count", model.parts[0].muted, 1)

    # a memory test leaves the tables undefined, so a replica before the reload is an error
    model = EchoModel()
    models.append(model)
    model.packet(pattern_packet(0, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(pattern_packet(1, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(profile_packet(0, 0, profile_word(0, 1023, 0, 0, 0)))
    model.packet(control_packet(0, 0x01))
    model.epoch_start()
    record = record_packet(0, 0, 0, 0x4000, 0, 10 << 11)
    _, before = model.packet(record)
    model.memory_test()
    try:
        model.packet(record)
        undefined = False
    except UndefinedRead:
        undefined = True
    expect("tables undefined after a memory test", undefined, True)
    model.core_reset()
    model.packet(pattern_packet(0, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(pattern_packet(1, 10, pattern_word(0x4000, 0, 0x4000, 0)))
    model.packet(profile_packet(0, 0, profile_word(0, 1023, 0, 0, 0)))
    model.packet(control_packet(0, 0x01))
    model.epoch_start()
    _, after = model.packet(record)
    expect("reload after a memory test", after, before)

    # Descriptor parity: the lane number's bits enter it, so the idle words of lanes 1 and 2
    # carry a one. A retire of slot 95, channel 47 and echo 7 has 15 ones above bit 34.
    expect("idle parity", [field(idle_word(lane), 34, 34) for lane in range(LANES)], [0, 1, 1, 0])
    expect("retire parity", field(descriptor(95, 47, 7, retire=True), 34, 34), 1)
    expect("slot parity", [field(descriptor(slot, 0, 0), 34, 34) for slot in (0, 1, 3, 64)], [0, 1, 0, 1])
    expect("doppler parity", field(descriptor(0, 0, 0, doppler=1), 34, 34), 1)
    expect("parity ignores bit 34", with_parity(descriptor(0, 1, 0) | (1 << 34)), descriptor(0, 1, 0))
    expect("reserved bits", field(descriptor(95, 47, 7, 0xFFFFFFFF, 0xFFFF, 0xFFFF, 0xFFF), 33, 0), 0)
    odd = [d for each in models for lane in each.lanes for _, d in lane if bin(field(d, 127, 34)).count("1") & 1]
    expect("every descriptor even", odd, [])

    # router examples of the interface description, cycles from channel 0's take
    def valid_cycles(arrivals):
        _, valid = route(arrivals)
        return [(cycle, lane) for cycle, lane, _ in valid]

    def rec(channel):
        return record_packet(channel, 0, 0, 0x4000, 0, 10 << 11)

    expect("router gap 6", valid_cycles([(0, rec(0)), (2, rec(1)), (4, rec(2)), (6, rec(3))]),
           [(7, 0), (7, 1), (7, 2), (7, 3)])
    expect("router gap 5", valid_cycles([(0, rec(0)), (2, rec(1)), (3, rec(2)), (5, rec(3))]),
           [(6, 0), (6, 1), (6, 2), (6, 3)])
    expect("router cap", valid_cycles([(0, rec(0)), (2, rec(1)), (5, rec(2)), (7, rec(3))]),
           [(7, 0), (7, 1), (7, 2), (8, 3)])
    expect("router record alone", valid_cycles([(0, rec(5))]), [(4, 1)])
    expect("router stream of two", valid_cycles([(0, rec(0)), (2, rec(1))]), [(6, 0), (6, 1)])
    expect("router profile write in a group",
           valid_cycles([(0, rec(0)), (2, rec(1)), (4, rec(2)),
                         (5, profile_packet(9, 0, 0)), (6, rec(3))]),
           [(6, 0), (6, 1), (6, 2), (7, 1), (8, 3)])
    expect("router two records of lane 0", valid_cycles([(0, rec(0)), (2, rec(4))]), [(3, 0), (7, 0)])
    expect("router missing channel",
           valid_cycles([(0, rec(0)), (2, rec(1)), (4, rec(2)), (6, rec(4)),
                         (8, rec(5)), (10, rec(6)), (12, rec(7))]),
           [(7, 0), (7, 1), (7, 2), (13, 0), (13, 1), (13, 2), (13, 3)])
    expect("router timebase write in a group",
           valid_cycles([(0, rec(0)), (1, timebase_packet(135)), (2, rec(1)),
                         (4, rec(2)), (6, rec(3))]),
           [(7, 0), (7, 1), (7, 2), (7, 3)])
    expect("router malformed record in a group",
           valid_cycles([(0, rec(0)), (1, rec(50)), (2, rec(1)), (4, rec(2)), (6, rec(3))]),
           [(7, 0), (7, 1), (7, 2), (7, 3)])
    expect("router pattern write in a group",
           valid_cycles([(0, rec(0)), (2, pattern_packet(0, 0, 0))]),
           [(3, 0), (4, 0), (4, 1), (4, 2), (4, 3)])
    router = Router()
    router.step(rec(0))
    expect("router waits for in_ready", router.step(rec(1), (False, False, True, True)), (False, []))
    router.step(None, (False, True, True, True))
    router.step(None, (False, True, True, True))
    expect("router releases when ready", router.step(None), (False, [(0, rec(0))]))

    # the end of the stream fires in cycle 3 while lane 0 is not ready, and a record that
    # joins in cycle 4 is released with it as soon as lane 0 is ready again
    router = Router()
    steps = [(rec(0), (True,) * 4), (None, (True,) * 4), (None, (True,) * 4),
             (None, (False, True, True, True)), (rec(1), (False, True, True, True)), (None, (True,) * 4)]
    sent = [router.step(head, ready)[1] for head, ready in steps]
    expect("router keeps a fired condition", sent, [[], [], [], [], [], [(0, rec(0)), (1, rec(1))]])

    for line in failures:
        print("FAIL", line)
    print("self-test: %d passed, %d failed" % (len(checks) - len(failures), len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
