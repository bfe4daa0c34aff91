#!/bin/bash
# Build and run the equalizer path bench for each lane count: run.sh [OUTDIR] [LANES ...]
set -e
repo=$(cd $(dirname $0)/../../.. && pwd)
here=$repo/tests/unit/eqpath
out=${1:-$repo/build/eq-dev/unit}
shift || true
lane_counts=${*:-5 6 7 8}
kit=$out/kit
flags="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --binary --x-initial unique --x-assign unique -j 2"
sources="$repo/rtl/eq_lane.sv $repo/rtl/csa_tree.sv $repo/rtl/prefix_adder.sv $repo/rtl/win_gen.sv $repo/rtl/eq_sched.sv $repo/rtl/sram_512x32.sv $repo/rtl/sram_256x32.sv $kit/sky130_sram_2kbyte_1rw1r_32x512_8.v $kit/sky130_sram_1kbyte_1rw1r_32x256_8.v $here/eqpath_tb.sv"
status=0

# Run-time copies of the macro models with their read and write messages turned off
mkdir -p $kit
for model in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$model.v > $kit/$model.v
done
for case_name in backlog abort; do
  echo "making case $case_name"
  python3 $here/eqpath_test.py make $case_name $out/$case_name
done
for lanes in $lane_counts; do
  echo "building bench with $lanes lanes"
  verilator $flags --top-module eqpath_tb -GLANES=$lanes -Mdir $out/obj_$lanes -o eqpath_tb $sources > $out/build_$lanes.log 2>&1 || { tail -20 $out/build_$lanes.log; exit 1; }
  for case_name in backlog abort; do
    echo "running case $case_name with $lanes lanes"
    $out/obj_$lanes/eqpath_tb $(cat $out/$case_name/plusargs) +verilator+rand+reset+2 > $out/run_${case_name}_$lanes.log 2>&1 || true
    grep -E "^(progress|END)" $out/run_${case_name}_$lanes.log | tail -2
    python3 $here/eqpath_test.py check $case_name $out/$case_name --log $out/run_${case_name}_$lanes.log --lanes $lanes || status=1
  done
done
exit $status
