#!/bin/bash
# Despreader and regenerator unit test: make vectors, build with Verilator, run each plan for each lane count
set -e
cd "$(dirname "$0")/../../.."
OUT=build/dr-dev
mkdir -p $OUT
for PLAN in mixed precoding; do
  echo "making the $PLAN vectors in $OUT/$PLAN"
  python3 tests/unit/despregen/make_vectors.py --plan $PLAN $OUT/$PLAN
done
for LANES in 6 5 8; do
  echo "building for LANES=$LANES"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --binary \
    --x-initial unique --x-assign unique -j 2 --Mdir $OUT/obj$LANES -GLANES=$LANES \
    --top-module despregen_tb -o despregen_tb \
    tests/unit/despregen/despregen_tb.sv rtl/scrambling_step.sv rtl/complex_product.sv rtl/csa_tree.sv \
    rtl/despreader.sv rtl/regenerator.sv > $OUT/build$LANES.log 2>&1
  for PLAN in mixed precoding; do
    echo "running the $PLAN plan"
    $OUT/obj$LANES/despregen_tb +vec=$OUT/$PLAN +seed=$LANES +verilator+rand+reset+2 | tee $OUT/run$LANES-$PLAN.log | grep -v "^-"
    grep -q "TEST PASS" $OUT/run$LANES-$PLAN.log
  done
done
