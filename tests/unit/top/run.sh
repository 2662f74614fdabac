#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top_rtl/unit
mkdir -p "$build"

top=$root/rtl/top

# the clock gate wrapper needs the kit's own cell model
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

common=(
  "$root/rtl/common/spmv_pkg.sv"
  "$root/rtl/common/spmv_sync2.sv"
  "$root/rtl/common/spmv_reset_sync.sv"
  "$root/rtl/common/spmv_clock_gate.sv"
  "$top/spmv_top_resets.sv"
)

status=0
for bench in ${BENCHES:-tb_vecload tb_regport}; do
  case $bench in
    tb_vecload)
      sources=("$top/spmv_vecload.sv" "$top/spmv_gate_ctrl.sv" "$root/tests/unit/top/tb_window_lane.sv")
      ;;
    tb_regport)
      sources=("$top/spmv_regport_host.sv" "$top/spmv_regport_core.sv" "$top/spmv_regport.sv")
      ;;
  esac
  iverilog -g2012 -s "$bench" -o "$build/$bench.vvp" "${common[@]}" "${sources[@]}" \
    "$root/tests/unit/top/$bench.sv" "$cells" 2> "$build/$bench.compile.log" || {
    cat "$build/$bench.compile.log"
    exit 1
  }
  vvp -n "$build/$bench.vvp" > "$build/$bench.log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR|phase|handover|reset|access)" "$build/$bench.log" | head -40
  grep -q "^PASS $bench" "$build/$bench.log" || status=1
done
exit $status
