#!/usr/bin/env bash
# Builds and runs the partition's tag error reset testbench; the build goes to BUILD_DIR (default build/tag_reset).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tag_reset}
cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/verilog/stdcell

mkdir -p "$build"
cd "$root"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/hlb_chan.json"))["files"]))')

# MUTANTS
# Each edit must match exactly once in the tree's file, so that a stale pattern stops the run.
mutate() {
  python3 - "$1" rtl/hlb_cfg_chan.sv "$2" <<'EOF'
import sys

name, source, target = sys.argv[1:]
edits = {
    "send_on_change": ("end else if (error_request == error_ack_seen) begin",
                       "end else if ((error_request == error_ack_seen) && (error_count != error_sent)) begin"),
    "count_kept": ("      error_count <= '0;\n", ""),
    "sent_reset_value": ("      error_sent <= '0;\n", "      error_sent <= 8'ha5;\n"),
    "sent_kept": ("      error_sent <= '0;\n", ""),
}
if name not in edits:
    sys.exit(f"unknown mutant {name}")
old, new = edits[name]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"mutant {name}: pattern found {text.count(old)} times")
open(target, "w").write(text.replace(old, new))
EOF
}

# Builds the bench into $1 with $2 in place of rtl/hlb_cfg_chan.sv
bench_build() {
  local dir=$1 cfg=$2
  mkdir -p "$dir"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD --top-module tb_tag_reset --Mdir "$dir/obj" -o tb_tag_reset \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    ${files/rtl\/hlb_cfg_chan.sv/$cfg} tb/hlb_tb_controller.sv tests/tag_reset/tb_tag_reset.sv > "$dir/build.log" 2>&1
}

# BAD CASES
# Each mutant must make the bench fail, and the named check must be among the failures
bad_cases="send_on_change:settle count_kept:settle sent_reset_value:window"

if [ "${1:-}" = "--bad" ]; then
  shift
  status=0
  for case in $bad_cases; do
    name=${case%%:*}
    check=${case#*:}
    dir=$build/$name
    mkdir -p "$dir"
    if ! mutate "$name" "$dir/hlb_cfg_chan.sv" || ! bench_build "$dir" "$dir/hlb_cfg_chan.sv"; then
      echo "BAD CASE FAIL $name: the mutant did not build"
      status=1
      continue
    fi
    "$dir/obj/tb_tag_reset" +verilator+seed+1 "$@" > "$dir/run.log" 2>&1 || true
    last=$(grep '^BENCH ' "$dir/run.log" | tail -1 || true)
    if [ "$last" = "BENCH FAIL" ] && grep -q "^FAIL $check: " "$dir/run.log" && grep -q '^settle cycle: ' "$dir/run.log"; then
      echo "BAD CASE PASS $name: $(grep '^FAIL ' "$dir/run.log" | tr '\n' ' ')"
    else
      echo "BAD CASE FAIL $name: '${last:-no BENCH line}', check $check expected to fail"
      status=1
    fi
  done
  exit $status
fi

# ONE RUN
# --mutant NAME runs against that mutant, for a mutant that is not a bad case
dir=$build
cfg=rtl/hlb_cfg_chan.sv
if [ "${1:-}" = "--mutant" ]; then
  dir=$build/${2:?--mutant needs a name}
  cfg=$dir/hlb_cfg_chan.sv
  mkdir -p "$dir"
  mutate "$2" "$cfg" || { echo "BENCH FAIL"; exit 1; }
  shift 2
fi

bench_build "$dir" "$cfg" || { tail -30 "$dir/build.log"; echo "BENCH FAIL"; exit 1; }
"$dir/obj/tb_tag_reset" +verilator+seed+1 "$@" | tee "$dir/run.log"
grep '^BENCH ' "$dir/run.log" | tail -1 | grep -qx 'BENCH PASS'
