#!/usr/bin/env bash
# Usage: handoff_check.sh LEVEL CORNER VIEW_DIR CHAN_DIR LOG
set -uo pipefail

level=$1
corner=$2
view_dir=$3
chan_dir=$4
log=$5
layout=${LAYOUT:?LAYOUT names the layout tool}
mkdir -p "$(dirname "$log")"

status=0
CHECK_LEVEL=$level CHECK_CORNER=$corner CHECK_DIR=$view_dir CHAN_DIR=$chan_dir \
  $layout -threads 4 -exit scripts/handoff_check.tcl > "$log" 2>&1 || status=$?

# The stream is read back once a level, in the SS session
if [ "$corner" = SS ]; then
  stream=(--gds "$view_dir/$level.gds" --lef "$view_dir/$level.lef" --level "$level" --label "handoff $level $corner")
  if [ "$level" = hlb_top ]; then
    stream+=(--chan-lef "$chan_dir/hlb_chan.lef")
  fi
  ${PYTHON:-python3} scripts/handoff_gds.py "${stream[@]}" >> "$log" 2>&1 || status=1
fi

# A view read with a warning about itself is not read cleanly, and neither are constraints that warn
# while they are read, since the timer's messages on them do not name the file. There are two
# exceptions. The partition drives completion record bits 22 and 23 as constants, for the top to fill
# in, so those pins have no arc. Synthesis drops the status registers that the score does not read,
# so no path ends at their status input pins, which the top's multicycle paths still name.
warnings=$(awk -v views="$view_dir/" -v chan="$chan_dir/" '
  / reading [a-z_]+\.sdc$/ { reading = 1; next }
  / [a-z_]+\.sdc reads, / { reading = 0; next }
  /^\[(WARNING|ERROR)/ && (reading || index($0, views) || index($0, chan)) { print }' "$log" \
  | grep -vE 'STA-9716\] .* pin top_cpl[0-9]_rec\[2[23]\] of hlb_chan has no timing group' \
  | grep -vE "STA-1551\] .* set_multicycle_path: no path can end at 'u_chan[0-3]/pc[0-9]+_sts\[" | head -5)
if [ $status -ne 0 ] || [ -n "$warnings" ] || ! grep -qx "PASS handoff $level $corner" "$log"; then
  grep -E '^FAIL' "$log" || tail -5 "$log"
  if [ -n "$warnings" ]; then
    echo "FAIL handoff $level $corner: warnings while reading the views"
    echo "$warnings"
  fi
  echo "FAIL handoff $level $corner (exit $status, log $log)"
  exit 1
fi
grep -E "^handoff $level $corner:" "$log" | grep -v ": reading "
echo "PASS handoff $level $corner"
