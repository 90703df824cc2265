#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
layout=${LAYOUT:?LAYOUT names the layout tool, as the make rule stage-cells-bad sets it}
status=0

source "$root/tests/bad_cases.sh"

# A NETLIST AND TWO STAGES
# Two flops and a gate; the floorplan adds a tap and a scan mux, the tree stage a clock buffer, a
# hold buffer on a scan input, a hold buffer on D and a port buffer, and resizes the gate.
cat > "$scratch/synth.v" <<'EOF'
module block (clk, a, y);
  input clk;
  input a;
  output y;
  DFFHQNx1_ASAP7_75t_R \state[0]  (
    .CLK(clk), .D(a), .QN(n1));
  DFFHQNx1_ASAP7_75t_R \state[1]  (
    .CLK(clk), .D(n2), .QN(y));
  NAND2xp5_ASAP7_75t_R _101_ (
    .A(n1), .B(a), .Y(n2));
endmodule
EOF
tab=$'\t'
cat > "$scratch/floorplan.tsv" <<EOF
# block floorplan.odb
state\\[0\\]${tab}SDFHx1_ASAP7_75t_R${tab}_101_/A state\\[1\\]/SI
state\\[1\\]${tab}SDFHx1_ASAP7_75t_R${tab}port:y
_101_${tab}NAND2xp5_ASAP7_75t_R${tab}state\\[1\\]/D
TAP_0${tab}TAPCELL_ASAP7_75t_R${tab}
u_reset_scan_mux${tab}AO22x1_ASAP7_75t_R${tab}state\\[0\\]/D
EOF
cat > "$scratch/tree.tsv" <<EOF
# block tree.odb
state\\[0\\]${tab}SDFHx1_ASAP7_75t_R${tab}_101_/A hold7/A
state\\[1\\]${tab}SDFHx1_ASAP7_75t_R${tab}output9/A
_101_${tab}NAND2x1_ASAP7_75t_R${tab}hold8/A
TAP_0${tab}TAPCELL_ASAP7_75t_R${tab}
u_reset_scan_mux${tab}AO22x1_ASAP7_75t_R${tab}state\\[0\\]/D
clkbuf_0_clk${tab}BUFx16f_ASAP7_75t_L${tab}state\\[0\\]/CLK state\\[1\\]/CLK
hold7${tab}BUFx2_ASAP7_75t_R${tab}state\\[1\\]/SI
hold8${tab}BUFx2_ASAP7_75t_R${tab}state\\[1\\]/D
output9${tab}BUFx2_ASAP7_75t_R${tab}port:y
EOF
classify() {
  python3 scripts/stage_cells.py --csv "$scratch/cells.csv" --source test "$@"
}

# CONTROL
expect_pass committed_rules classify --level block="$scratch/synth.v" floorplan="$scratch/floorplan.tsv" tree="$scratch/tree.tsv"
want="block,tree,netlist,0,0,1,3 block,tree,hold_functional,1,0,0,1 block,tree,hold_scan,1,0,0,1 block,tree,clock,1,0,0,1 block,tree,port_buffer,1,0,0,1"
for row in $want; do
  if ! grep -qx "$row" "$scratch/cells.csv"; then
    echo "CONTROL FAIL committed_rules: no row $row"
    status=1
  fi
done

# BAD INPUTS
{ cat "$scratch/tree.tsv"; printf 'spare12%sBUFx2_ASAP7_75t_R%s\n' "$tab" "$tab"; } > "$scratch/unknown.tsv"
expect unknown_cell "classes" \
  classify --level block="$scratch/synth.v" floorplan="$scratch/floorplan.tsv" tree="$scratch/unknown.tsv"
{ cat "$scratch/tree.tsv"; echo "hold10 BUFx2_ASAP7_75t_R"; } > "$scratch/spaces.tsv"
expect unparsed_line "inputs" \
  classify --level block="$scratch/synth.v" floorplan="$scratch/floorplan.tsv" tree="$scratch/spaces.tsv"
tail -n +2 "$scratch/tree.tsv" > "$scratch/headless.tsv"
expect no_header "inputs" \
  classify --level block="$scratch/synth.v" floorplan="$scratch/floorplan.tsv" tree="$scratch/headless.tsv"
sed '1s/block/other/' "$scratch/tree.tsv" > "$scratch/other.tsv"
expect other_design "inputs" \
  classify --level block="$scratch/synth.v" floorplan="$scratch/floorplan.tsv" tree="$scratch/other.tsv"
expect missing_dump "inputs" \
  classify --level block="$scratch/synth.v" floorplan="$scratch/floorplan.tsv" tree="$scratch/missing.tsv"
grep -v '^_101_' "$scratch/floorplan.tsv" > "$scratch/lost.tsv"
expect lost_netlist_cell "inputs" \
  classify --level block="$scratch/synth.v" floorplan="$scratch/lost.tsv" tree="$scratch/tree.tsv"

# DATABASE READER
echo "not a database" > "$scratch/text.odb"
expect unreadable_database "stage_cells" \
  env STAGE_DB="$scratch/text.odb" STAGE_OUT="$scratch/text.tsv" "$layout" -threads 1 -exit scripts/stage_cells.tcl
expect missing_database "stage_cells" \
  env STAGE_DB="$scratch/missing.odb" STAGE_OUT="$scratch/missing.tsv" "$layout" -threads 1 -exit scripts/stage_cells.tcl

# EXTRACTION COMPARISON
printf 'endpoint,setup_signoff,hold_signoff,setup_own,hold_own\n"a/D",10.0,5.0,12.0,6.0\n' > "$scratch/slacks.csv"
expect_pass compare_control python3 scripts/extraction_compare.py one="$scratch/slacks.csv"
printf 'endpoint,setup_signoff,hold_signoff\n"a/D",10.0,5.0\n' > "$scratch/columns.csv"
expect compare_columns "extraction_compare" python3 scripts/extraction_compare.py one="$scratch/columns.csv"
printf 'endpoint,setup_signoff,hold_signoff,setup_own,hold_own\n"a/D",10.0,five,12.0,6.0\n' > "$scratch/word.csv"
expect compare_word "extraction_compare" python3 scripts/extraction_compare.py one="$scratch/word.csv"
expect compare_missing "extraction_compare" python3 scripts/extraction_compare.py one="$scratch/missing.csv"

exit $status
