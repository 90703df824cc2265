#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/gds
python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

kit=(--lyt "$platform/KLayout/asap7.lyt" --lef "$platform/lef/asap7_tech_1x_201209.lef")
for flavor in R L SL; do
  kit+=(--lef "$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef")
done
kit+=(--lef "$platform/lef/fakeregfile_128x64.lef")
for gds in "$platform"/gds/*.gds; do
  kit+=(--gds "$gds")
done

merge() {
  "$python" "$root/scripts/gds_merge.py" "$@" > "$scratch/out.txt" 2>&1
}

pass() {
  echo "GDS CASE PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "GDS CASE FAIL $1: $2"
  sed 's/^/  /' "$scratch/out.txt"
  failed=$((failed + 1))
}

# The merge must pass and write its summary.
expect_merge() {
  local name=$1 out=$2
  shift 2
  if ! merge "$@" --out "$out"; then
    fail "$name" "the merge failed"
  elif ! grep -q "^gds_merge: .*placed instances" "$scratch/out.txt" || [ ! -s "$out" ]; then
    fail "$name" "no summary or no GDS"
  else
    pass "$name"
    sed 's/^/  /' "$scratch/out.txt"
  fi
}

# The merge must exit non-zero with the given reason and leave no GDS.
expect_refusal() {
  local name=$1 reason=$2
  shift 2
  rm -f "$scratch/bad.gds"
  if merge "$@" --out "$scratch/bad.gds"; then
    fail "$name" "the merge passed"
  elif ! grep -q "^gds_merge: FAIL: .*$reason" "$scratch/out.txt"; then
    fail "$name" "failed without '$reason'"
  elif [ -e "$scratch/bad.gds" ]; then
    fail "$name" "a GDS was written"
  else
    pass "$name"
    sed 's/^/  /' "$scratch/out.txt"
  fi
}

# GOOD INPUTS
expect_merge block "$scratch/block.gds" --def "$cases/block.def" "${kit[@]}"
expect_merge top "$scratch/top.gds" --def "$cases/top.def" "${kit[@]}" \
  --lef "$cases/block.lef" --gds "$scratch/block.gds" --blackbox fakeregfile_128x64

sed 's/^PINS 2 ;/BLOCKAGES 1 ;\n    - PLACEMENT RECT ( 1080 0 ) ( 2160 540 ) ;\nEND BLOCKAGES\nPINS 2 ;/' \
  "$cases/block.def" > "$scratch/blockage.def"
expect_merge placement_blockage "$scratch/blockage.gds" --def "$scratch/blockage.def" "${kit[@]}"

# The top holds the block's own layout, an empty register file and the port label on the pin datatype.
if "$python" - "$scratch/top.gds" > "$scratch/out.txt" 2>&1 <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
assert [cell.name for cell in layout.top_cells()] == ["gds_test_top"], "top cell"
block = layout.cell("gds_test_block")
assert sorted(layout.cell(index).name for index in block.each_child_cell())[:2] == \
    ["BUFx2_ASAP7_75t_SL", "INVx1_ASAP7_75t_R"], "block cells"
assert layout.cell("fakeregfile_128x64").is_empty(), "register file not empty"
pin = layout.find_layer(20, 251)
assert pin is not None and "in" in [shape.text_string for shape in top.shapes(pin).each(db.Shapes.STexts)], "label"
EOF
then
  pass top_content
else
  fail top_content "the merged top is not as placed"
fi

# BAD INPUTS
expect_refusal master_without_layout "no layout in any GDS for: fakeregfile_128x64" \
  --def "$cases/top.def" "${kit[@]}" --lef "$cases/block.lef" --gds "$scratch/block.gds"

sed 's#<cell-outline-layer>DIEAREA<#<cell-outline-layer>OUTLINE<#' "$platform/KLayout/asap7.lyt" > "$scratch/outline.lyt"
expect_refusal layer_outside_map "outside the kit's layer map" \
  --def "$cases/block.def" --lyt "$scratch/outline.lyt" "${kit[@]:2}"

sed 's/u_inv INVx1_ASAP7_75t_R/u_inv INVx1_NOT_IN_KIT/' "$cases/block.def" > "$scratch/unknown.def"
expect_refusal master_without_lef "reader warning" --def "$scratch/unknown.def" "${kit[@]}"

sed 's/u_inv INVx1_ASAP7_75t_R/u_inv DFFHQNV2Xx1_ASAP7_75t_R/' "$cases/block.def" > "$scratch/lef_only.def"
expect_refusal lef_only_master "no layout in any GDS for: DFFHQNV2Xx1_ASAP7_75t_R" \
  --def "$scratch/lef_only.def" "${kit[@]}" --lef "$platform/lef/asap7sc7p5t_DFFHQNV2X.lef"

expect_refusal missing_file "missing input" --def "$cases/block.def" "${kit[@]}" --gds "$scratch/none.gds"

expect_refusal vias_without_technology "reader warning" \
  --def "$cases/block.def" "${kit[@]:0:2}" "${kit[@]:4}"

sed '/^COMPONENTS/,/^END COMPONENTS/d' "$cases/block.def" > "$scratch/empty.def"
expect_refusal nothing_placed "no cell is placed" --def "$scratch/empty.def" "${kit[@]}"

sed 's/SIZE 2.16 BY 1.08/SIZE 2.16 BY 1.35/' "$cases/block.lef" > "$scratch/block_tall.lef"
expect_refusal block_outline "is not the LEF size" --def "$cases/top.def" "${kit[@]}" \
  --lef "$scratch/block_tall.lef" --gds "$scratch/block.gds" --blackbox fakeregfile_128x64

"$python" - "$scratch/block.gds" "$scratch/block_edited.gds" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("INVx1_ASAP7_75t_R").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 100))
layout.write(sys.argv[2])
EOF
expect_refusal edited_library_cell "two different layouts" --def "$cases/top.def" "${kit[@]}" \
  --lef "$cases/block.lef" --gds "$scratch/block_edited.gds" --blackbox fakeregfile_128x64

sed '/u_block gds_test_block/d; s/^COMPONENTS 4/COMPONENTS 3/' "$cases/top.def" > "$scratch/top_without_block.def"
sed '/u_ram fakeregfile_128x64/d; s/^COMPONENTS 4/COMPONENTS 3/' "$cases/top.def" > "$scratch/top_without_ram.def"
expect_refusal unplaced_block "is not placed" --def "$scratch/top_without_block.def" "${kit[@]}" \
  --lef "$cases/block.lef" --gds "$scratch/block.gds" --blackbox fakeregfile_128x64

sed 's/^COMPONENTS 3 ;/COMPONENTS 4 ;\n    - u_ram fakeregfile_128x64 + FIXED ( 0 0 ) N ;/' "$cases/block.def" > "$scratch/block_ram.def"
merge --def "$scratch/block_ram.def" "${kit[@]}" --blackbox fakeregfile_128x64 --out "$scratch/block_ram.gds"
expect_refusal nested_master_without_layout "no layout in any GDS for: fakeregfile_128x64" \
  --def "$scratch/top_without_ram.def" "${kit[@]}" --lef "$cases/block.lef" --gds "$scratch/block_ram.gds"

echo "gds: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
