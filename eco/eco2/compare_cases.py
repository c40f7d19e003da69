#!/usr/bin/env python3
"""Compares eco2's cases with the released ones.

    python3 eco/eco2/compare_cases.py tests/cases build/eco2/tests/cases.new muted

Every released run must be there at every grade with the same files. Its program
(stim.hex) must be byte-identical, and so must each expected lane file, except for
descriptors of replicas at attenuation 0 whose released gain leaks: such a line may differ
only in the gain (bits 62:47 of the descriptor), which must now be 0, and in the parity
bit 34 that covers it. The cases must hold no run other than the released ones and the
added runs named on the command line.
"""

import os
import sys

GAIN = ((1 << 16) - 1) << 47
PARITY = 1 << 34


def files(root, run):
    """The files of a run folder and its grade folders, relative to root."""
    found = []
    for folder, _, names in os.walk(os.path.join(root, run)):
        found += [os.path.relpath(os.path.join(folder, name), root) for name in names]
    return sorted(found)


def muted_change(old, new):
    """None when the new line is the old one with a leaking gain now 0, else the reason."""
    if len(old) != len(new) or old[:7] != new[:7] or len(old) != 39:
        return "the flags, epoch or latency differ"
    before = int(old[7:], 16)
    after = int(new[7:], 16)
    if (before ^ after) & ~(GAIN | PARITY):
        return "bits other than the gain and its parity differ"
    if after & GAIN:
        return "the new gain is %04x, not 0" % ((after & GAIN) >> 47)
    if bin(after >> 34).count("1") & 1:
        return "the new descriptor's parity is odd"
    if before >> 127:
        return "a retire descriptor changed"
    return None


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    released, eco, added = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    runs = sorted(name for name in os.listdir(released)
                  if os.path.isdir(os.path.join(released, name)) and name != "faults")
    problems = []
    for run in runs:
        changed = []
        old_files = files(released, run)
        new_files = files(eco, run)
        if old_files != new_files:
            problems.append("%s: files %s against %s" % (run, new_files, old_files))
            continue
        for name in old_files:
            old = open(os.path.join(released, name)).read().splitlines()
            new = open(os.path.join(eco, name)).read().splitlines()
            if old == new:
                continue
            if not os.path.basename(name).startswith("lane") or len(old) != len(new):
                problems.append("%s differs" % name)
                continue
            for number, (before, after) in enumerate(zip(old, new), 1):
                if before == after:
                    continue
                reason = muted_change(before, after)
                if reason:
                    problems.append("%s line %d: %s" % (name, number, reason))
                else:
                    word = int(after[7:], 16)
                    changed.append((name, (word >> 114) & 0x3F, (word >> 111) & 7))
        if changed:
            pairs = sorted({"channel %d echo %d" % (channel, echo) for _, channel, echo in changed})
            folders = sorted({os.path.dirname(name) for name, _, _ in changed})
            print("%-11s %3d descriptors now with gain 0 in %s, of %s" % (run, len(changed), ", ".join(folders),
                                                                         ", ".join(pairs)))
        else:
            print("%-11s byte-identical" % run)
    present = {name for name in os.listdir(eco) if os.path.isdir(os.path.join(eco, name))}
    extra = present - set(runs) - added
    missing = added - present
    if extra:
        problems.append("runs neither released nor added: %s" % sorted(extra))
    if missing:
        problems.append("added runs missing: %s" % sorted(missing))
    for run in sorted(added & present):
        print("%-11s added, %d files" % (run, len(files(eco, run))))
    for line in problems[:20]:
        print("FAIL", line)
    print("compare cases: %d released runs, %s" % (len(runs), "PASS" if not problems else "FAIL, %d problems" % len(problems)))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
