#!/usr/bin/env bash
# Protocol models
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
build=$root/build/murphi
threads=4
limit=300

mode=check
if [ "${1:-}" = "--faults" ]; then
  mode=faults
elif [ -n "${1:-}" ]; then
  echo "usage: $0 [--faults]" >&2
  exit 2
fi

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur not found (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build"

# Deadlock detection per model
declare -A deadlock=(
  [release_merge]=stuck
  [sorter_pipeline]=stuttering
)

# Faults, each with the check that its shortest counterexample trips. With
# several threads another check may fire first, which also counts as caught.
faults=(
  "release_merge FAULT_DONE_AT_ISSUE sort_done never past a word still to leave"
  "release_merge FAULT_GATED_CREDIT credits conserved"
  "release_merge FAULT_GATED_POINTERS deadlock"
  "release_merge FAULT_SHALLOW_FIFO word arrives at a full receive FIFO"
  "release_merge FAULT_MERGE_HEADS_ONLY merge output bin out of order"
  "sorter_pipeline FAULT_DONE_AT_ISSUE sort_done never past a word still to leave"
  "sorter_pipeline FAULT_NO_CLOSE_DELAY stored words lie in their own bin"
  "sorter_pipeline FAULT_EARLY_PAST_RING bin count cleared and counted in one cycle"
  "sorter_pipeline FAULT_NO_EMPTY_SKIP deadlock"
  "sorter_pipeline FAULT_LEAP_PAST_STOP drain pointer never passes closing"
)

# Generate, compile and run one model; leaves the log in $build/$tag.log
verify() {
  local model=$1 tag=$2 source=$3
  local log=$build/$tag.log

  rumur --quiet --threads "$threads" --deadlock-detection "${deadlock[$model]}" \
    --colour off --output "$build/$tag.c" "$source" || return 3
  cc -O2 -mcx16 -o "$build/$tag" "$build/$tag.c" -lpthread || return 3

  timeout "$limit" stdbuf -oL "$build/$tag" > "$log" 2>&1 &
  local pid=$! ticks=0 last
  while kill -0 "$pid" 2> /dev/null; do
    sleep 1
    ticks=$((ticks + 1))
    if [ $((ticks % 15)) -eq 0 ]; then
      last=$(grep -a 'states explored' "$log" | tail -n 1 | sed 's/^[[:space:]]*//; s/ with .*//')
      [ -n "$last" ] && echo "  $tag: $last"
    fi
  done
  wait "$pid"
}

summary() {
  grep -a -E 'states, .* rules fired' "$1" | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$//'
}

failed=0

# Check each model as specified
if [ "$mode" = check ]; then
  for model in release_merge sorter_pipeline; do
    echo "== $model"
    start=$SECONDS
    verify "$model" "$model" "$models/$model.m"
    rc=$?
    log=$build/$model.log
    if [ $rc -eq 124 ]; then
      echo "FAIL $model: time-out after ${limit} s"
      failed=1
    elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$log"; then
      echo "FAIL $model (exit $rc), see $log"
      grep -a -A2 -E 'error trace for|not hit' "$log" | head -n 8
      failed=1
    else
      echo "PASS $model: $(summary "$log"), $((SECONDS - start)) s wall"
    fi
  done
fi

# Check that each deliberate fault is caught
if [ "$mode" = faults ]; then
  for entry in "${faults[@]}"; do
    read -r model fault expect <<< "$entry"
    tag=${model}_${fault,,}
    echo "== $model with $fault"
    sed "s/^\([[:space:]]*$fault[[:space:]]*:[[:space:]]*\)false;/\1true;/" \
      "$models/$model.m" > "$build/$tag.m"
    if ! grep -q "$fault *: *true;" "$build/$tag.m"; then
      echo "FAIL $fault: switch not found in $model.m"
      failed=1
      continue
    fi
    verify "$model" "$tag" "$build/$tag.m"
    rc=$?
    log=$build/$tag.log
    if [ $rc -eq 124 ]; then
      echo "FAIL $fault: time-out after ${limit} s"
      failed=1
    elif grep -q -a 'error trace for' "$log"; then
      check=$(grep -a -A2 'error trace for' "$log" | sed -n '3{s/^[[:space:]]*//;s/^Assertion failed: .*: //;p}')
      note="expected"
      grep -q -a -F "$expect" <<< "$check" || note="expected: $expect"
      echo "PASS $fault caught by $check ($note, $(summary "$log"))"
    else
      echo "FAIL $fault not caught (exit $rc), see $log"
      failed=1
    fi
  done
fi

exit $failed
