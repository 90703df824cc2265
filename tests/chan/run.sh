#!/usr/bin/env bash
# Builds and runs the partition's port testbench; the build goes to BUILD_DIR (default build/chan).
# The latency_wrap test's alignment probe (tb_chan_now.sv) is built here only, not in the sign-off's bench.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/chan}
cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/verilog/stdcell

mkdir -p "$build"
cd "$root"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/hlb_chan.json"))["files"]))')
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD --top-module tb_chan --Mdir "$build/obj" -o tb_chan \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  $files tb/hlb_tb_controller.sv tests/chan/tb_chan.sv tests/chan/tb_chan_now.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "BENCH FAIL"; exit 1; }

# Without arguments every test runs, each with its own log; arguments give one run
if [ $# -eq 0 ]; then
  runs=("+test=lanes" "+test=latency_wrap" "+test=cpl_issue_edge")
else
  runs=("$*")
fi
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -n 's/.*+test=\([A-Za-z_0-9]*\).*/\1/p')
  log="$build/run${name:+_$name}.log"
  # shellcheck disable=SC2086
  "$build/obj/tb_chan" +verilator+seed+1 +verilator+error+limit+10 $run | tee "$log"
  grep '^BENCH ' "$log" | tail -1 | grep -qx 'BENCH PASS' || status=1
done
exit $status
