#!/bin/sh
# CSUM_SOURCE replaces the row sum source and SEED sets the random seed.
# further arguments are passed to iverilog.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/collect"
top="$root/rtl/top"
csum="${CSUM_SOURCE:-$top/spmv_csum.sv}"
mkdir -p "$out"


iverilog -g2012 -o "$out/spmv_collect_tb.vvp" "$@" \
  "$root/rtl/common/spmv_pkg.sv" \
  "$root/tb/macros/fakeregfile_128x64.v" \
  "$root/rtl/common/spmv_rf_128x64.sv" \
  "$root/rtl/lane/spmv_retire.sv" \
  "$csum" \
  "$top/spmv_collect_rxbuf.sv" \
  "$top/spmv_collect_out.sv" \
  "$top/spmv_collect.sv" \
  "$root/tests/unit/collect/spmv_collect_tb.sv"

vvp -n "$out/spmv_collect_tb.vvp" ${SEED:+"+seed=$SEED"} | tee "$out/spmv_collect_tb.log"
grep -q '^PASS$' "$out/spmv_collect_tb.log"
