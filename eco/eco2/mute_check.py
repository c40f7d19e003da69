#!/usr/bin/env python3
"""eco2's check of the patched model's mute, exhaustive over amplitudes and pattern gains.

    python3 eco/eco2/mute_check.py build/eco2/model

At attenuation 0 the patched model must give amp_att = 0 and so a gain of exactly 0 for
every one of the 65,536 pattern gains. It also checks what the RTL change rests on: the
base product tb(amplitude, 0) is its correction C = floor(21 * n_x / 64), 0 to 5, which
lies in the three low bits that stage 10 clears, and every other attenuation keeps the
base product. The base residual tb(C, gain_pattern) must stay within the 11 LSB that
doc/interface.rst gives.
"""

import math
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
sys.path.insert(0, sys.argv[1])

from echo_model import attenuated, truncated_booth  # noqa: E402

RESIDUAL = 11   # the base's largest residual in doc/interface.rst, in LSB
failures = []


def check(name, ok, detail=""):
    if not ok:
        failures.append("%s %s" % (name, detail))


# every amplitude at attenuation 0: the base product is C alone, within bits 2:0, and the
# patched one is 0
corrections = {}
for amplitude in range(1 << 16):
    base = truncated_booth(amplitude, 0)
    ones = bin(amplitude).count("1")
    check("base product", base == (21 * ones) >> 6, "amplitude %04x: tb = %d" % (amplitude, base))
    check("three low bits", 0 <= base <= 7, "amplitude %04x: tb = %d" % (amplitude, base))
    check("muted amp_att", attenuated(amplitude, 0) == 0, "amplitude %04x" % amplitude)
    corrections.setdefault(base, amplitude)

# every pattern gain: the muted gain is 0, for an amplitude of each correction
worst = 0
worst_case = None
low = high = 0
for gain_pattern in range(1 << 16):
    for correction, amplitude in sorted(corrections.items()):
        muted = truncated_booth(attenuated(amplitude, 0), gain_pattern)
        check("muted gain", muted == 0, "amplitude %04x, pattern gain %04x: %d" % (amplitude, gain_pattern, muted))
        residual = truncated_booth(truncated_booth(amplitude, 0), gain_pattern)
        low = min(low, residual)
        high = max(high, residual)
        if abs(residual) > worst:
            worst = abs(residual)
            worst_case = (amplitude, gain_pattern, residual)
check("base residual", worst == RESIDUAL, "largest %d LSB, the interface gives %d" % (worst, RESIDUAL))

# every other attenuation keeps the base product, for amplitudes of each count of ones
amplitudes = {0x0000, 0x7FFF, 0x8000, 0xFFFF, 0x8001}
for ones in range(1, 17):
    amplitudes.add((1 << ones) - 1)
    amplitudes.add(((1 << ones) - 1) << (16 - ones))
products = 0
for attenuation in range(1, 1024):
    for amplitude in sorted(amplitudes):
        products += 1
        check("attenuation kept", attenuated(amplitude, attenuation) == truncated_booth(amplitude, attenuation << 5),
              "amplitude %04x, attenuation %d" % (amplitude, attenuation))

for line in failures[:20]:
    print("FAIL", line)
print("mute check: C over all 65536 amplitudes %s" % ", ".join(
    "%d from %04x" % (correction, amplitude) for correction, amplitude in sorted(corrections.items())))
print("mute check: muted gain 0 for all 65536 pattern gains at each of the %d corrections" % len(corrections))
print("mute check: base residual %d to %d LSB, largest %d (%.1f dB of full scale) at amplitude %04x, pattern gain %04x"
      % (low, high, worst, 20 * math.log10(worst / 32768), worst_case[0], worst_case[1]))
print("mute check: attenuations 1 to 1023 keep the base product over %d pairs" % products)
print("mute check: %s, %d failures" % ("PASS" if not failures else "FAIL", len(failures)))
sys.exit(1 if failures else 0)
