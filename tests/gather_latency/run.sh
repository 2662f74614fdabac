#!/bin/sh
# usage: tests/gather_latency/run.sh [--netlist LANE.v] [limit in cycles, default 9]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=
if [ "$1" = "--netlist" ]; then
  case $2 in
    /*) netlist=$2 ;;
    *) netlist=$PWD/$2 ;;
  esac
  shift 2
fi
limit=${1:-9}
bench=$root/tests/gather_latency/spmv_gather_latency_tb.sv
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cd "$root"

fail() {
  echo "gather latency FAIL: $1"
  exit 1
}

# rtl in Verilator
if [ -z "$netlist" ]; then
  out=$root/build/tb/gather_latency
  mkdir -p "$out"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --Mdir "$out/obj" --top-module spmv_gather_latency_tb -o gather_latency -j 3 \
    rtl/common/spmv_pkg.sv rtl/common/spmv_[!p]*.sv rtl/lane/*.sv tb/macros/*.v \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$bench" > "$out/build.log" 2>&1 || {
    grep -m 5 '%Error' "$out/build.log"
    fail "the bench does not build"
  }
  "$out/obj/gather_latency" +limit="$limit" | tee "$out/run.log"
  grep -q '^gather latency PASS' "$out/run.log"
  exit 0
fi

# final netlist in Icarus with the kit's cell models
out=$root/build/tb/gather_latency_netlist
mkdir -p "$out"
[ -r "$netlist" ] || fail "cannot read $netlist"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog and vvp are not on the path"

# The kit's models cover RVT only and are copied for every flavour. Flop and
# macro outputs get 50 ps in the copies, because zero-delay outputs race a
# clock that reaches their loads through buffers and gates.
cells=$out/cells.v
: > "$cells"
for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  model=$kit/asap7sc7p5t_$name.v
  [ -r "$model" ] || fail "cannot read $model"
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/buf (QN, int_fwire_IQN);/buf #(0.05) (QN, int_fwire_IQN);/' "$model" >> "$cells"
  done
done
[ -r "$kit/empty.v" ] || fail "cannot read $kit/empty.v"
for flavour in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/empty.v" >> "$cells"
done
grep -q 'module SDFHx1_ASAP7_75t_L' "$cells" || fail "no SDFH model for the L flavour in $cells"
grep -q 'buf (QN, int_fwire_IQN);' "$cells" && fail "a flop output in $cells was left without its delay"

macros=$out/macros.v
echo '`timescale 1ns/1ps' > "$macros"
for memory in fakeram_256x64 fakeregfile_64x64; do
  sed -e 's/\(rd_out\|rdata_out\) <= /\1 <= #0.05 /' "tb/macros/$memory.v" >> "$macros"
done
[ "$(grep -c '<= #0.05 ' "$macros")" -eq 6 ] || fail "the macro models no longer drive their read data as expected"

iverilog -g2012 -DNETLIST -s spmv_gather_latency_tb -o "$out/gather_latency.vvp" \
  "$bench" "$netlist" "$macros" "$cells" > "$out/build.log" 2>&1 || {
  grep -m 5 -i 'error' "$out/build.log"
  fail "the bench does not build on $netlist"
}
vvp -n "$out/gather_latency.vvp" +limit="$limit" | tee "$out/run.log"
grep -q '^gather latency PASS' "$out/run.log"
