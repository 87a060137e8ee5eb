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

# The same models without the control mux rule must find the stale expire,
# which shows that the check is alive
for model in messages lane_pipeline; do
  sed 's/ARM_WAITS_FOR_WALK : true/ARM_WAITS_FOR_WALK : false/' \
    "$here/$model.m" > "$out/${model}_stale_expire.m"
  if cmp -s "$here/$model.m" "$out/${model}_stale_expire.m"; then
    echo "FAIL: $model.m has no ARM_WAITS_FOR_WALK switch"
    failures=$((failures + 1))
    continue
  fi
  check "${model}_stale_expire" "$out/${model}_stale_expire.m" \
    "expire of an earlier use closed a later use"
done

if [ "$failures" -ne 0 ]; then
  echo "model checking: $failures failure(s)"
  exit 1
fi
echo "model checking: all runs as expected"
