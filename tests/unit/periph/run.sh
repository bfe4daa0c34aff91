#!/bin/bash
# Build and run the peripheral unit benches under Verilator
# usage: tests/unit/periph/run.sh [bench ...]   (default: all benches)
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/periph
OUT=${OUT:-$ROOT/build/periph-dev/unit}
SEEDS=${SEEDS:-"1 2 3"}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FLAGS="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --binary --x-initial unique
  --x-assign unique -j 2"
GATE_CELLS="$CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v"

# sources of each bench
declare -A SOURCES
SOURCES[tb_sym_out]="rtl/sym_out.sv"
SOURCES[tb_clk_ctrl]="rtl/clk_ctrl.sv rtl/reset_sync.sv rtl/clock_gate.sv $GATE_CELLS"
SOURCES[tb_smp_in]="rtl/smp_in.sv rtl/smp_fifo.sv rtl/sync_2ff.sv rtl/clk_ctrl.sv rtl/reset_sync.sv rtl/clock_gate.sv $GATE_CELLS"
SOURCES[tb_est_in]="rtl/est_in.sv"
SOURCES[tb_reg_port]="rtl/reg_port.sv rtl/sync_2ff.sv rtl/clk_ctrl.sv rtl/reset_sync.sv rtl/clock_gate.sv $GATE_CELLS"
SOURCES[tb_slot_timer]="rtl/slot_timer.sv"

BENCHES=${*:-"tb_sym_out tb_clk_ctrl tb_est_in tb_slot_timer tb_reg_port tb_smp_in"}
failed=0
cd "$ROOT"
for bench in $BENCHES; do
  echo "== $bench: building"
  mkdir -p "$OUT/$bench"
  if ! verilator $FLAGS --top-module $bench -Mdir "$OUT/$bench" -o $bench \
      "$HERE/$bench.sv" ${SOURCES[$bench]} > "$OUT/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build, see $OUT/$bench/build.log"
    failed=1
    continue
  fi
  # vectors from the Python reference, where the bench has one
  if [ -f "$HERE/${bench#tb_}_vectors.py" ]; then
    python3 "$HERE/${bench#tb_}_vectors.py" "$OUT/$bench" || failed=1
  fi
  for seed in $SEEDS; do
    log="$OUT/$bench/run_$seed.log"
    "$OUT/$bench/$bench" +seed=$seed +vectors=$OUT/$bench +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    result=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
    echo "   seed $seed: ${result:-FAIL no result, see $log}"
    case "$result" in PASS*) ;; *) failed=1 ;; esac
  done
done
exit $failed
