#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
models=${MURPHI_MODELS:-$here}
out=${MURPHI_OUT:-$here/../../build/murphi}
limit=${MURPHI_TIME_LIMIT:-300}
threads=4

# TOOLS
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install -y rumur gcc coreutils)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

passed=0
failed=0
rows=()

# CONSTANT OVERRIDE
# Rewrites one constant line of a model copy and checks that exactly that line changed.
set_constant() {
  local file=$1 name=$2 value=$3
  sed -i -E "s/^(  $name: )[^;]*;/\1$value;/" "$file"
  if [ "$(grep -c -E "^  $name: $value;" "$file")" != 1 ]; then
    echo "cannot set $name in $file"
    return 1
  fi
}

# ONE RUN
# run NAME MODEL EXPECT [NAME=VALUE ...]; EXPECT is pass or the text of the expected error
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local work=$out/$name
  local result detail states rules seconds
  rm -rf "$work"
  mkdir -p "$work"

  result=FAIL
  detail=""
  states=-
  rules=-
  seconds=-
  if [ ! -f "$models/$model" ]; then
    detail="missing $models/$model"
  else
    cp "$models/$model" "$work/model.m"
    local setting ok=1
    for setting in "$@"; do
      set_constant "$work/model.m" "${setting%%=*}" "${setting#*=}" >>"$work/build.log" 2>&1 || ok=0
    done
    if [ $ok = 0 ]; then
      detail="constant override failed"
    elif ! rumur --threads $threads --deadlock-detection stuck -o "$work/model.c" "$work/model.m" \
        >>"$work/build.log" 2>&1; then
      detail="rumur failed, see $work/build.log"
    elif grep -q -i "warning" "$work/build.log"; then
      detail="rumur warning, see $work/build.log"
    elif ! cc -std=c11 -O2 -mcx16 -o "$work/verifier" "$work/model.c" -lpthread \
        >>"$work/build.log" 2>&1; then
      detail="compile failed, see $work/build.log"
    else
      timeout "$limit" "$work/verifier" >"$work/verifier.log" 2>&1
      local status=$?
      local summary
      summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$" "$work/verifier.log" | tail -1)
      if [ -n "$summary" ]; then
        states=$(echo "$summary" | awk '{print $1}')
        rules=$(echo "$summary" | awk '{print $3}')
        seconds=$(echo "$summary" | awk '{print $7}' | tr -d 's.')
      fi
      if [ $status = 124 ]; then
        detail="time limit of ${limit}s reached"
      elif [ -z "$summary" ] || [ "$states" = 0 ]; then
        detail="no state space summary or no states, see $work/verifier.log"
      elif [ "$expect" = pass ]; then
        if [ $status = 0 ] && grep -q "No error found." "$work/verifier.log"; then
          result=PASS
        else
          detail=$(grep -A2 "error trace for the error" "$work/verifier.log" | sed -n 3p | sed 's/^[[:space:]]*//')
          [ -n "$detail" ] || detail="exit status $status"
        fi
      else
        if [ $status != 0 ] && grep -A2 "error trace for the error" "$work/verifier.log" | grep -q -F "$expect"; then
          result="PASS (fails as expected)"
          detail=$expect
        elif [ $status = 0 ]; then
          detail="passed, but must fail with: $expect"
        else
          detail="failed otherwise than with: $expect"
        fi
      fi
    fi
  fi

  if [ "${result%% *}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  rows+=("$(printf '%-34s %-26s %10s %11s %6s  %s' "$name" "$result" "$states" "$rules" "$seconds" "$detail")")
  echo "${rows[-1]}"
}

# MODELS AND VARIANTS
printf '%-34s %-26s %10s %11s %6s  %s\n' run result states rules s detail
run protocol-two-channels protocol.m pass
run protocol-one-channel protocol.m pass CHANNELS=1 TAGS=2 QUEUE_DEPTH=2
run protocol-controller-keeps-commands protocol.m "completion for a tag that is not outstanding" \
  CONTROLLER_KEEPS_COMMANDS=true
run steering steering.m pass
run steering-prefix-from-r2 steering.m "no queue overflow" PREFIX_FROM_R2=true CHECK_DRAIN=false
run steering-prefix-from-r2-progress steering.m "pipeline drains" PREFIX_FROM_R2=true

# SUMMARY
printf '%s\n' "${rows[@]}" >"$out/summary.txt"
echo "logs in $out"
echo "$passed passed, $failed failed"
[ $failed = 0 ]
