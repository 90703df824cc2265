#!/usr/bin/env bash
# Usage: run.sh VIEW_DIR (the partition's hand-off views)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
views=${1:?the partition view folder}
top_views=${2:?the top view folder}
scratch=$(mktemp -d build/handoff-bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

# Each case links the good views and replaces one with a broken copy.
make_case() {
  local name=$1
  mkdir -p "$scratch/$name"
  for file in "$views"/hlb_chan*; do
    ln -s "$(realpath "$file")" "$scratch/$name/$(basename "$file")"
  done
}

# The read-back must fail with the expected line.
expect_fail() {
  local name=$1 want=$2
  if bash tools/handoff_check.sh hlb_chan SS "$scratch/$name" "$scratch/$name" "$scratch/$name.log" > "$scratch/$name.out" 2>&1; then
    echo "BAD CASE FAIL $name: the read-back passed"
    status=1
  elif ! grep -qE "$want" "$scratch/$name.out"; then
    echo "BAD CASE FAIL $name: failed without '$want'"
    tail -3 "$scratch/$name.out"
    status=1
  else
    echo "BAD CASE PASS $name: $(grep -m1 -E "$want" "$scratch/$name.out")"
  fi
}

# CONTROL
make_case control
if bash tools/handoff_check.sh hlb_chan SS "$scratch/control" "$scratch/control" "$scratch/control.log" > "$scratch/control.out" 2>&1; then
  echo "CONTROL PASS good views"
else
  echo "CONTROL FAIL good views"
  tail -5 "$scratch/control.out"
  status=1
fi

# MISSING VIEW
make_case missing_spef
rm "$scratch/missing_spef/hlb_chan_TT.spef"
expect_fail missing_spef 'hlb_chan_TT.spef is missing or empty'

# BROKEN STREAM
make_case stream
rm "$scratch/stream/hlb_chan.gds"
printf 'not a stream' > "$scratch/stream/hlb_chan.gds"
expect_fail stream 'has no GDSII header'

# STREAM OF ANOTHER CELL
make_case stream_cell
rm "$scratch/stream_cell/hlb_chan.gds"
${PYTHON:-python3} -c '
import sys
import klayout.db as db
layout = db.Layout()
cell = layout.create_cell("other")
cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])' "$scratch/stream_cell/hlb_chan.gds"
expect_fail stream_cell "has the top cells \\['other'\\], not hlb_chan alone"

# ABSTRACT WITHOUT A PIN
make_case lef_pin
rm "$scratch/lef_pin/hlb_chan.lef"
sed 's/^\(  PIN\|  END\) ctl_rst_n$/\1 ctl_reset_n/' "$views/hlb_chan.lef" > "$scratch/lef_pin/hlb_chan.lef"
expect_fail lef_pin 'pins differ between the LEF and hlb_chan_SS.lib'

# UNREADABLE LIBERTY
make_case liberty
rm "$scratch/liberty/hlb_chan_SS.lib"
head -c 200000 "$views/hlb_chan_SS.lib" > "$scratch/liberty/hlb_chan_SS.lib"
expect_fail liberty 'hlb_chan_SS.lib does not read'

# NETLIST WITH A CELL THAT NO LEF HOLDS
make_case netlist
rm "$scratch/netlist/hlb_chan.v"
sed '0,/^ *DFFASRHQNx1_ASAP7_75t_R /s//  DFFASRHQNx9_ASAP7_75t_R /' "$views/hlb_chan.v" > "$scratch/netlist/hlb_chan.v"
expect_fail netlist 'does not link against the LEFs'

# PARASITICS WITHOUT ONE NET
make_case parasitics
rm "$scratch/parasitics/hlb_chan_SS.spef"
awk '/^\*D_NET/ { nets++ } nets == 100 && /^\*D_NET/ { skip = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
  "$views/hlb_chan_SS.spef" > "$scratch/parasitics/hlb_chan_SS.spef"
expect_fail parasitics 'driven nets lack parasitics'

# CONSTRAINTS NAMING A MISSING PORT
make_case constraints
rm "$scratch/constraints/hlb_chan_shift.sdc"
{ cat "$views/hlb_chan_shift.sdc"; echo 'set_load 4 [get_ports no_such_port]'; } > "$scratch/constraints/hlb_chan_shift.sdc"
expect_fail constraints 'warnings while reading the views'

# TOP STREAM WITH ABSTRACTS
# Only the stream read-back runs here: a top whose partitions are empty cells, as a merge that left
# them as abstracts would give.
mkdir -p "$scratch/top_stream"
${PYTHON:-python3} -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("hlb_top")
outline = layout.layer(235, 0)
top.shapes(outline).insert(db.DBox(0, 0, 457.92, 228.96))
for name, count in (("hlb_chan", 4), ("fakeregfile_128x64", 8)):
    cell = layout.create_cell(name)
    for index in range(count):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(10.0 * index, 10.0)))
layout.write(sys.argv[1])' "$scratch/top_stream/hlb_top.gds"
if ${PYTHON:-python3} scripts/handoff_gds.py --gds "$scratch/top_stream/hlb_top.gds" --lef "$top_views/hlb_top.lef" \
  --chan-lef "$views/hlb_chan.lef" --level hlb_top --label "handoff hlb_top SS" > "$scratch/top_stream.out" 2>&1; then
  echo "BAD CASE FAIL top_stream: the read-back passed"
  status=1
elif ! grep -q "hlb_chan in .* not the partition's layout" "$scratch/top_stream.out"; then
  echo "BAD CASE FAIL top_stream: failed without the partition's layout"
  tail -3 "$scratch/top_stream.out"
  status=1
else
  echo "BAD CASE PASS top_stream: $(head -1 "$scratch/top_stream.out")"
fi

exit $status
