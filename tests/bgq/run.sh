#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/bgq}
seed=${SEED:-1}
cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module tb_bgq --Mdir "$build/obj" -o tb_bgq \
  -f tests/bgq/files.f -v "$cells" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "BENCH FAIL"; exit 1; }

"$build/obj/tb_bgq" +verilator+seed+"$seed" +verilator+error+limit+10 | tee "$build/run.log"
grep '^BENCH ' "$build/run.log" | tail -1 | grep -qx 'BENCH PASS'
