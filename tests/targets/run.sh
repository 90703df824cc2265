#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

# A case gives the exit status, the rules that fail and the rules that stay open, and writes nothing to stderr.
expect() {
  local name=$1 code=$2 fails=$3 opens=$4 script=$5
  shift 5
  local got_code got_fails got_opens
  python3 "$root/scripts/$script" "$@" > "$scratch/$name.out" 2> "$scratch/$name.err"
  got_code=$?
  got_fails=$(sed -n 's/^FAIL \([a-z_0-9]*\):.*/\1/p' "$scratch/$name.out" | sort | tr '\n' ' ')
  got_opens=$(sed -n 's/^OPEN \([a-z_0-9]*\):.*/\1/p' "$scratch/$name.out" | sort | tr '\n' ' ')
  fails=$(printf '%s\n' $fails | sed '/^$/d' | sort | tr '\n' ' ')
  opens=$(printf '%s\n' $opens | sed '/^$/d' | sort | tr '\n' ' ')
  if [ "$got_code" != "$code" ] || [ "$got_fails" != "$fails" ] || [ "$got_opens" != "$opens" ] \
      || [ -s "$scratch/$name.err" ]; then
    echo "TARGET CASE FAIL $name: exit $got_code, failed [$got_fails], open [$got_opens];" \
      "expected exit $code, failed [$fails], open [$opens]"
    cat "$scratch/$name.out" "$scratch/$name.err"
    status=1
    return
  fi
  echo "TARGET CASE PASS $name: exit $got_code, failed [$got_fails], open [$got_opens]"
}

# SLVT SHARE
lef=$scratch/cells.lef
{
  printf 'VERSION 5.8 ;\nSITE unit\n  CLASS CORE ;\n  SIZE 0.054 BY 0.27 ;\nEND unit\n'
  for entry in INVx1_ASAP7_75t_R:CORE INVx1_ASAP7_75t_L:CORE INVx1_ASAP7_75t_SL:CORE INVx1_ASAP7_75t_X:CORE \
      "DECAPx1_ASAP7_75t_SL:CORE SPACER" "FILLERxp5_ASAP7_75t_SL:CORE SPACER" \
      "TAPCELL_ASAP7_75t_SL:CORE WELLTAP" hlb_chan:BLOCK fakeregfile_128x64:BLOCK; do
    printf 'MACRO %s\n  CLASS %s ;\n  SIZE 0.216 BY 0.27 ;\nEND %s\n' "${entry%%:*}" "${entry#*:}" "${entry%%:*}"
  done
  printf 'END LIBRARY\n'
} > "$lef"

