# Sourced by the bad-input runs; they set scratch and status.

# Each case must exit non-zero and print FAIL for every expected rule and no other.
expect() {
  local name=$1 want=$2
  shift 2
  local got
  if "$@" > "$scratch/$name.out" 2>&1; then
    echo "BAD CASE FAIL $name: the script passed"
    tail -5 "$scratch/$name.out"
    status=1
    return
  fi
  got=$(sed -n 's/^FAIL \([a-z_0-9]*\):.*/\1/p' "$scratch/$name.out" | sort -u | tr '\n' ' ')
  want=$(printf '%s\n' $want | sort -u | tr '\n' ' ')
  if [ "$got" != "$want" ]; then
    echo "BAD CASE FAIL $name: failed [$got], expected [$want]"
    tail -5 "$scratch/$name.out"
    status=1
    return
  fi
  echo "BAD CASE PASS $name: failed $got"
}

# A passing control, so that a case fails for its fault and not for the harness.
expect_pass() {
  local name=$1
  shift
  if ! "$@" > "$scratch/$name.out" 2>&1; then
    echo "CONTROL FAIL $name"
    tail -5 "$scratch/$name.out"
    status=1
    return
  fi
  echo "CONTROL PASS $name"
}
