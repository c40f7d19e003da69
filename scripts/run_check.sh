#!/bin/bash
# Runs one check session into its log and prints its result lines.
#   scripts/run_check.sh LOG SUMMARY COMMAND...
# The run fails when the command fails, takes over ten minutes, or leaves
# no line matching SUMMARY, so a crash never reads as a pass.
set -uo pipefail

log=$1
summary=$2
shift 2
mkdir -p "$(dirname "$log")"

timeout 600 "$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|INFO|N/A) ' "$log"
if [ $status -eq 124 ]; then
    echo "FAIL  timed out after 600 s, see $log"
elif ! grep -Eq "$summary" "$log"; then
    echo "FAIL  no summary line, see $log"
    grep -E 'Error|ERROR|error:' "$log" | head -n 5
    status=1
fi
grep -E "$summary" "$log" | tail -n 1
exit $status
