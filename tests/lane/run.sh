#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}    # another copy of rtl/ can be run instead
staging=${STAGING_ENTRIES:-2}
work=${WORK_DIR:-$root/build/lane_rtl/bench_$staging}
standin=$work/standin
mkdir -p "$standin"

# Simulation models: the kit's SRAM model ORs each write into the old word, so the copy overwrites.
for size in 256x64 256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_$size.v" > "$standin/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$standin/fakeram_$size.v"
done

# The bench's initial block is large enough that Verilator 5.046 splits it into several C++
# functions and then loses a fork's join variable between them, so it is kept in one.
verilator --binary --timing --assert --x-assign unique --x-initial unique --output-split-cfuncs 0 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_tb -GSTAGING_ENTRIES="$staging" -Mdir "$work/obj" -o lane_tb \
  "$rtl/rxp_clock_gate.sv" "$rtl/rxp_sram_256x64.sv" "$rtl/rxp_sram_256x128.sv" \
  "$rtl"/rxp_lane_*.sv "$rtl/rxp_lane.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$standin/fakeram_256x64.v" "$standin/fakeram_256x128.v" \
  "$root/tests/lane/lane_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/lane_tb" | tee "$work/run.log"
grep -q '^PASS lane bench' "$work/run.log"
