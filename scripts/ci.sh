#!/usr/bin/env bash
# Runs every CI step, two groups side by side, and prints one line per step.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${NUM_CORES:-8}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" >> "$out/results.txt"
  else
    echo "FAIL $name $((SECONDS - start)) s (log: $out/$name.log)" >> "$out/results.txt"
    tail -n 15 "$out/$name.log" | sed 's/^/    /' >> "$out/results.txt"
  fi
}

# FUNCTION
function_group() {
  step design_json python3 scripts/design_json.py --check
  step top_function signoff run signoff/rxp_top.toml --only lock,design,bench,mutants,coverage --out "$out/signoff/rxp_top.function"
  step lane_function signoff run signoff/rxp_lane.toml --only lock,design,bench --out "$out/signoff/rxp_lane.function"
  step model_tests python3 -m pytest -q tests/model
  step lane_unit_bench tests/lane/run.sh
  step bench_long_runs tests/bench/run.sh stall_owed lane_rate
  step xprop tests/xprop/run.sh
  step scan_sim_bad_inputs python3 -m pytest -q tests/scan/test_scan_shift_sim.py -k "small_top or mixed_clocks or synchronizer_end"
  step latency_judge_bad_inputs python3 -m pytest -q tests/scan/test_netlist_latency.py -k "passing_log or missing_figure or above_limit"
  step flat_timing_bad_inputs python3 -m pytest -q tests/flat/test_flat_inputs.py
  step handoff_check_bad_inputs python3 -m pytest -q tests/handoff -k "not routed_view"
}

# FLOW
flow_group() {
  step lane_place make -f flow/Makefile NUM_CORES="$threads" rxp_lane-place
  step lane_early signoff run signoff/rxp_lane.toml --early build/flow/rxp_lane/7_place.odb --out "$out/signoff/rxp_lane.early"
  step lane_floorplan_check openroad -python -exit tests/floorplan/check_floorplan.py rxp_lane build/flow/rxp_lane/7_place.odb
  step lane_bus_plan_check openroad -python -exit scripts/bus_plan/check_bus_plan.py --lane build/flow/rxp_lane/7_place.odb
  # The bad-input tests read the lane's placed database, so they follow its
  # placement, beside the top's synthesis.
  placed_tests_group &
  step lane_views make -f flow/Makefile NUM_CORES="$threads" ABSTRACT_SOURCE=7_place rxp_lane-views
  step top_synth make -f flow/Makefile NUM_CORES="$threads" ABSTRACT_SOURCE=7_place rxp_top-synth
  step top_early signoff run signoff/rxp_top.toml --early build/flow/rxp_top/1_synth.v --out "$out/signoff/rxp_top.early"
  wait
}

placed_tests_group() {
  step floorplan_check_bad_inputs python3 -m pytest -q tests/floorplan
  step target_scripts_bad_inputs python3 -m pytest -q tests/targets
}

function_group &
flow_group &
wait

cat "$out/results.txt"
passed=$(grep -c '^PASS' "$out/results.txt")
failed=$(grep -c '^FAIL' "$out/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
