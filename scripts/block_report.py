#!/usr/bin/env python3
"""Checks that a partition's sign-off report passed on the GDS that the top now reads."""
import argparse
import hashlib
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--gds", required=True)
args = parser.parse_args()

try:
    with open(args.report) as channel:
        report = json.load(channel)
except (OSError, ValueError) as error:
    print(f"FAIL  block report {args.report}: {error}")
    sys.exit(1)

with open(args.gds, "rb") as channel:
    digest = hashlib.sha256(channel.read()).hexdigest()

# The sign-off command black-boxes a partition only on a passed run of this very GDS.
verdict = report.get("verdict")
recorded = report.get("inputs", {}).get(args.gds)
if verdict != "PASS":
    print(f"FAIL  block report {args.report}: verdict {verdict}, not PASS")
    sys.exit(1)
if recorded is None:
    print(f"FAIL  block report {args.report}: the run did not read {args.gds}")
    sys.exit(1)
if recorded != digest:
    print(f"FAIL  block report {args.report}: its run read another {args.gds} ({recorded[:12]}, now {digest[:12]})")
    sys.exit(1)
print(f"PASS  block report {args.report}: {report.get('name')} passed on this {args.gds} ({digest[:12]})")
