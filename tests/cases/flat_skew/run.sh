#!/bin/sh
# usage: tests/cases/flat_skew/run.sh [BUILD], BUILD holding lane/, top/, signoff/ and kit/ (default build)
project=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$project/build}
work=$project/build/tests/flat_skew
mkdir -p "$work"

tclsh "$project/tests/cases/flat_skew/slow_lane_clock.tcl" \
  "$build/top/results/asap7/spmv_top/base/6_final.v" u_lane1 "$work/spmv_top_slow_lane1.v" || exit 1

"$project/scripts/flat_timing.tcl" -lane "$build/lane/results/asap7/spmv_lane/base/6_final.v" \
  -top "$work/spmv_top_slow_lane1.v" -kit "$build/kit" -out "$work/flat_timing" \
  -lane_spef "$build/signoff/spmv_lane/parasitics/CORNER.spef" \
  -top_spef "$build/signoff/spmv_top/parasitics/CORNER.spef" \
  -modes func -corners SS > "$work/flat_timing.out" 2>&1
status=$?
cat "$work/flat_timing.out"

# the check must fail on its skew, with lane 1 holding the ten latest sinks
skew=$(awk '$1 == "func" && $2 == "SS" { print $5 }' "$work/flat_timing.out")
late=$(grep -c '^  late .* u_lane1/' "$work/flat_timing.out")
if [ "$status" -eq 1 ] && [ -n "$skew" ] && awk "BEGIN { exit !($skew > 100) }" && [ "$late" -eq 10 ]; then
  echo "flat_skew case: PASS, flat_timing failed with $skew ps of sink skew, the ten latest sinks in u_lane1"
  exit 0
fi
echo "flat_skew case: FAIL, flat_timing exit $status, sink skew '$skew' ps, $late of the ten latest sinks in u_lane1"
exit 1
