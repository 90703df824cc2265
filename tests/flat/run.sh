#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
layout=${FLAT:?FLAT names the timer, as the make rule flat-bad sets it}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
status=0

source "$root/tests/bad_cases.sh"

# NETLISTS
# Four copies of a one-flop partition under a top; only reading and linking are reached.
cat > "$scratch/chan.v" <<'EOF'
module hlb_chan (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R state (.CLK(clk_core), .D(d), .QN(q));
endmodule
EOF
cat > "$scratch/top.v" <<'EOF'
module hlb_top (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire [2:0] link;
  hlb_chan u_chan0 (.clk_core(clk_core), .d(d), .q(link[0]));
  hlb_chan u_chan1 (.clk_core(clk_core), .d(link[0]), .q(link[1]));
  hlb_chan u_chan2 (.clk_core(clk_core), .d(link[1]), .q(link[2]));
  hlb_chan u_chan3 (.clk_core(clk_core), .d(link[2]), .q(q));
endmodule
EOF
sed 's/DFFHQNx1_ASAP7_75t_R/DFFHQNx9_ASAP7_75t_R/' "$scratch/chan.v" > "$scratch/chan_unknown_cell.v"
head -n 4 "$scratch/chan.v" > "$scratch/chan_cut.v"

session() {
  env TIMING_LEVEL=flat TIMING_CORNER=slow TIMING_MODE=func TIMING_OUT="$scratch/out" \
    TOP_NETLIST="$scratch/top.v" CHAN_NETLIST="$scratch/chan.v" \
    TOP_SPEF="$scratch/top.spef" CHAN_SPEF="$scratch/chan.spef" "$@"
}

# FLAT TIMING
expect timing_missing_spef "inputs" \
  session "$layout" -threads 1 -exit scripts/flat_timing.tcl
expect timing_unknown_cell "inputs" \
  session CHAN_NETLIST="$scratch/chan_unknown_cell.v" "$layout" -threads 1 -exit scripts/flat_timing.tcl
expect timing_missing_corner "inputs" \
  session TIMING_CORNER=typical "$layout" -threads 1 -exit scripts/flat_timing.tcl

# CLOCK TREE REPORT
expect tree_cut_netlist "inputs" \
  session CHAN_NETLIST="$scratch/chan_cut.v" "$layout" -threads 1 -exit scripts/clock_tree_report.tcl
expect tree_missing_spef "inputs" \
  session TIMING_LEVEL=hlb_chan "$layout" -threads 1 -exit scripts/clock_tree_report.tcl

# CROSSING PAIRS
# A small flat design whose status register has three core registers behind it. The late one's clock
# misses clk_div4 by more than the limit, but its path is the worst for neither setup nor hold.
crossing() {
  local case=$1
  shift
  python3 tests/flat/crossing_case.py --out "$scratch/$case" "$@"
  mkdir -p "$scratch/$case/out"
}
tree_session() {
  local folder=$1
  env TIMING_LEVEL=flat TIMING_CORNER=slow TIMING_MODE=func TIMING_OUT="$folder/out" \
    TOP_NETLIST="$folder/top.v" CHAN_NETLIST="$folder/chan.v" TOP_SPEF="$folder/top.spef" CHAN_SPEF="$folder/chan.spef" \
    FLAT_TOP_SDC="$folder/top.sdc" FLAT_CHAN_SDC="$folder/chan.sdc" "$layout" -threads 1 -exit scripts/clock_tree_report.tcl
}
crossing crossing_even
expect_pass tree_crossing_even tree_session "$scratch/crossing_even"
# The top's input counts from the top's own register, not from the one nearest the whole block's mean
if grep -q '^flat reference clk_core: request/CLK ' "$scratch/tree_crossing_even.out"; then
  echo "CHECK PASS tree_crossing_even: the top's ports count from the top's register"
else
  echo "CHECK FAIL tree_crossing_even: the top's ports do not count from the top's register"
  grep '^flat reference' "$scratch/tree_crossing_even.out"
  status=1
fi
crossing crossing_late_launch --late-stages 2
expect tree_crossing_late_launch "crossing_clk_core_clk_div4" tree_session "$scratch/crossing_late_launch"

# PARASITICS
expect parasitics_missing_def "parasitics" \
  env LEVEL=hlb_chan DEF="$scratch/missing.def" PARASITICS=extract OUT_NETLIST="$scratch/own/chan.v" \
  OUT_SPEF="$scratch/own/chan.spef" "$layout" -threads 1 -exit scripts/level_parasitics.tcl

# FLAT CONSTRAINTS
# The generator alone, on the committed constraints of both modes and on broken copies of each level's.
cat > "$scratch/constraints.tcl" <<'EOF'
proc stop_session {rule text} {
  puts "FAIL $rule: $text"
  exit 1
}
set timing_mode $::env(FLAT_MODE)
set constraint_mode $::env(FLAT_MODE)
set timing_out $::env(TIMING_OUT)
source scripts/flat_constraints.tcl
puts "wrote $sdc"
EOF
top_sdc=constraints/hlb_top_func.sdc
awk '/^# PARTITION VIEWS ON DIVIDED CLOCKS$/ { print "# PARTITION VIEWS"; next } { print }' "$top_sdc" \
  > "$scratch/renamed_section.sdc"
sed 's/u_chan\*\/ctl_clk_div4\]/u_chan*\/ctl_clk_div8]/' "$top_sdc" > "$scratch/partition_pin.sdc"
{ cat "$top_sdc"; echo "set_clock_latency -source 100 [get_clocks clk_div2]"; } > "$scratch/latency.sdc"
{ cat "$top_sdc"; echo "set_input_delay -clock clk_core [mean_clock_arrival clk_core] [get_ports rq0_req_valid]"; } \
  > "$scratch/mean_arrival.sdc"
{ cat "$top_sdc"; echo "set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]"; } \
  > "$scratch/clock_exception.sdc"
awk '/^# CONFIGURATION CROSSINGS$/ { exit } { print }' constraints/hlb_chan_func.sdc > "$scratch/chan_no_crossings.sdc"
mkdir -p "$scratch/out"
for mode in func shift; do
  expect_pass constraints_committed_$mode \
    env FLAT_MODE=$mode TIMING_OUT="$scratch/out" "$layout" -threads 1 -exit "$scratch/constraints.tcl"
done
# The partition's handshakes keep their exceptions in the flat constraints
if grep -qx 'set_false_path -hold -from $div2_registers -to $cfg_registers' "$scratch/out/flat_func.sdc"; then
  echo "CHECK PASS constraints_partition_crossings: the flat constraints hold the partition's crossings"
else
  echo "CHECK FAIL constraints_partition_crossings: the partition's crossings are missing from the flat constraints"
  status=1
fi
for case in renamed_section partition_pin latency mean_arrival clock_exception; do
  expect "constraints_$case" "inputs" \
    env FLAT_MODE=func TIMING_OUT="$scratch/out" FLAT_TOP_SDC="$scratch/$case.sdc" "$layout" -threads 1 -exit "$scratch/constraints.tcl"
done
expect constraints_chan_no_crossings "inputs" \
  env FLAT_MODE=func TIMING_OUT="$scratch/out" FLAT_CHAN_SDC="$scratch/chan_no_crossings.sdc" "$layout" -threads 1 \
  -exit "$scratch/constraints.tcl"

# CLOCK-PAIR TABLE
# Session tables with every expected check at 10 ps, then one fault each.
python3 - "$scratch/sessions" <<'EOF'
import sys
from pathlib import Path
sys.path.insert(0, "scripts")
import clock_pairs

folder = Path(sys.argv[1])
folder.mkdir()
for mode in clock_pairs.MODES:
    for corner in clock_pairs.CORNERS:
        rows = [f"{launch},{capture},{check},10.0,{check},start/CLK,end/D"
                for launch, capture, check in sorted(clock_pairs.expected_checks(mode))]
        text = [f"# mode {mode}, corner {corner}, clocks propagated", ",".join(clock_pairs.SESSION_COLUMNS)]
        (folder / f"pairs_{mode}_{corner}.csv").write_text("\n".join(text + rows + ["# end"]) + "\n")
EOF
pairs() {
  python3 scripts/clock_pairs.py --sessions "$1" --table "$scratch/clock_pairs.csv" --source "test sessions" "${@:2}"
}
variant() {
  rm -rf "$scratch/$1"
  cp -r "$scratch/sessions" "$scratch/$1"
}
expect_pass pairs_control pairs "$scratch/sessions"

variant missing_corner
rm "$scratch/missing_corner/pairs_shift_fast.csv"
expect pairs_missing_corner "inputs pairs" pairs "$scratch/missing_corner"

variant unfinished
sed -i '/^# end$/d' "$scratch/unfinished/pairs_func_slow.csv"
expect pairs_unfinished "inputs pairs" pairs "$scratch/unfinished"

variant unconstrained
sed -i '/^clk_div2,clk_core,hold,/d' "$scratch/unconstrained/pairs_func_fast.csv"
expect pairs_unconstrained "pairs" pairs "$scratch/unconstrained"

variant lost_exception
sed -i '$i clk_cfg,clk_core,hold,10.0,hold,start/CLK,end/D' "$scratch/lost_exception/pairs_func_slow.csv"
expect pairs_lost_exception "pairs" pairs "$scratch/lost_exception"

variant port_crossing
sed -i 's|^clk_cfg,clk_core,setup,10.0,setup,start/CLK,end/D$|clk_cfg,clk_core,setup,10.0,setup,start/CLK,scan_out[35]|' \
  "$scratch/port_crossing/pairs_shift_slow.csv"
expect pairs_port_crossing "crossings" pairs "$scratch/port_crossing"

variant hold_miss
sed -i 's/^clk_core,clk_core,hold,10.0,/clk_core,clk_core,hold,-3.5,/' "$scratch/hold_miss/pairs_func_fast.csv"
expect pairs_hold_miss "hold_func_fast" pairs "$scratch/hold_miss"
echo "hlb_top_flat_hold_func_fast  hold at the fast corner is not repaired yet" > "$scratch/pending"
expect_pass pairs_hold_miss_open pairs "$scratch/hold_miss" --pending "$scratch/pending"
expect pairs_open_but_passing "hold_func_fast" pairs "$scratch/sessions" --pending "$scratch/pending"

variant capture_hold_miss
sed -i 's/^clk_core,clk_core,hold,10.0,/clk_core,clk_core,hold,-2.0,/' "$scratch/capture_hold_miss/pairs_capture_slow.csv"
expect pairs_capture_hold_miss "hold_capture_slow" pairs "$scratch/capture_hold_miss"

variant garbled
sed -i 's/^clk_core,clk_div2,setup,10.0,/clk_core,clk_div2,setup,ten,/' "$scratch/garbled/pairs_func_slow.csv"
expect pairs_garbled "inputs pairs" pairs "$scratch/garbled"

exit $status
