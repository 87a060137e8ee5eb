#!/usr/bin/env bash
# Usage: model/murphi/run_models.sh [build folder]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/murphi}
limit=300
threads=2
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt package rumur, and a C compiler)" >&2
    exit 2
  fi
done

failures=0

# Build and run one model, and compare its outcome with the expected one
check() {
  local name=$1 source=$2 expect=$3
  local log=$out/$name.log
  local rc=0

  rumur --threads "$threads" --pack-state off --deadlock-detection stuck \
    --output "$out/$name.c" "$source"
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$log" 2>&1 || rc=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//' || true)

  if [ "$rc" -eq 124 ]; then
    echo "FAIL: $name did not finish in $limit s"
    failures=$((failures + 1))
    return
  fi

  if [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$states" ]; then
      echo "PASS: $name, $states, ${seconds} s"
    else
      echo "FAIL: $name (exit $rc), see $log"
      grep -m1 -E 'failed|[Ee]rror:|liveness|deadlock' "$log" || true
      failures=$((failures + 1))
    fi
  else
    if [ "$rc" -ne 0 ] && grep -q "$expect" "$log"; then
      echo "PASS: $name finds \"$expect\", ${seconds} s"
    else
      echo "FAIL: $name should find \"$expect\" (exit $rc), see $log"
      failures=$((failures + 1))
    fi
  fi
}

# MODELS AS WRITTEN
check messages "$here/messages.m" pass
check lane_pipeline "$here/lane_pipeline.m" pass

# Variant of one model with one switch turned off
variant() {
  local model=$1 switch=$2 name=$3
  sed "s/$switch : true/$switch : false/" "$here/$model.m" > "$out/$name.m"
  if cmp -s "$here/$model.m" "$out/$name.m"; then
    echo "FAIL: $model.m has no $switch switch"
    failures=$((failures + 1))
    return 1
  fi
}

# Without the revolution check the messages model must find the expire that
# closes a use a revolution early, which shows that the check is alive
if variant messages REVOLUTION_CHECK messages_early_expire; then
  check messages_early_expire "$out/messages_early_expire.m" \
    "expire closed a message before its deadline"
fi

# Without the control mux rule the pipeline model, which has no revolutions,
# must find the stale expire. The messages model must still pass, because the
# stale expire carries an earlier revolution and the re-armed use keeps it
if variant lane_pipeline ARM_WAITS_FOR_WALK lane_pipeline_stale_expire; then
  check lane_pipeline_stale_expire "$out/lane_pipeline_stale_expire.m" \
    "expire of an earlier use closed a later use"
fi
if variant messages ARM_WAITS_FOR_WALK messages_without_arm_hold; then
  check messages_without_arm_hold "$out/messages_without_arm_hold.m" pass
fi

if [ "$failures" -ne 0 ]; then
  echo "model checking: $failures failure(s)"
  exit 1
fi
echo "model checking: all runs as expected"
