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
  if python3 "$root/scripts/floorplan_check.py" "$@" --lef "$lef" \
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
lef=$cases/floorplan_bad.lef

# CASES
expect partition "macro_orientation pin_sides routing_layers scan_chains" \
  --level hlb_chan --floorplan-def "$chan" --placed-def "$chan"
expect top "utilization outline keepouts plain_channels m7_reservation" \
  --level hlb_top --floorplan-def "$top" --placed-def "$top"
expect missing_def "inputs layout_utilization macro_orientation pin_sides routing_layers scan_chains" \
  --level hlb_chan --floorplan-def "$chan" --placed-def "$scratch/missing.def"

expect chan_unrouted "inputs macro_orientation pin_sides routing_layers scan_chains" \
  --level hlb_chan --floorplan-def "$chan" --layout-def "$chan" --routed

sed '/^END NETS/d' "$chan" > "$scratch/no_end.def"
expect unfinished_nets "inputs macro_orientation pin_sides routing_layers scan_chains" \
  --level hlb_chan --floorplan-def "$chan" --placed-def "$scratch/no_end.def"

echo 'set_routing_layers -signal M2-M8 -clock M4-M8' > "$scratch/floorplan.tcl"
expect layer_range "utilization outline keepouts plain_channels m7_reservation routing_layers" \
  --level hlb_top --floorplan-def "$top" --placed-def "$top" --settings "$scratch/floorplan.tcl"

# ROUTED TOP
# The stand-in library gets the M7 width and a via; the top gets VIAS, SPECIALNETS and one routed net.
# Its M7 stripes lie at x 8 to 12 um and 20 to 24 um.
lef=$scratch/routed.lef
sed -e '/^LAYER M7/,/^END M7/ s/^  TYPE ROUTING ;/  TYPE ROUTING ;\n  WIDTH 0.032 ;/' -e '/^END LIBRARY/d' \
  "$cases/floorplan_bad.lef" > "$lef"
cat >> "$lef" <<'LEF'
VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
END VIA67

END LIBRARY
LEF

# routed NAME STRAP_X VIA_X WIRING: an M7 supply strap and a generated via at those x, and one net with WIRING
routed() {
  local name=$1 strap=$2 via=$3 net=$4
  awk -v strap="$strap" -v via="$via" -v net="$net" '
    /^COMPONENTS/ {
      print "VIAS 1 ;"
      print "    - via6_7_wide + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 308 48 + ENCLOSURE 11 0 86 11 + ROWCOL 1 2 ;"
      print "END VIAS"
    }
    /^NETS/ {
      print "SPECIALNETS 1 ;"
      print "    - VDD ( * VDD ) + USE POWER"
      print "      + ROUTED M7 544 + SHAPE STRIPE ( " strap " 0 ) ( * 120000 )"
      print "      NEW M6 288 + SHAPE STRIPE ( 2000 50000 ) ( 30000 50000 )"
      print "      NEW M6 288 + SHAPE STRIPE ( " via " 50000 ) via6_7_wide ;"
      print "END SPECIALNETS"
      if (net != "") $2 = $2 + 1
    }
    /^END NETS/ && net != "" { print "    - routed_wire + USE SIGNAL " net " ;" }
    { print }' "$top" > "$scratch/$name.def"
}
top_misses="utilization outline keepouts plain_channels m7_reservation"

routed clear 4000 4000 "+ ROUTED M6 ( 2000 60000 ) ( 7900 * ) VIA67 ( * 70000 ) NEW M7 ( 7800 50000 ) ( * 55000 )"
expect routed_clear "$top_misses" \
  --level hlb_top --floorplan-def "$top" --layout-def "$scratch/clear.def" --routed
routed signal 4000 4000 "+ ROUTED M7 ( 11000 60000 ) ( * 70000 )"
expect routed_signal "$top_misses m7_wires" \
  --level hlb_top --floorplan-def "$top" --layout-def "$scratch/signal.def" --routed
routed path 4000 4000 "+ ROUTED M6 ( 2000 60000 ) ( 7900 * ) VIA67 ( * 70000 ) ( 8100 * )"
expect routed_path "$top_misses m7_wires" \
  --level hlb_top --floorplan-def "$top" --layout-def "$scratch/path.def" --routed
routed via 4000 4000 "+ ROUTED M6 ( 2000 60000 ) ( 7990 * ) VIA67"
expect routed_via "$top_misses m7_wires" \
  --level hlb_top --floorplan-def "$top" --layout-def "$scratch/via.def" --routed
routed strap 10000 4000 "+ ROUTED M7 ( 7900 60000 ) ( * 70000 )"
expect routed_strap "$top_misses m7_wires" \
  --level hlb_top --floorplan-def "$top" --layout-def "$scratch/strap.def" --routed
routed strap_via 4000 7800 "+ ROUTED M7 ( 7900 60000 ) ( * 70000 )"
expect routed_strap_via "$top_misses m7_wires" \
  --level hlb_top --floorplan-def "$top" --layout-def "$scratch/strap_via.def" --routed
awk '/^PINS/ { $2 = $2 + 1; print; print "    - rq0_req_hdr[0] + NET rq0_req_hdr[0] + DIRECTION INPUT + USE SIGNAL"
                 print "      + PORT + LAYER M7 ( -16 -60 ) ( 16 60 ) + PLACED ( 10000 119940 ) N ;"; next } { print }' \
  "$scratch/clear.def" > "$scratch/pin.def"
expect routed_pin "$top_misses m7_wires" \
  --level hlb_top --floorplan-def "$top" --layout-def "$scratch/pin.def" --routed
routed unrouted 4000 4000 ""
expect routed_unrouted "inputs $top_misses m7_wires" \
  --level hlb_top --floorplan-def "$top" --layout-def "$scratch/unrouted.def" --routed
routed unknown_via 4000 4000 "+ ROUTED M7 ( 4000 60000 ) VIA78"
expect routed_unknown_via "inputs $top_misses m7_wires" \
  --level hlb_top --floorplan-def "$top" --layout-def "$scratch/unknown_via.def" --routed

exit $status
