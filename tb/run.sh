#!/bin/bash
# Builds the testbench under build/bench/ and runs one run, several, or all of them.
#   tb/run.sh [RUN...]    build if needed, then run (default: every run)
#   tb/run.sh --files     only write build/bench/files.f
set -euo pipefail
cd "$(dirname "$0")/.."

RUNS=$(cd tests/cases && ls -d */ | tr -d /)
PERIOD_NS=8.6957
BUILD=build/bench
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# kit models: SRAMs and the clock gate cell
SRAM=$KIT/sg13g2_sram/verilog
CELLS=$KIT/sg13g2_stdcell/verilog
MODELS=(
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$CELLS/sg13g2_udp.v"
)
for file in "${MODELS[@]}" "$CELLS/sg13g2_stdcell.v"; do
  [ -f "$file" ] || { echo "missing kit model $file"; exit 1; }
done

# design files as the design description lists them
mapfile -t RTL < <(python3 -c '
import glob, json
design = json.load(open("designs/echo_top.json"))
for pattern in design["files"]:
    for name in sorted(glob.glob(pattern)):
        print(name)
')
[ ${#RTL[@]} -gt 0 ] || { echo "no design files"; exit 1; }

mkdir -p "$BUILD"
{
  echo "-DFUNCTIONAL"
  printf '%s\n' "${MODELS[@]}"
  echo "-v $CELLS/sg13g2_stdcell.v"
  printf '%s\n' "${RTL[@]}"
  echo "tb/echo_tb.sv"
} > "$BUILD/files.f.new"
if ! cmp -s "$BUILD/files.f.new" "$BUILD/files.f"; then
  mv "$BUILD/files.f.new" "$BUILD/files.f"
else
  rm "$BUILD/files.f.new"
fi
[ "${1:-}" = "--files" ] && exit 0

# build again only when a source or the file list is newer than the binary
BINARY=$BUILD/obj/echo_tb
if [ ! -x "$BINARY" ] || [ -n "$(find tb/echo_tb.sv "${RTL[@]}" "$BUILD/files.f" -newer "$BINARY")" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module echo_tb \
    -Mdir "$BUILD/obj" -o echo_tb -f "$BUILD/files.f" > "$BUILD/build.log" 2>&1 \
    || { tail -40 "$BUILD/build.log"; echo "testbench build failed"; exit 1; }
fi

status=0
for run in ${@:-$RUNS}; do
  start=$(date +%s%N)
  "$BINARY" +test="$run" +period_ns=$PERIOD_NS > "$BUILD/$run.log" 2>&1 || true
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/$run.log" | tail -1 || true)
  figures=$(grep -E "^FIGURE " "$BUILD/$run.log" | tr '\n' ' ' || true)
  printf "%-11s %-24s %3d.%d s  %s\n" "$run" "${verdict:-no verdict}" $((ms / 1000)) $((ms % 1000 / 100)) "$figures"
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -E "ERROR|%Error|%Warning" "$BUILD/$run.log" | head -5 || true
    status=1
  fi
done
exit $status
