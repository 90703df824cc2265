#!/usr/bin/env bash
# Usage: run.sh [ROUNDS]
# Makes that run side by side, as make signoff's two chains do, evaluate the same stamps. Here six
# makes at once renew each kind of stamp in a scratch folder, round after round, with and without
# the stamp in place, and every make must succeed and leave the stamp that one make alone writes.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rounds=${1:-10}
makers=6
mkdir -p build
scratch=$(mktemp -d build/stamps.XXXXXX)
trap 'rm -rf "$scratch" "build/$(basename "$scratch")-placed"' EXIT
name=$(basename "$scratch")
status=0

# A make of its own, outside any make that runs this script
run_make() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s "$@"
}

# A placed database stand-in for the gate-level netlist stamp, which hashes build/NAME/3_place.odb
mkdir -p "build/$name-placed"
head -c 4096 /dev/urandom > "build/$name-placed/3_place.odb"

# kind, target, variables
cases=(
  "synthesis|build/$name/synth.inputs|SYNTH_INPUTS_$name=README.md Makefile"
  "layout stage|build/$name/stage.inputs|STAGE_INPUTS_$name/stage=README.md Makefile"
  "gate-level netlists|$scratch/gate/netlists.inputs|GATE_BUILD=$scratch/gate GATE_NETLIST_hlb_chan=README.md GATE_NETLIST_hlb_top=Makefile"
  "placed netlist|$scratch/gate/placed/$name-placed.inputs|GATE_BUILD=$scratch/gate"
)

for entry in "${cases[@]}"; do
  IFS='|' read -r kind target variables <<< "$entry"
  # shellcheck disable=SC2086
  if ! run_make $variables "$target" > "$scratch/single.log" 2>&1; then
    echo "FAIL $kind stamp: one make alone fails"; tail -3 "$scratch/single.log"; status=1; continue
  fi
  cp "$target" "$scratch/expected"
  failed=0
  for round in $(seq 1 "$rounds"); do
    # odd rounds start without the stamp, even ones with it
    [ $((round % 2)) -eq 1 ] && rm -f "$target"
    pids=()
    for maker in $(seq 1 $makers); do
      # shellcheck disable=SC2086
      run_make $variables "$target" > "$scratch/make_$maker.log" 2>&1 & pids+=($!)
    done
    for maker in "${!pids[@]}"; do
      if ! wait "${pids[$maker]}"; then
        failed=$((failed + 1))
        [ $failed -eq 1 ] && head -3 "$scratch/make_$((maker + 1)).log"
      fi
    done
    if ! cmp -s "$target" "$scratch/expected"; then
      echo "FAIL $kind stamp: round $round left a stamp unlike one make's"; status=1; break
    fi
  done
  leftovers=$(find "$(dirname "$target")" -name "$(basename "$target").*" | wc -l)
  if [ $failed -gt 0 ]; then
    echo "FAIL $kind stamp: $failed of $((rounds * makers)) makes failed"; status=1
  elif [ "$leftovers" -gt 0 ]; then
    echo "FAIL $kind stamp: $leftovers temporary files left beside it"; status=1
  else
    echo "$kind stamp: $((rounds * makers)) makes in $rounds rounds of $makers side by side, all pass"
  fi
done
exit $status
