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
mkdir -p build/ci

# The lane through global placement with its placement and floorplan checks,
# then the early checks, and the top from an abstract of the placed lane,
# since CI does not route the lane. This chain shares nothing with the
# function checks and runs beside them; its counts come back in a file, and a
# chain that writes none fails.
layout_chain() {
  passed=0
  failed=0
  failures=()
  step lane-place make ci-lane-place
  step lane-early signoff run signoff/spmv_lane.toml --early "$lane_placed" --out build/ci/lane-early
  step top-synth make top-synth TOP_LANE_FROM=place
  step top-early signoff run signoff/spmv_top.toml --early "$top_synth" --out build/ci/top-early
  echo "$passed $failed ${failures[*]}" > build/ci/layout.result
}
rm -f build/ci/layout.result
layout_chain > build/ci/layout.log 2>&1 &
layout=$!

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

wait $layout
echo "ci: output of the layout chain:"
cat build/ci/layout.log
if read -r chain_passed chain_failed chain_failures < build/ci/layout.result 2>/dev/null; then
  passed=$((passed + chain_passed))
  failed=$((failed + chain_failed))
  [ -n "$chain_failures" ] && failures+=($chain_failures)
else
  failed=$((failed + 1))
  failures+=("layout-chain")
  echo "ci: the layout chain wrote no result"
fi

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