# layout FILE DESIGN MASTER=COUNT ...
layout() {
  local path=$1 design=$2 entry master number k total=0
  shift 2
  for entry in "$@"; do
    total=$((total + ${entry#*=}))
  done
  {
    printf 'VERSION 5.8 ;\nDESIGN %s ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 10000 ) ;\n' "$design"
    printf 'COMPONENTS %d ;\n' "$total"
    for entry in "$@"; do
      master=${entry%=*}
      number=${entry#*=}
      for ((k = 0; k < number; k++)); do
        printf '    - %s_%d %s + PLACED ( %d 0 ) N ;\n' "$master" "$k" "$master" $((k * 216))
      done
    done
    printf 'END COMPONENTS\nPINS 0 ;\nEND PINS\nEND DESIGN\n'
  } > "$path"
}

physical="DECAPx1_ASAP7_75t_SL=5 FILLERxp5_ASAP7_75t_SL=3 TAPCELL_ASAP7_75t_SL=2"
partitions="hlb_chan=4 fakeregfile_128x64=2"
# 3 of 10 partition cells and 1 of 10 top cells: 13 of 50 in the block.
layout "$scratch/chan.def" hlb_chan INVx1_ASAP7_75t_R=6 INVx1_ASAP7_75t_L=1 INVx1_ASAP7_75t_SL=3 $physical
layout "$scratch/top.def" hlb_top INVx1_ASAP7_75t_R=9 INVx1_ASAP7_75t_SL=1 $partitions $physical
# 4 of 10 in the partition: 17 of 50 in the block.
layout "$scratch/chan_over.def" hlb_chan INVx1_ASAP7_75t_R=6 INVx1_ASAP7_75t_SL=4
# 4 of 10 in the top: 16 of 50 in the block, exactly the limit.
layout "$scratch/top_over.def" hlb_top INVx1_ASAP7_75t_R=6 INVx1_ASAP7_75t_SL=4 $partitions
layout "$scratch/top_alone.def" hlb_top INVx1_ASAP7_75t_R=9 INVx1_ASAP7_75t_SL=1
layout "$scratch/chan_odd.def" hlb_chan INVx1_ASAP7_75t_R=6 INVx1_ASAP7_75t_X=1
layout "$scratch/chan_foreign.def" hlb_chan INVx1_ASAP7_75t_R=6 BUFx2_ASAP7_75t_R=1
sed '/^END COMPONENTS/d' "$scratch/chan.def" > "$scratch/chan_cut.def"
printf 'block_slvt_share  open\nhlb_chan_slvt_share  open\n' > "$scratch/slvt.pending"
printf 'hlb_top_slvt_share  open\n' > "$scratch/slvt_met.pending"

slvt() {
  local chan=$1 top=$2
  shift 2
  echo --chan-def "$scratch/$chan.def" --top-def "$scratch/$top.def" --lef "$lef" "$@"
}
expect slvt_met 0 "" "" slvt_share.py $(slvt chan top)
expect slvt_partition_over 1 "hlb_chan_slvt_share block_slvt_share" "" slvt_share.py $(slvt chan_over top)
expect slvt_top_over 1 "hlb_top_slvt_share" "" slvt_share.py $(slvt chan top_over)
expect slvt_open 0 "" "hlb_chan_slvt_share block_slvt_share" slvt_share.py \
  $(slvt chan_over top --pending "$scratch/slvt.pending")
expect slvt_open_met 1 "hlb_top_slvt_share" "" slvt_share.py $(slvt chan top --pending "$scratch/slvt_met.pending")
expect slvt_no_partitions 1 "inputs" "" slvt_share.py $(slvt chan top_alone)
expect slvt_unknown_threshold 1 "inputs" "" slvt_share.py $(slvt chan_odd top)
expect slvt_unknown_master 1 "inputs" "" slvt_share.py $(slvt chan_foreign top)
expect slvt_missing_def 1 "inputs" "" slvt_share.py $(slvt missing top)
expect slvt_levels_swapped 1 "inputs" "" slvt_share.py $(slvt top chan)
expect slvt_cut_def 1 "inputs" "" slvt_share.py $(slvt chan_cut top)
expect slvt_missing_pending 1 "inputs" "" slvt_share.py $(slvt chan top --pending "$scratch/missing.pending")

# IR DROP
# report FILE LEVEL VDD_PCT VDD_MV VSS_PCT VSS_MV [CHANGE]: a sign-off report with the ir check of a 700 mV supply
report() {
  python3 - "$@" <<'PYTHON'
import json
import sys

path, level = sys.argv[1:3]
vdd_pct, vdd_mv, vss_pct, vss_mv = (float(value) for value in sys.argv[3:7])
change = sys.argv[7] if len(sys.argv) > 7 else ""
items = [{"name": f"drop/{net}", "status": "pass" if pct <= 1.5 else "fail",
          "text": f"{pct:.5g} % (at most 1.5), {mv:.3g} mV at u_cell_{net} (10.5, 20.25)"}
         for net, pct, mv in (("VDD", vdd_pct, vdd_mv), ("VSS", vss_pct, vss_mv))]
figures = {"ir_drop_pct": {"value": max(vdd_pct, vss_pct), "recorded": False, "scale": None},
           "ir_drop_mv": {"value": max(vdd_mv, vss_mv), "recorded": False, "scale": None}}
ir = {"status": "pass" if max(vdd_pct, vss_pct) <= 1.5 else "fail", "seconds": 60.0,
      "items": items, "figures": figures, "notes": []}
report = {"version": "1.6d", "name": level, "top": level, "verdict": "FAIL", "release": False,
          "not_run": [], "figures": {}, "checks": {"ir": ir}, "inputs": {}}
if change == "no_ir":
    del report["checks"]["ir"]
    report["not_run"] = ["ir"]
elif change == "no_vss":
    del items[1]
elif change == "error":
    items[0].update(status="error", text="VDD is not in one piece; see the check grid")
elif change == "garbled":
    items[1]["text"] = "about one percent"
elif change == "no_figure":
    del figures["ir_drop_mv"]
elif change == "figure_off":
    figures["ir_drop_pct"]["value"] += 0.5
elif change == "extra_rail":
    items.append({"name": "drop/VDDL", "status": "pass", "text": "0.2 % (at most 1.5), 1.4 mV at u_cell (1, 2)"})
with open(path, "w") as stream:
    if change == "not_json":
        stream.write(json.dumps(report)[:200])
    else:
        json.dump(report, stream)
PYTHON
}

report "$scratch/chan.json" hlb_chan 0.8 5.6 0.7 4.9
report "$scratch/top.json" hlb_top 1.0 7.0 0.9 6.3
report "$scratch/top_over.json" hlb_top 2.4 16.8 0.9 6.3
report "$scratch/top_other_supply.json" hlb_top 1.0 7.7 0.9 6.93
for change in no_ir no_vss error garbled no_figure figure_off extra_rail not_json; do
  report "$scratch/chan_$change.json" hlb_chan 0.8 5.6 0.7 4.9 $change
done
printf 'block_ir_drop_vdd  open\n' > "$scratch/ir.pending"
printf 'block_ir_drop_vss  open\n' > "$scratch/ir_met.pending"

ir() {
  local chan=$1 top=$2
  shift 2
  echo --chan-report "$scratch/$chan.json" --top-report "$scratch/$top.json" "$@"
}
expect ir_met 0 "" "" ir_sum.py $(ir chan top)
expect ir_over 1 "block_ir_drop_vdd" "" ir_sum.py $(ir chan top_over)
expect ir_open 0 "" "block_ir_drop_vdd" ir_sum.py $(ir chan top_over --pending "$scratch/ir.pending")
expect ir_open_met 1 "block_ir_drop_vss" "" ir_sum.py $(ir chan top --pending "$scratch/ir_met.pending")
expect ir_other_supply 1 "block_ir_drop_vdd block_ir_drop_vss" "" ir_sum.py \
  $(ir chan top_other_supply --pending "$scratch/ir.pending")
expect ir_missing_report 1 "inputs" "" ir_sum.py $(ir missing top)
expect ir_levels_swapped 1 "inputs" "" ir_sum.py $(ir top chan)
for change in no_ir no_vss error garbled no_figure figure_off extra_rail not_json; do
  expect ir_$change 1 "inputs" "" ir_sum.py $(ir chan_$change top)
done

# CUT COUNT
# Figures only, but a layout it cannot read must stop it.
python3 "$root/scripts/cut_count.py" --def "$scratch/chan.def" --sizes "$root/flow/hlb_top/sizes.tcl" \
  --lef "$lef" > "$scratch/cut_no_nets.out" 2>&1
if [ $? -eq 0 ]; then
  echo "TARGET CASE FAIL cut_no_nets: exit 0 on a layout without nets"
  status=1
else
  echo "TARGET CASE PASS cut_no_nets: $(tail -1 "$scratch/cut_no_nets.out")"
fi

exit $status
