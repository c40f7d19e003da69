#!/bin/bash
# Builds the testbench under build/bench/ and runs its runs at both speed grades.
#   tb/run.sh [RUN...]    build if needed, then run (default: every run in tests/cases)
#   tb/run.sh --files     only write build/bench/files.f, the files that sign-off's bench takes
# The build adds tb/echo_faults.sv, whose probes reach inside dut, so the runs that need
# them pass here and not in sign-off's bench.
# BENCH_RTL names a copy of rtl/ to simulate instead, and BENCH_BUILD another build folder.
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-build/bench}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
DESIGNS=(designs/echo_top.json designs/echo_top_135.json)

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

# design files as the design description lists them, found in the copy where one is named
mapfile -t RTL < <(python3 -c '
import glob, json, sys
design = json.load(open("designs/echo_top.json"))
for pattern in design["files"]:
    if sys.argv[1]:
        pattern = sys.argv[1] + pattern[len("rtl"):]
    for name in sorted(glob.glob(pattern)):
        print(name)
' "${BENCH_RTL:-}")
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
if [ ! -x "$BINARY" ] || [ -n "$(find tb/echo_tb.sv tb/echo_faults.sv "${RTL[@]}" "$BUILD/files.f" -newer "$BINARY")" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module echo_tb \
    -Mdir "$BUILD/obj" -o echo_tb -f "$BUILD/files.f" tb/echo_faults.sv > "$BUILD/build.log" 2>&1 \
    || { tail -40 "$BUILD/build.log"; echo "testbench build failed"; exit 1; }
fi

# Each grade plays the design description's runs first, as sign-off does with the grade's
# core period last, and then every other run in tests/cases at the same grade.
status=0
for design in "${DESIGNS[@]}"; do
  while read -r run list plusargs; do
    name=${run##*/}
    if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx -e "${run%%/*}" -e "$name"; then
      continue
    fi
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$BINARY" $plusargs > "$BUILD/$name.log" 2>&1 || true
    ms=$(( ($(date +%s%N) - start) / 1000000 ))
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/$name.log" | tail -1 || true)
    figures=$(grep -E "^FIGURE " "$BUILD/$name.log" | tr '\n' ' ' || true)
    printf "%-20s %-8s %-24s %3d.%d s  %s\n" "$name" "$list" "${verdict:-no verdict}" $((ms / 1000)) \
      $((ms % 1000 / 100)) "$figures"
    if [ "$verdict" != "BENCH PASS" ]; then
      grep -E "ERROR|%Error|%Warning" "$BUILD/$name.log" | head -5 || true
      status=1
    fi
  done < <(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
listed = [plusargs.split()[0].split("=", 1)[1] for plusargs in design["bench"]["plusargs"]]
for run, plusargs in zip(listed, design["bench"]["plusargs"]):
    print(run, "sign-off", plusargs, "+period_ns=%s" % period)
grade = listed[0].split("/")[1][len(listed[0].split("/")[0]):] if "/" in listed[0] else ""
for name in sorted(os.listdir("tests/cases")):
    run = name + ("/" + name + grade if grade else "")
    if name != "faults" and os.path.isdir(os.path.join("tests/cases", name)) and run not in listed:
        print(run, "bench", "+test=" + run, "+period_ns=%s" % period)
' "$design")
done
exit $status
