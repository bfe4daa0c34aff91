#!/bin/bash
# Build and run the tap solver unit test
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/solver-dev/unit}
CASES=${CASES:-16}
SEED=${SEED:-1}
mkdir -p "$OUT"
cd "$ROOT"

echo "making $CASES cases with seed $SEED"
python3 tests/unit/tap_solver/make_vectors.py "$OUT/vectors.hex" --cases "$CASES" --seed "$SEED"

echo "building the bench"
# quiet run-time copy of the kit macro model
SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$OUT/sram_512_quiet.v"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --binary --x-initial unique \
  --x-assign unique -j 2 -Mdir "$OUT/obj" --top-module tap_solver_tb \
  "$OUT/sram_512_quiet.v" rtl/sram_512x32.sv \
  rtl/tap_solver_adder.sv rtl/tap_solver_csa.sv rtl/tap_solver_round.sv rtl/tap_solver_cmul.sv rtl/tap_solver_recip.sv rtl/tap_solver.sv \
  tests/unit/tap_solver/tap_solver_tb.sv > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }

echo "running"
"$OUT/obj/Vtap_solver_tb" +vectors="$OUT/vectors.hex" +verilator+rand+reset+2 | tee "$OUT/run.log"
grep -q "^PASS tap_solver_tb" "$OUT/run.log"
