#!/usr/bin/env bash
# Protocol model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/murphi"
limit=300
threads=4
mkdir -p "$work"

failures=0

# Generate, compile and check one model file
check() {
  local name=$1 source=$2 expect=$3
  local log="$work/$name.log"
  echo "[$name] generating verifier"
  if ! rumur --quiet --threads "$threads" --output "$work/$name.c" "$source"; then
    echo "[$name] FAIL: generation failed"
    return 1
  fi
  echo "[$name] compiling"
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "[$name] FAIL: compilation failed"
    return 1
  fi
  echo "[$name] checking (limit ${limit} s)"
  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "[$name] FAIL: time limit reached after ${seconds} s"
    return 1
  fi
  local found
  found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if grep -q 'No error found' "$log"; then
    if [ "$expect" = pass ]; then
      echo "[$name] PASS: no error found, ${states:-state count missing}, ${seconds} s"
      return 0
    fi
    echo "[$name] FAIL: expected a counterexample but none was found, ${states}, ${seconds} s"
    return 1
  fi
  if [ -n "$found" ]; then
    if [ "$expect" = fail ]; then
      echo "[$name] PASS: counterexample as expected ($found), ${states}, ${seconds} s"
      return 0
    fi
    echo "[$name] FAIL: $found, ${states}, ${seconds} s, trace in $log"
    return 1
  fi
  echo "[$name] FAIL: verifier exited with status $status and no result, see $log"
  return 1
}

# Copy a model with one rule switched off
variant() {
  local model=$1 name=$2
  shift 2
  local copy="$work/${model}_no_${name}.m"
  cp "$here/$model.m" "$copy"
  for edit in "$@"; do
    sed -i "$edit" "$copy"
  done
  echo "$copy"
}

# Check the models
for model in messages pipeline; do
  check "$model" "$here/$model.m" pass || failures=$((failures + 1))
done

# Check that each rule is needed
if [ "${1:-}" = "--variants" ]; then
  check messages_no_same_line "$(variant messages same_line 's/SAME_LINE_RULE: true/SAME_LINE_RULE: false/')" fail \
    || failures=$((failures + 1))
  check messages_no_tag_live "$(variant messages tag_live 's/TAG_LIVE_FOR_REWRITE: true/TAG_LIVE_FOR_REWRITE: false/')" fail \
    || failures=$((failures + 1))
  check messages_no_lookup_hold "$(variant messages lookup_hold 's/LOOKUP_HOLD: true/LOOKUP_HOLD: false/')" fail \
    || failures=$((failures + 1))
  check pipeline_no_same_line "$(variant pipeline same_line 's/SAME_LINE_RULE: true/SAME_LINE_RULE: false/')" fail \
    || failures=$((failures + 1))
  check pipeline_no_draining "$(variant pipeline draining 's/DRAINING_STATE: true/DRAINING_STATE: false/')" fail \
    || failures=$((failures + 1))

  # A third snoop is needed to keep the skid occupied while the CAM fills.
  check pipeline_no_lookup_hold "$(variant pipeline lookup_hold 's/LOOKUP_HOLD: true/LOOKUP_HOLD: false/' \
    's/SNOOP_COUNT: 2/SNOOP_COUNT: 3/' 's/WORD_COUNT: 4/WORD_COUNT: 5/')" fail \
    || failures=$((failures + 1))

  # The walk hold on lookups is not needed for correctness, so this variant passes.
  check pipeline_no_walk_hold "$(variant pipeline walk_hold 's/WALK_HOLD: true/WALK_HOLD: false/')" pass \
    || failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
