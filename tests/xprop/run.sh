#!/bin/sh
# Usage: tests/xprop/run.sh [plusargs passed to the simulation]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/xprop
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$work"

# SRAM models with a plain write; the kit's models OR the new word into the old one.
# Specify blocks are dropped because Icarus rejects some of the kit's timing paths.
for sram in fakeram_256x64 fakeram_256x128 fakeram7_256x256; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/specify/,/endspecify/d' "$kit/$sram.v" > "$work/$sram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$sram.v"
done
# The sequential cells keep their specify blocks: the clock gate's delayed_* nets
# are driven only from its $setuphold lines, and GCLK is X without them.
cp "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$work/seq_cells.v"

iverilog -g2012 -o "$work/rxp_xprop.vvp" -s rxp_xprop_tb -I "$root/rtl" \
  "$root/tests/xprop/rxp_xprop_tb.sv" "$root"/rtl/*.sv \
  "$work"/fakeram_256x64.v "$work"/fakeram_256x128.v "$work"/fakeram7_256x256.v \
  "$work/seq_cells.v" > "$work/compile.log" 2>&1 || {
  cat "$work/compile.log"
  exit 1
}
vvp -n "$work/rxp_xprop.vvp" "$@" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
tail -n 5 "$work/run.log" | grep -q '^XPROP PASS'
