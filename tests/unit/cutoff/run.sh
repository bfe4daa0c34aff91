#!/bin/bash
# Build and run the slot cutoff unit test
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/solver-dev/cutoff}
mkdir -p "$OUT"
cd "$ROOT"

echo "making the vectors"
python3 tests/unit/cutoff/make_vectors.py "$OUT/vectors.hex"

echo "building the bench"
# quiet run-time copies of the kit macro models
SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$OUT/sram_512_quiet.v"
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$OUT/sram_256_quiet.v"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --binary --x-initial unique \
  --x-assign unique -j 2 -Mdir "$OUT/obj" --top-module cutoff_tb \
  "$OUT/sram_512_quiet.v" "$OUT/sram_256_quiet.v" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
  rtl/sram_512x32.sv rtl/sram_256x32.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/clk_ctrl.sv \
  rtl/est_in.sv rtl/slot_timer.sv \
  rtl/tap_solver_adder.sv rtl/tap_solver_csa.sv rtl/tap_solver_round.sv rtl/tap_solver_cmul.sv rtl/tap_solver_recip.sv rtl/tap_solver.sv \
  tests/unit/cutoff/cutoff_tb.sv > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }

echo "running"
"$OUT/obj/Vcutoff_tb" +vectors="$OUT/vectors.hex" +verilator+rand+reset+2 | tee "$OUT/run.log"
grep -q "^PASS cutoff_tb" "$OUT/run.log"
