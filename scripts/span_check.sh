#!/bin/bash
# Reads one span log: scripts/span_check.sh LOG GRADE
set -uo pipefail

log=$1
grade=$2

fail() {
  echo "FAIL  span $grade MHz: $1 ($log)"
  exit 1
}

[ -s "$log" ] || fail "no log"
grep -E '^span error' "$log" | head -n 5
grep -q '^SPAN FAIL' "$log" && fail "the monitor refused the run"
grep -qx 'BENCH PASS' "$log" || fail "the bench did not pass"
[ "$(grep -c '^SPAN PASS' "$log")" -eq 1 ] || fail "no verdict of the monitor"

# span worst: 384 descriptors in N cycles (M ns) in epoch E, lanes A B C D
worst=$(grep '^span worst: ' "$log")
[ "$(wc -l <<< "$worst")" -eq 1 ] || fail "no worst span"
read -r descriptors cycles ns lanes < <(sed -E \
  's/^span worst: ([0-9]+) descriptors in ([0-9]+) cycles \(([0-9.]+) ns\) in epoch [0-9]+, lanes (.*)$/\1 \2 \3 \4/' <<< "$worst")
[ -n "${lanes:-}" ] || fail "worst span not read: $worst"

# The bench prints the most cycles of one lane, which must be the monitor's worst lane.
figure=$(sed -nE 's/^FIGURE refresh_cycles ([0-9]+)$/\1/p' "$log")
[ -n "$figure" ] || fail "no refresh figure from the bench"
lane_worst=$(tr ' ' '\n' <<< "$lanes" | sort -n | tail -n 1)
[ "$lane_worst" -eq "$figure" ] || fail "worst lane span $lane_worst, the bench's refresh figure $figure"

echo "span $grade MHz: $descriptors descriptors in $cycles cycles ($ns ns), lanes $lanes"
