#!/bin/bash
# Build and run the equalizer lane bench: run.sh [OUTDIR]
set -e
repo=$(cd $(dirname $0)/../../.. && pwd)
here=$repo/tests/unit/eq_lane
out=${1:-$repo/build/eq-dev/lane}
flags="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --binary --x-initial unique --x-assign unique -j 2"
sources="$repo/rtl/eq_lane.sv $repo/rtl/csa_tree.sv $repo/rtl/prefix_adder.sv $here/eq_lane_tb.sv"

mkdir -p $out
echo "making the case"
python3 $here/eq_lane_test.py make $out/case
echo "building the bench"
verilator $flags --top-module eq_lane_tb -Mdir $out/obj -o eq_lane_tb $sources > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
echo "running the bench"
$out/obj/eq_lane_tb +dir=$out/case +verilator+rand+reset+2 > $out/run.log 2>&1 || true
grep -E "^END" $out/run.log || true
python3 $here/eq_lane_test.py check $out/case --log $out/run.log
