#!/usr/bin/env python3
"""Holds the released runs' expected descriptors to those of release 3.1 with its mute ECO.

    python3 model/release_cases.py write          digest from git, into tests/cases/release_3_1.sha256
    python3 model/release_cases.py check [CASES]  lane files of CASES (default tests/cases) against it

The reference is release 3.1's case generator at commit b89745b with the ECO's model and
case patches applied. Writing the digest needs that commit; the check needs only the
digest, so it also runs on a shallow checkout.
"""

import hashlib
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
DIGEST = os.path.join(ROOT, "tests", "cases", "release_3_1.sha256")
COMMIT = "b89745b"
PATCHES = ("eco/eco2/model.patch", "eco/eco2/cases.patch")
RUNS = ("workload", "latency", "config", "slots", "epoch", "traj_reset", "core_reset", "pattern", "mixed",
        "doppler", "edges", "phases", "muted")
GRADE_FOLDERS = ("{run}", "{run}/{run}_135")
LANES = 4


def lane_files():
    return ["%s/lane%d.hex" % (folder.format(run=run), lane)
            for run in RUNS for folder in GRADE_FOLDERS for lane in range(LANES)]


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def descriptors(path):
    """Descriptor lines of a lane file, without its header, barriers and end mark."""
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("//")]
    return sum(1 for line in lines if int(line[5:7], 16) & 0x0C == 0)


def write():
    work = tempfile.mkdtemp(prefix="release_cases.")
    try:
        archive = subprocess.run(["git", "-C", ROOT, "archive", COMMIT, "model"], check=True,
                                 stdout=subprocess.PIPE).stdout
        subprocess.run(["tar", "-x", "-C", work], input=archive, check=True)
        for patch in PATCHES:
            text = subprocess.run(["git", "-C", ROOT, "show", "%s:%s" % (COMMIT, patch)], check=True,
                                  stdout=subprocess.PIPE).stdout
            subprocess.run(["patch", "-s", "-p1", "-d", work], input=text, check=True)
        cases = os.path.join(work, "cases")
        subprocess.run([sys.executable, os.path.join(work, "model", "make_cases.py"), "--out", cases] + list(RUNS),
                       check=True, stdout=subprocess.DEVNULL)
        with open(DIGEST, "w") as out:
            out.write("# release 3.1 at %s with %s, from python3 model/release_cases.py write\n"
                      % (COMMIT, " and ".join(PATCHES)))
            for name in lane_files():
                out.write("%s  %s\n" % (sha256(os.path.join(cases, name)), name))
        print("release cases: %d lane files of %d runs at two grades written to %s"
              % (len(lane_files()), len(RUNS), os.path.relpath(DIGEST)))
    finally:
        shutil.rmtree(work)


def check(cases):
    if not os.path.isfile(DIGEST):
        print("release cases: FAIL, no digest %s" % DIGEST)
        return False
    expected = {}
    with open(DIGEST) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            digest, name = line.split()
            expected[name] = digest
    problems = []
    if sorted(expected) != sorted(lane_files()):
        problems.append("the digest lists %d lane files, %d expected" % (len(expected), len(lane_files())))
    for run in RUNS:
        for folder in GRADE_FOLDERS:
            folder = folder.format(run=run)
            counts = []
            differ = []
            for lane in range(LANES):
                name = "%s/lane%d.hex" % (folder, lane)
                path = os.path.join(cases, name)
                if not os.path.isfile(path):
                    differ.append("lane%d missing" % lane)
                    continue
                counts.append(descriptors(path))
                if sha256(path) != expected.get(name):
                    differ.append("lane%d differs" % lane)
            if differ:
                problems.append("%s: %s" % (folder, ", ".join(differ)))
            print("%-28s %s, descriptors per lane %s" % (folder, "FAIL" if differ else "equal", counts))
    for line in problems:
        print("FAIL", line)
    print("release cases: %d runs at two grades, %s" % (len(RUNS), "FAIL" if problems else "PASS"))
    return not problems


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    if sys.argv[1] == "write":
        write()
    else:
        sys.exit(0 if check(sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "tests", "cases")) else 1)


if __name__ == "__main__":
    main()
