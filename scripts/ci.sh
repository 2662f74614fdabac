#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

lane_placed=build/lane/results/asap7/spmv_lane/base/3_3_place_gp.odb
top_synth=build/top/results/asap7/spmv_top/base/1_2_yosys.v

# function checks of both levels
step lane-function signoff run signoff/spmv_lane.toml --only lock,design,bench,mutants,coverage --out build/ci/lane-function
step top-function signoff run signoff/spmv_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top-function

# project tests
step model python3 model/test_spmv_model.py
step gather-latency tests/gather_latency/run.sh
step xcheck tests/xcheck/run.sh

# reset cones of the reg_clk flops and the flops left out of scan, on a Yosys read of the RTL
step reset-cone scripts/check_reset_cone.py
step unscanned-top scripts/check_unscanned.py --level spmv_top
step unscanned-lane scripts/check_unscanned.py --level spmv_lane

# lane through global placement with its placement and floorplan checks, then the early checks
step lane-place make ci-lane-place
step lane-early signoff run signoff/spmv_lane.toml --early "$lane_placed" --out build/ci/lane-early
# the top from an abstract of the placed lane, since CI does not route the lane
step top-synth make top-synth TOP_LANE_FROM=place
step top-early signoff run signoff/spmv_top.toml --early "$top_synth" --out build/ci/top-early

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
