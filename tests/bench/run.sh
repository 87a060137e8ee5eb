#!/bin/sh
# Usage: tests/bench/run.sh TEST [TEST ...]
# Runs of the top-level testbench that are too long for sign-off's bench, each
# named by its +test plusarg, built as sign-off builds the bench.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/bench_long}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
[ $# -gt 0 ] || { echo "BENCH FAIL: no test named"; exit 1; }
mkdir -p "$work"

# SRAM models with a plain write; the kit's models OR the new word into the old one.
for sram in fakeram_256x64 fakeram_256x128 fakeram7_256x256; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$sram.v" > "$work/$sram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$sram.v"
done

verilator --binary --timing --assert -j "${BENCH_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module rxp_tb --timescale 1ns/1ps -I"$root/tb" -Mdir "$work/obj" -o rxp_tb \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$work/fakeram_256x64.v" "$work/fakeram_256x128.v" "$work/fakeram7_256x256.v" \
  $(python3 -c "import json; print(' '.join(json.load(open('$root/designs/rxp_top.json'))['files']))" | sed "s|[^ ]*|$root/&|g") \
  "$root/tb/rxp_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

status=0
for test in "$@"; do
  log=$work/$test.log
  # The long runs need more simulated time than the bench's default watchdog gives.
  ( cd "$root" && "$work/obj/rxp_tb" +test="$test" +watchdog_ns=3000000 +period_ns=0.943 ) > "$log" 2>&1 || true
  # Verilator prints its own lines, each starting with "- ", after $finish.
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (log: $log)"
    tail -n 15 "$log" | sed 's/^/    /'
    status=1
  fi
done
exit $status
