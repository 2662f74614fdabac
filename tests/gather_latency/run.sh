#!/bin/sh
# usage: tests/gather_latency/run.sh [limit in cycles, default 9]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/gather_latency
limit=${1:-9}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir "$out/obj" --top-module spmv_gather_latency_tb -o gather_latency -j 4 \
  rtl/common/spmv_pkg.sv rtl/common/spmv_[!p]*.sv rtl/lane/*.sv tb/macros/*.v \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/gather_latency/spmv_gather_latency_tb.sv > "$out/build.log" 2>&1 || {
  grep -m 5 '%Error' "$out/build.log"
  echo "gather latency FAIL: the bench does not build"
  exit 1
}

"$out/obj/gather_latency" +limit="$limit" | tee "$out/run.log"
grep -q '^gather latency PASS' "$out/run.log"
