#!/bin/sh
# MATH_SOURCES replaces the lane arithmetic, for example by a stand-in
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/lane_rtl/lint"
platform="$FLOW_HOME/platforms/asap7"
math="${MATH_SOURCES:-$root/rtl/lane/spmv_fmul.sv $root/rtl/lane/spmv_acc.sv $root/rtl/lane/spmv_retire.sv $root/rtl/lane/spmv_lane_math.sv}"
mkdir -p "$out"

lane="$root/rtl/common/spmv_pkg.sv
  $root/rtl/common/spmv_sram_256x64.sv
  $root/rtl/common/spmv_rf_64x64.sv
  $math
  $root/rtl/lane/spmv_lane_entry.sv
  $root/rtl/lane/spmv_lane_window.sv
  $root/rtl/lane/spmv_lane_partial.sv
  $root/rtl/lane/spmv_lane.sv"

verilator --lint-only -Wall --top-module spmv_lane \
  "$root/tests/unit/lane/lint.vlt" \
  "$root/tb/macros/fakeram_256x64.v" \
  "$root/tb/macros/fakeregfile_64x64.v" \
  $lane

yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -lib $platform/lib/NLDM/fakeregfile_64x64.lib
  read_slang $(echo $lane) --top spmv_lane
  hierarchy -check -top spmv_lane
  proc
  check -assert
  flatten
  synth -top spmv_lane
  select -assert-none t:\$_DLATCH_*
  tee -o $out/stat.txt stat
"
echo "lint and elaboration clean"
