#!/bin/bash
# Lane count throughput
set -o pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$repo/build/throughput}
shift || true
lane_counts=${*:-5 6 7 8}
case_name=${THROUGHPUT_CASE:-lanes_throughput}
core_mhz=75
chip_mcps=3.84
jobs=${THROUGHPUT_JOBS:-2}
kit=$PDK_ROOT/sky130A/libs.ref

# Cycles a chip that each lane count must reach
declare -A required_cycles=([5]=16 [6]=14 [7]=11.43 [8]=10)

mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$repo"

# Check the case and the kit
for lanes in $lane_counts; do
  test -n "${required_cycles[$lanes]}" || { echo "FAIL: LANES=$lanes is outside 5 to 8"; exit 1; }
done
for file in length samples estimates script expect0 expect1; do
  test -s tests/cases/$case_name/$file.hex || { echo "FAIL: tests/cases/$case_name/$file.hex is missing"; exit 1; }
done
models="$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
  $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
  $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
for file in $models; do
  test -s $file || { echo "FAIL: $file is missing"; exit 1; }
done
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || { echo "FAIL: design.json lists no files"; exit 1; }

# Pass LANES from the top of a copy of the testbench to the block. Verilator sets only the top
# module's parameters with -G, and the signoff bench itself must not override any.
bench=$out/blencathra_eq_tb.sv
sed -e 's/^module blencathra_eq_tb;$/module blencathra_eq_tb #(parameter int LANES = 5);/' \
    -e 's/^  blencathra_eq dut ($/  blencathra_eq #(.LANES(LANES)) dut (/' tb/blencathra_eq_tb.sv > $bench
test "$(grep -c -e '^module blencathra_eq_tb #(parameter int LANES = 5);$' -e '^  blencathra_eq #(.LANES(LANES)) dut ($' $bench)" = 2 \
  || { echo "FAIL: tb/blencathra_eq_tb.sv no longer has the expected module header and dut instance"; exit 1; }

status=0
results=()
for lanes in $lane_counts; do

  # Build the bench
  echo "building the bench with LANES=$lanes"
  build=$out/lanes$lanes
  rm -rf $build
  mkdir -p $build
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --binary -j $jobs \
    --x-initial unique --x-assign unique --top-module blencathra_eq_tb -GLANES=$lanes \
    -Mdir $build/obj -o ../tb $bench $rtl $models > $build/build.log 2>&1 \
    || { tail -20 $build/build.log; echo "FAIL: the bench with LANES=$lanes did not build"; status=1; continue; }

  # Run the case
  echo "running $case_name with LANES=$lanes"
  $build/tb +test=$case_name +period_ns=13.333 +verilator+rand+reset+2 2>&1 \
    | grep -v -e Reading -e Writing > $build/run.log
  run_status=$?
  grep -e "measurement started" -e "core cycles for" -e "^FIGURE" -e "^BENCH" $build/run.log
  if [ $run_status != 0 ] || ! grep -qx "BENCH PASS" $build/run.log || grep -q "BENCH FAIL" $build/run.log; then
    grep -e "FAIL" -e "%Error" $build/run.log | head -10
    echo "FAIL: $case_name with LANES=$lanes did not pass (exit status $run_status)"
    status=1
    continue
  fi

  # Check that both windows lie inside the backlog
  figures=$(awk '$1 == "FIGURE" && $2 == "cycles_per_chip" { print $3 }' $build/run.log | xargs)
  counts=$(awk '$4 == "core" && $5 == "cycles" && $6 == "for" { print $3, $7 }' $build/run.log | xargs)
  if [ $(echo $figures | wc -w) != 2 ] || [ $(echo $counts | wc -w) != 4 ]; then
    echo "FAIL: LANES=$lanes printed $(echo $figures | wc -w) figures of cycles_per_chip and $(($(echo $counts | wc -w) / 2)) window counts, not 2 of each"
    status=1
    continue
  fi

  # Weigh the windows by their symbols. A window of about ten symbols can be off by one pair of
  # batches (80 cycles) at either end, so only a wider gap between them means the backlog ran out.
  line=$(echo $figures $counts | awk -v mhz=$core_mhz -v needed=${required_cycles[$lanes]} '{
    cycles = ($3 + $5) / (16 * ($4 + $6))
    verdict = (cycles <= needed + 0.005) ? "met" : "missed"
    apart = ($1 - $2 > 1 || $2 - $1 > 1) ? 1 : 0
    printf "%.2f %.2f %.2f %.2f %.2f %s %d", $1, $2, cycles, mhz / cycles, mhz / needed, verdict, apart
  }')
  read -r first second cycles mcps required verdict apart <<< "$line"
  if [ "$apart" = 1 ]; then
    echo "FAIL: LANES=$lanes gives $first and $second cycles a chip in its two windows, so the backlog ran out or the rate changed"
    status=1
    continue
  fi
  results+=("$(printf "%5s  %7s  %7s  %11s  %4s  %8s  %s" $lanes $first $second $cycles $mcps $required $verdict)")
done

# Report one line per lane count
echo "Sustained throughput at $core_mhz MHz, chip rate $chip_mcps Mcps"
echo "lanes  window1  window2  cycles/chip  Mcps  required  verdict"
for result in "${results[@]}"; do
  echo "$result"
done
if [ $status != 0 ] || [ ${#results[@]} != $(echo $lane_counts | wc -w) ]; then
  echo "LANES THROUGHPUT FAIL"
  exit 1
fi
echo "LANES THROUGHPUT DONE"
