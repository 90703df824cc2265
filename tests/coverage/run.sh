#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/coverage}
table=${CSV:-$root/runs/coverage.csv}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# MEASUREMENT
if python3 "$root/scripts/coverage.py" --build "$build" --csv "$table"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# BAD INPUTS
# Each case must exit 1 with its own reason.
expect() {
  local name=$1 reason=$2
  shift 2
  if python3 "$root/scripts/coverage.py" --csv "$scratch/$name.csv" "$@" > "$scratch/$name.log" 2>&1; then
    echo "BAD CASE FAIL $name: the measurement passed"
  elif [ $? -ne 1 ]; then
    echo "BAD CASE FAIL $name: exit code other than 1"
  elif ! grep -q "^COVERAGE FAIL: .*$reason" "$scratch/$name.log"; then
    echo "BAD CASE FAIL $name: no failure naming '$reason'"
  else
    echo "BAD CASE PASS $name: $(grep '^COVERAGE FAIL' "$scratch/$name.log" | cut -c1-120)"
    passed=$((passed + 1))
    return
  fi
  cat "$scratch/$name.log"
  failed=$((failed + 1))
}

mkdir -p "$scratch/missing" "$scratch/unparsed" "$scratch/failed_run"
cp "$build"/runs/*.dat "$scratch/missing/" 2>/dev/null
rm -f "$scratch/missing/test=divider.dat"
expect missing_run "run test=divider has no coverage file" --build "$scratch/missing" --runs-from "$scratch/missing"

cp "$build"/runs/*.dat "$scratch/unparsed/" 2>/dev/null
echo "C 'broken point" >> "$scratch/unparsed/test=config.dat"
expect unparsed_line "unparsed line" --build "$scratch/unparsed" --runs-from "$scratch/unparsed"

expect below_target "below target" --build "$scratch/full" --runs-from "$build/runs" --target 100

python3 - "$root/designs/hlb_top.json" "$scratch/failed_run/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = ["+test=no_such_test"]
json.dump(design, open(sys.argv[2], "w"))
PY
ln -s "$build/obj" "$scratch/failed_run/obj"
expect failed_run "run test=no_such_test exited with 1" --build "$scratch/failed_run" \
  --design "$scratch/failed_run/design.json" --no-build

echo "coverage: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
