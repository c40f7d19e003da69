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


def descriptor(slot, channel, echo, code_delay=0, phase=0, gain=0, doppler=0,
               retire=False):
    return ((int(retire) << 127) | ((slot & 0x7F) << 120)
            | ((channel & 0x3F) << 114) | ((echo & 7) << 111)
            | ((code_delay & 0xFFFFFFFF) << 79) | ((phase & 0xFFFF) << 63)
            | ((gain & 0xFFFF) << 47) | ((doppler & 0xFFF) << 35))


def describe(desc):
    return ("retire=%d slot=%d ch=%d echo=%d delay=%08x phase=%04x gain=%04x doppler=%03x"
            % (field(desc, 127, 127), field(desc, 126, 120), field(desc, 119, 114),
               field(desc, 113, 111), field(desc, 110, 79), field(desc, 78, 63),
               field(desc, 62, 47), field(desc, 46, 35)))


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

        att16 = attenuation << 5
        amp_att = truncated_booth(field(packet, 71, 56), att16)
        gain = truncated_booth(amp_att, gain_pattern)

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


# Self-test

def self_test():
    failures = []
    checks = []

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

    # grid, clamp and azimuth wrap
    expect("elevation clamp high", direction(0, 0xFC00, 0, 31), (0, 65535))
    expect("elevation clamp low", direction(0, 0x0400, 0, 0x20), (0, 0))
    expect("azimuth wrap", direction(0xFF00, 0, 0x02, 0), (0x0100, 0))
    expect("row 31 weight", grid(0xFC00, 0xFFFF), (63, 0, 31, 0))
    expect("grid index 11", grid(11 << 10 | 1 << 8, 20 << 11 | 1 << 10), (11, 1 << (WEIGHT_BITS - 2), 20, half))

    # Doppler example: offset 105 over 5000 epochs moves the phase by 0x802C
    model = EchoModel()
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
