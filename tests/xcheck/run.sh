#!/bin/sh
# usage: tests/xcheck/run.sh [vvp plusargs, such as +inject_x]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/xcheck
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
cd "$root"

# kit cells are read as libraries, so only the cells that the RTL instantiates are elaborated
iverilog -g2012 -o "$out/xcheck.vvp" -s spmv_xcheck_tb \
  rtl/common/spmv_pkg.sv rtl/common/spmv_[!p]*.sv rtl/lane/*.sv rtl/top/*.sv tb/macros/*.v \
  -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -l "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  tests/xcheck/spmv_xcheck_tb.sv > "$out/build.log" 2>&1 || {
  grep -m 5 'error' "$out/build.log"
  echo "xcheck FAIL: the bench does not build"
  exit 1
}

vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -q '^xcheck PASS' "$out/run.log"
