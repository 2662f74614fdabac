#!/bin/sh
# MATH_SOURCES replaces the lane arithmetic, for example by a stand-in
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/lane_rtl"
math="${MATH_SOURCES:-$root/rtl/lane/spmv_fmul.sv $root/rtl/lane/spmv_acc.sv $root/rtl/lane/spmv_retire.sv $root/rtl/lane/spmv_lane_math.sv}"
mkdir -p "$out"

iverilog -g2012 -o "$out/spmv_lane_tb.vvp" "$@" \
  "$root/rtl/common/spmv_pkg.sv" \
  "$root/tb/macros/fakeram_256x64.v" \
  "$root/tb/macros/fakeregfile_64x64.v" \
  "$root/rtl/common/spmv_sram_256x64.sv" \
  "$root/rtl/common/spmv_rf_64x64.sv" \
  $math \
  "$root/rtl/lane/spmv_lane_entry.sv" \
  "$root/rtl/lane/spmv_lane_window.sv" \
  "$root/rtl/lane/spmv_lane_partial.sv" \
  "$root/rtl/lane/spmv_lane.sv" \
  "$root/tests/unit/lane/spmv_lane_tb.sv"

vvp -n "$out/spmv_lane_tb.vvp" ${SEED:+"+seed=$SEED"} | tee "$out/spmv_lane_tb.log"
grep -q '^PASS$' "$out/spmv_lane_tb.log"
