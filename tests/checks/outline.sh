#!/bin/bash
# Outline check

set -o pipefail
prefix=$1
failures=0

# Aspect, die and core figures
echo "Outline of $OUTLINE_DB"
timeout "$CHECK_TIMEOUT" openroad -exit -no_init -threads 1 tests/checks/outline.tcl > "$prefix.outline.log" 2>&1
status=$?
sed -n '/^Database/,$p' "$prefix.outline.log" | grep -v '^\[INFO'
if [ $status -ne 0 ] || ! grep -q '^Outline: all passed' "$prefix.outline.log"; then
  failures=$((failures + 1))
fi

# Utilization and pin edges from the floorplan check
echo "Utilization and pin edges from tests/floorplan/check_floorplan.tcl"
timeout "$CHECK_TIMEOUT" openroad -exit -no_init -threads 1 tests/floorplan/check_floorplan.tcl > "$prefix.floorplan.log" 2>&1
utilization=$(grep -E '^(PASS|FAIL): utilization ' "$prefix.floorplan.log")
pins=$(grep -E '^(PASS|FAIL): every signal pin is on its edge' "$prefix.floorplan.log")
grep -E '^FAIL: .* (is on the .* edge|is not placed|expected at the north end)' "$prefix.floorplan.log"
for line in "$utilization" "$pins"; do
  if [ -z "$line" ]; then
    echo "FAIL: the floorplan check printed no utilization or pin line, see $prefix.floorplan.log"
    failures=$((failures + 1))
  else
    echo "$line"
    [[ $line == PASS:* ]] || failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "OUTLINE FAIL: $failures of aspect, utilization and pin edges"
  exit 1
fi
echo "OUTLINE PASS"
