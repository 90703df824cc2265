#!/usr/bin/env bash
# Builds and runs the partition's port testbench; the build goes to BUILD_DIR (default build/chan).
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
  $files tb/hlb_tb_controller.sv tests/chan/tb_chan.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "BENCH FAIL"; exit 1; }

"$build/obj/tb_chan" +verilator+seed+1 +verilator+error+limit+10 "$@" | tee "$build/run.log"
grep '^BENCH ' "$build/run.log" | tail -1 | grep -qx 'BENCH PASS'
