#!/bin/bash
# Murphi models of the packet tracker and the context pipeline

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${BUILD_DIR:-$root/build}/model
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

# With --literal, also run each rule at its first, literal reading, which the model must reject.
literal=0
[ "${1:-}" = "--literal" ] && literal=1

command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
mkdir -p "$out"
failures=0

# Print the first error of a verifier log.
reason() {
  grep -v '^[[:space:]]*$' "$1" | grep -A1 "error trace for\|violated" | grep -v "error trace for" | head -1 \
    | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //'
}

# Generate, compile and run one configuration; expect "pass" or "fail".
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "$here/$model" "$source"
  for edit in "$@"; do
    local from=${edit%%/*} to=${edit#*/}
    grep -q "^  $from;" "$source" || { echo "model $name: no line '$from' to change"; failures=$((failures + 1)); return; }
    sed -i "s/^  $from;/  $to;/" "$source"
  done

  echo "model $name: generating"
  rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$source" \
    > "$out/$name.rumur.log" 2>&1 \
    || { echo "model $name: rumur failed"; cat "$out/$name.rumur.log"; failures=$((failures + 1)); return; }
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    || { echo "model $name: gcc failed"; failures=$((failures + 1)); return; }

  echo "model $name: checking (limit ${limit} s)"
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local states
  states=$(grep -v '^[[:space:]]*$' "$out/$name.log" | grep -A1 "State Space Explored" | tail -1 \
    | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "model $name: TIMEOUT after ${limit} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: pass, $states"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q "error trace\|violated" "$out/$name.log"; then
    echo "model $name: fails as expected: $(reason "$out/$name.log")"
  else
    echo "model $name: FAIL (see $out/$name.log)"
    reason "$out/$name.log"
    failures=$((failures + 1))
  fi
}

check tracker_one_block tracker.m pass
check tracker_two_blocks tracker.m pass "BLOCKS: 1/BLOCKS: 2"
check context_pipeline context_pipeline.m pass

if [ $literal -eq 1 ]; then
  check tracker_request_single tracker.m fail "REQUEST_RULE: 1/REQUEST_RULE: 0"
  check tracker_no_trailer_gap tracker.m fail "TRAILER_GAP: 1/TRAILER_GAP: 0"
  check tracker_bypass_any tracker.m fail "BYPASS_RULE: 1/BYPASS_RULE: 0"
  check tracker_closed_after_trailer tracker.m fail "AFTER_TRAILER: 1/AFTER_TRAILER: 0"
  check pipeline_bypass_in_order context_pipeline.m fail "SAME_STREAM_BYPASS: 1/SAME_STREAM_BYPASS: 0"
  check pipeline_restore_high context_pipeline.m fail "RESTORE_AT_LOW: 1/RESTORE_AT_LOW: 0"
  check pipeline_restore_gap_two context_pipeline.m fail "RESTORE_GAP: 3/RESTORE_GAP: 2"
fi

if [ $failures -ne 0 ]; then
  echo "models: $failures failed"
  exit 1
fi
echo "models: all passed"
