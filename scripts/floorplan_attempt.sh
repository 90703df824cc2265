#!/usr/bin/env bash
# Usage: floorplan_attempt.sh NAME, for flow/attempts/NAME.patch
set -euo pipefail
name=$1
root=$(git rev-parse --show-toplevel)
patch=$root/flow/attempts/$name.patch
out=$root/build/attempts/$name
test -f "$patch" || { echo "floorplan attempt: no $patch"; exit 1; }

# COPY AND PATCH
# The attempt starts from the committed tree, in a copy whose build folder is its own.
rm -rf "$out"
mkdir -p "$out/tree" "$out/build"
git -C "$root" archive HEAD | tar -x -C "$out/tree"
patch -d "$out/tree" -p1 --quiet --forward < "$patch"
ln -s ../build "$out/tree/build"
make -C "$out/tree" build/hlb_top/4_groute.odb

# CONGESTION, PICTURE AND CUTS
kit=$PLATFORM_DIR/lef
cd "$out/tree"
${PYTHON:-python3} scripts/congestion_map.py --report build/hlb_top/congestion.rpt --def build/hlb_top/3_place.def \
  --lef build/hlb_chan/hlb_chan.lef --lef "$kit/fakeregfile_128x64.lef" --png "$out/congestion.png"
${PYTHON:-python3} scripts/cut_count.py --def build/hlb_top/3_place.def --sizes flow/hlb_top/sizes.tcl \
  --lef build/hlb_chan/hlb_chan.lef --lef "$kit/fakeregfile_128x64.lef" | tee "$out/cuts.txt"
LAYOUT_LEFS="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/fakeregfile_128x64.lef build/hlb_chan/hlb_chan.lef" \
  LAYOUT_DEF=build/hlb_top/3_place.def LAYOUT_PNG="$out/placed.png" LAYOUT_RESOLUTION=0.5 \
  QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit scripts/layout_image.tcl > "$out/image.log" 2>&1
grep -A12 "Final congestion report" build/hlb_top/groute.log | tee "$out/overflow.txt"
