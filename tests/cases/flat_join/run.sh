#!/bin/sh
# usage: tests/cases/flat_join/run.sh [BUILD], BUILD holding lane/, top/, signoff/ and kit/ (default build)
project=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$project/build}
work=$project/build/tests/flat_join
mkdir -p "$work"

tclsh "$project/tests/cases/flat_join/drop_port_net.tcl" "$build/signoff/spmv_lane/parasitics/SS.spef" \
  'part_value[59]' "$work/SS.spef" || exit 1

"$project/scripts/flat_timing.tcl" -lane "$build/lane/results/asap7/spmv_lane/base/6_final.v" \
  -top "$build/top/results/asap7/spmv_top/base/6_final.v" -kit "$build/kit" -out "$work/flat_timing" \
  -lane_spef "$work/CORNER.spef" -top_spef "$build/signoff/spmv_top/parasitics/CORNER.spef" \
  -modes func -corners SS > "$work/flat_timing.out" 2>&1
status=$?
cat "$work/flat_timing.out"

# the session must stop on the lane pin whose inner half is missing
if [ "$status" -eq 1 ] && grep -q 'lane pin u_lane[0-3]/part_value\[59\] has no net' "$work/flat_timing.out"; then
  echo "flat_join case: PASS, flat_timing stopped on the missing half of part_value[59]"
  exit 0
fi
echo "flat_join case: FAIL, flat_timing exit $status without the expected message"
exit 1
