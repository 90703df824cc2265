#!/usr/bin/env bash
# Builds the top-level testbench with the patches in tests/top/patches applied to a copy of it, and
# runs it once with the given plusargs, or else every run that the patches add, each into its own
# log. The copy, the build and the logs go to BUILD_DIR (default build/top). For runs beyond the
# twelve of designs/hlb_top.json, which the sign-off tool runs on the bench as it stands.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top}
cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/verilog/stdcell

# The patched copy: the bench, its case files and the design's file list
rm -rf "$build/src"
mkdir -p "$build/src/tests"
cp -r "$root/tb" "$build/src/tb"
cp -r "$root/tests/cases" "$build/src/tests/cases"
for patch in "$root"/tests/top/patches/*.patch; do
  patch -p1 -s --no-backup-if-mismatch -d "$build/src" < "$patch" || { echo "BENCH FAIL: $patch does not apply"; exit 1; }
done

cd "$root"
files=$(python3 -c 'import json; d = json.load(open("designs/hlb_top.json")); print(" ".join(d["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("designs/hlb_top.json"))["bench"]["files"]))')
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD --top-module hlb_tb --Mdir "$build/obj" -o hlb_tb \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$build/src/tb/models/fakeregfile_128x64.sv" $files $(for f in $bench; do echo "$build/src/$f"; done) \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "BENCH FAIL"; exit 1; }

# The bench reads its cases from tests/cases under the folder it runs in
cd "$build/src"

# One run of the bench into its own log, which must end in BENCH PASS
bench_run() {
  local log=$build/$1.log
  shift
  local status=0
  "$build/obj/hlb_tb" +verilator+seed+1 +verilator+error+limit+100 "$@" +period_ns=0.952 | tee "$log" || status=1
  grep '^BENCH ' "$log" | tail -1 | grep -qx 'BENCH PASS' || status=1
  return $status
}

if [ $# -gt 0 ]; then
  bench_run run "$@"
  exit
fi

# Every run that the patches add
runs=(
  "latency_wrap +test=latency_wrap"
  "mask_read_cfg10.0 +test=mask_read +cfg_period_ns=10.0"
  "mask_read_cfg10.1 +test=mask_read +cfg_period_ns=10.1"
)
status=0
summary=()
for run in "${runs[@]}"; do
  read -r -a words <<< "$run"
  echo "=== ${words[0]}"
  result=PASS
  bench_run "${words[@]}" || { result=FAIL; status=1; }
  summary+=("${words[0]}: $result, log $build/${words[0]}.log")
done
printf '%s\n' "${summary[@]}"
exit $status
