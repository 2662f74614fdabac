#!/bin/sh
# usage: tests/gating/run.sh [bench test ...], default every run of the bench
# FAULT=patch applies a patch (tests/cases/gating) to a copy of the RTL under test,
# and the run must then fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/gating
frozen=0a1aaa6
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$root/rtl
tests=${*:-"directed special errors random1 random2 window bursts reset_core reset_reg reset_both workload nonfinite"}
mkdir -p "$out"
cd "$root"

# the frozen RTL comes from its commit, so both builds share the bench. It gets
# the ECO's patch too, because release 1.6's bench reads ERROR.NONFINITE.
rm -rf "$out/frozen"
mkdir -p "$out/frozen"
git archive "$frozen" rtl | tar -x -C "$out/frozen"
patch -s -d "$out/frozen" -p1 < eco/nonfinite/rtl.patch || {
  echo "gating FAIL: eco/nonfinite/rtl.patch does not apply to the frozen RTL"
  exit 1
}

# It also takes every change of rtl/ since release 1.6 (11cf6dd with the same patch),
# since the bench compares the two runs edge by edge and those changes move its timing.
rm -rf "$out/release16"
mkdir -p "$out/release16"
git archive 11cf6dd rtl | tar -x -C "$out/release16"
patch -s -d "$out/release16" -p1 < eco/nonfinite/rtl.patch
status=0
(cd "$out/release16" && diff -ruN rtl "$root/rtl") > "$out/since16.patch" || status=$?
if [ $status -gt 1 ]; then
  echo "gating FAIL: the changes since release 1.6 could not be listed"
  exit 1
fi
sed -i "s#$root/rtl#rtl#" "$out/since16.patch"
patch -s -d "$out/frozen" -p0 < "$out/since16.patch" || {
  echo "gating FAIL: the changes since release 1.6 do not apply to the frozen RTL"
  exit 1
}

build() {
  name=$1
  source=$2
  mkdir -p "$out/$name/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --Mdir "$out/$name/obj" --top-module spmv_gating_tb -o gating -j 3 \
    "$source/common/spmv_pkg.sv" "$source"/common/spmv_[!p]*.sv "$source"/lane/*.sv "$source"/top/*.sv \
    tb/macros/*.v "$cells" tb/spmv_tb.sv tests/gating/spmv_gating_tb.sv > "$out/$name.build.log" 2>&1 || {
    grep -m 5 '%Error' "$out/$name.build.log"
    echo "gating FAIL: the $name build does not compile"
    exit 1
  }
}

if [ -n "$FAULT" ]; then
  rm -rf "$out/faulty"
  mkdir -p "$out/faulty"
  cp -r "$rtl" "$out/faulty/rtl"
  patch -s -d "$out/faulty" -p1 < "$FAULT" || {
    echo "gating FAIL: $FAULT does not apply"
    exit 1
  }
  rtl=$out/faulty/rtl
fi

build frozen_sim "$out/frozen/rtl"
build current_sim "$rtl"

status=0
for test in $tests; do
  case $test in
    random1) args="+test=random +seed=1" ;;
    random2) args="+test=random +seed=2" ;;
    reset_both) args="+test=reset_both +verilator+rand+reset+2" ;;
    *) args="+test=$test" ;;
  esac
  for name in frozen current; do
    "$out/${name}_sim/obj/gating" $args +trace="$out/$test.$name.trace" > "$out/$test.$name.log" 2>&1 || true
  done
  if ! python3 tests/gating/compare.py --name "$test" \
    "$out/$test.frozen.log" "$out/$test.frozen.trace" \
    "$out/$test.current.log" "$out/$test.current.trace" > "$out/$test.compare.log" 2>&1; then
    status=1
  fi
  cat "$out/$test.compare.log"
done

if [ $status -eq 0 ]; then
  echo "gating PASS"
else
  echo "gating FAIL"
fi
exit $status
