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

# Without the fragment's wait on a control operation of its message at the
# buffer head, a fragment that issues beside the arm's base read reads the
# state table before the arm's flag lands, and the pipeline model must find it
if variant lane_pipeline FRAGMENT_WAITS_FOR_CONTROL lane_pipeline_fragment_ahead; then
  check lane_pipeline_fragment_ahead "$out/lane_pipeline_fragment_ahead.m" \
    "state bypass gave an old state"
fi

# Without the same cycle's writes in the head's registered state, a base
# write right behind an arm of its message decides on the state from before
# the arm's flag, and is accepted
if variant lane_pipeline CONTROL_STATE_TAKES_WRITES lane_pipeline_old_head_state; then
  check lane_pipeline_old_head_state "$out/lane_pipeline_old_head_state.m" \
    "base write accepted while its message is ARMED"
fi

# Copy of a model with constants set, each given as NAME=VALUE
derive() {
  local model=$1 name=$2
  shift 2
  cp "$here/$model.m" "$out/$name.m"
  local setting constant
  for setting in "$@"; do
    constant=${setting%%=*}
    if ! grep -Eq "^  $constant +: " "$out/$name.m"; then
      echo "FAIL: $model.m has no constant $constant"
      failures=$((failures + 1))
      return 1
    fi
    sed -Ei "s/^(  $constant +): [^;]*;/\1: ${setting#*=};/" "$out/$name.m"
  done
}

# Two message indices fit only without ticks, so with no scans and no
# expires. Only there does the control stage meet a second message: held
# drains and zero words, an arm's set beside the other message's state
# writes, and the settle rule, which the second run shows alive
if derive lane_pipeline lane_pipeline_two_messages NUM_MSG=2 TICKS=false; then
  check lane_pipeline_two_messages "$out/lane_pipeline_two_messages.m" pass
fi
if derive lane_pipeline lane_pipeline_unsettled NUM_MSG=2 TICKS=false CONTROL_WAITS_FOR_PIPELINE=false; then
  check lane_pipeline_unsettled "$out/lane_pipeline_unsettled.m" \
    "state bypass gave an old state"
fi

# With the arm's flag written through ST's port, an arm's set waits while ST
# accepts a fragment of the other message
if derive lane_pipeline lane_pipeline_flag_through_st NUM_MSG=2 TICKS=false ARM_FLAG_PORT=false; then
  check lane_pipeline_flag_through_st "$out/lane_pipeline_flag_through_st.m" \
    "arm's wheel set not sent in the cycle after its decision"
fi

if [ "$failures" -ne 0 ]; then
  echo "model checking: $failures failure(s)"
  exit 1
fi
echo "model checking: all runs as expected"
