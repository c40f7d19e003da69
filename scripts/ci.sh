#!/bin/bash
# Runs each landing check, keeps going after a failure, and ends with one summary line.
# A failing own check whose key stands in signoff/pending is counted as a listed miss, not a failure.
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0
listed=0
failures=()

pending_key() {
    grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
    local key=$1
    shift
    echo "=== $key: $*"
    local start=$SECONDS
    if "$@" >"$log/$key.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $key passed in $((SECONDS - start)) s"
    elif pending_key "$key"; then
        listed=$((listed + 1))
        echo "--- $key failed in $((SECONDS - start)) s (listed in signoff/pending)"
        tail -n 20 "$log/$key.log"
    else
        failed=$((failed + 1))
        failures+=("$key")
        echo "--- $key FAILED in $((SECONDS - start)) s"
        tail -n 40 "$log/$key.log"
    fi
}

for tool in signoff verilator yosys openroad; do
    step "tool-$tool" command -v "$tool"
done

step model-self-test python3 model/echo_model.py --self-test
step cases-current make check-cases
step cases-release make check-release-cases
step cases-release-bad-input make check-release-cases-fails
step bench-all make bench
step bist-enable-bad-input make bist-enable-fails
step shape make check-shape
step shape-bad-input make check-shape-fails
step signoff-part-function signoff run signoff/echo_part.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-part-function
step signoff-top-function signoff run signoff/echo_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-top-function
step signoff-part-135-function signoff run signoff/echo_part_135.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-part-135-function
step signoff-top-135-function signoff run signoff/echo_top_135.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-top-135-function
step flow-part make ci-flow-part
step equivalence-part make eq-part-placed
step floorplan-part make check-floorplan-part
step floorplan-bad-input make check-floorplan-fails
step early-part signoff run signoff/echo_part.toml --early build/echo_part/place.def --out build/ci/early-part
step early-part-135 signoff run signoff/echo_part_135.toml --early build/echo_part/place.def --out build/ci/early-part-135
step synth-top make synth-top
step equivalence-top make eq-top
step bist-idle-proof make eq-rev-idle
step early-top signoff run signoff/echo_top.toml --early build/echo_top/synth/echo_top.v --out build/ci/early-top

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "listed misses (signoff/pending): $listed"
echo "ci: $passed passed, $failed failed"
((failed == 0))
