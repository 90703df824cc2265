#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

# The check must exit non-zero, write nothing to stderr and fail exactly the expected rules.
expect() {
  local name=$1 want=$2
  shift 2
  local got
  if python3 "$root/scripts/floorplan_check.py" "$@" --lef "$cases/floorplan_bad.lef" \
      > "$scratch/$name.out" 2> "$scratch/$name.err"; then
    echo "BAD CASE FAIL $name: the check passed"
    cat "$scratch/$name.out"
    status=1
    return
  fi
  if [ -s "$scratch/$name.err" ]; then
    echo "BAD CASE FAIL $name: the check wrote to stderr"
    cat "$scratch/$name.err"
    status=1
    return
  fi
  got=$(sed -n 's/^FAIL \([a-z_0-9]*\):.*/\1/p' "$scratch/$name.out" | sort | tr '\n' ' ')
  want=$(printf '%s\n' $want | sort | tr '\n' ' ')
  if [ "$got" != "$want" ]; then
    echo "BAD CASE FAIL $name: failed [$got], expected [$want]"
    cat "$scratch/$name.out"
    status=1
    return
  fi
  echo "BAD CASE PASS $name: failed $got"
}

chan=$cases/floorplan_bad_chan.def
top=$cases/floorplan_bad_top.def

# CASES
expect partition "macro_orientation pin_sides routing_layers scan_chains" \
  --level hlb_chan --floorplan-def "$chan" --placed-def "$chan"
expect top "utilization outline keepouts plain_channels m7_reservation" \
  --level hlb_top --floorplan-def "$top" --placed-def "$top"
expect missing_def "inputs macro_orientation pin_sides routing_layers scan_chains" \
  --level hlb_chan --floorplan-def "$chan" --placed-def "$scratch/missing.def"

sed '/^END NETS/d' "$chan" > "$scratch/no_end.def"
expect unfinished_nets "inputs macro_orientation pin_sides routing_layers scan_chains" \
  --level hlb_chan --floorplan-def "$chan" --placed-def "$scratch/no_end.def"

echo 'set_routing_layers -signal M2-M8 -clock M4-M8' > "$scratch/floorplan.tcl"
expect layer_range "utilization outline keepouts plain_channels m7_reservation routing_layers" \
  --level hlb_top --floorplan-def "$top" --placed-def "$top" --settings "$scratch/floorplan.tcl"

exit $status
