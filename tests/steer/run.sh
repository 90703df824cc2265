#!/bin/sh
# Builds and runs the unit testbench of the steering loop; the build goes to BUILD (default build/steer).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/steer}
mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tb_steer_loop \
  --Mdir "$build/obj" -o tb_steer_loop \
  "$root/rtl/hlb_pkg.sv" "$root/rtl/hlb_steer_loop.sv" "$root/tests/steer/tb_steer_loop.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "BENCH FAIL"
  exit 1
}
"$build/obj/tb_steer_loop" +verilator+quiet "$@" | tee "$build/run.log"
tail -n 1 "$build/run.log" | grep -qx "BENCH PASS"
