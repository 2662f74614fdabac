#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/front
mkdir -p "$build"

top=$root/rtl/top

iverilog -g2012 -o "$build/front_tb.vvp" \
  "$root/rtl/common/spmv_pkg.sv" \
  "$root/rtl/common/spmv_rf_64x64.sv" \
  "$root/rtl/common/spmv_sram_256x32.sv" \
  "$root/tb/macros/fakeregfile_64x64.v" \
  "$root/tb/macros/fakeram7_256x32.v" \
  "$top/spmv_inbuf.sv" \
  "$top/spmv_dist_port.sv" \
  "$top/spmv_dist.sv" \
  "$top/spmv_rowq.sv" \
  "$root/tests/unit/front/front_tb.sv" \
  2> >(grep -v 'sorry: constant selects' >&2)

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(directed random aligned burst five flood saturate reset)
fi

status=0
for test in "${tests[@]}"; do
  vvp -n "$build/front_tb.vvp" "+test=$test" | tee "$build/$test.log" | grep -E '^(PASS|FAIL|RATE|PEAK|COUNT)' || true
  grep -q "^PASS $test" "$build/$test.log" || status=1
done
exit $status
