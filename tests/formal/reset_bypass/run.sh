#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
cd "$here"

# The bad case must fail on the output check, not on a stage check or a script error.
output_line=$(grep -n 'assert (rst_n_original == rst_n_mutant)' miter.sv | cut -d: -f1)
if [ -z "$output_line" ]; then
  echo "FAIL reset_bypass: no output assertion in miter.sv"
  exit 1
fi

run_task() {
  local task=$1
  timeout 600 sby -f -d "$work/$task" reset_bypass.sby "$task" > "$work/$task.out" 2>&1
  code=$?
  log=$work/$task/logfile.txt
  [ -f "$log" ] || log=$work/$task.out
  grep -E 'summary: (engine_0|successful|counterexample|  failed)|DONE' "$log" | sed "s/^.*\] /  $task: /"
}

# PROOFS
for task in equivalent equivalent_shared; do
  run_task $task
  if [ "$code" -eq 0 ] && grep -q 'successful proof by k-induction' "$log" \
      && grep -q 'DONE (PASS, rc=0)' "$log" && ! grep -q 'Warning' "$log"; then
    echo "PASS reset_bypass $task: test_mode stuck at 0 at u_select_inv.A gives the same rst_n"
  else
    echo "FAIL reset_bypass $task: sby exit $code, no clean proof"
    tail -20 "$work/$task.out"
    status=1
  fi
done

# BAD CASES
for task in stuck_high stuck_high_shared; do
  run_task $task
  if [ "$code" -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' "$log" \
      && grep -q 'counterexample trace \[basecase\]' "$log" \
      && grep -q "failed assertion .* at miter\.sv:$output_line\." "$log"; then
    echo "BAD CASE PASS reset_bypass $task: counterexample on rst_n as expected"
  else
    echo "BAD CASE FAIL reset_bypass $task: sby exit $code, expected a counterexample on rst_n"
    tail -20 "$work/$task.out"
    status=1
  fi
done

exit $status
