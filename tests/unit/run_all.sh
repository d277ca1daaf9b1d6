#!/bin/bash
# Run every unit testbench side by side
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
logs=${BUILD:-$root/build}/unit/logs
mkdir -p "$logs"
units=(link fetch qm seg hdr sram mac rx sys xcheck)
jobs_max=${UNIT_JOBS:-6}
running=0

# start the units in the background, at most jobs_max at a time
for unit in "${units[@]}"; do
  if [ "$running" -ge "$jobs_max" ]; then
    wait -n
    running=$((running - 1))
  fi
  runner="$root/tests/unit/$unit/run.sh"
  if [ ! -f "$runner" ]; then
    echo "unit $unit: no run.sh" > "$logs/$unit.log"
    echo 1 > "$logs/$unit.status"
    continue
  fi
  echo "unit $unit: started"
  ( bash "$runner" > "$logs/$unit.log" 2>&1; echo $? > "$logs/$unit.status" ) &
  running=$((running + 1))
done
wait

# report each unit's closing line
passed=0
failed=0
for unit in "${units[@]}"; do
  status=$(cat "$logs/$unit.status")
  closing=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$logs/$unit.log" | tail -1)
  if [ "$status" = 0 ] && [ -n "$closing" ]; then
    echo "unit $unit: passed ($closing)"
    passed=$((passed + 1))
  else
    echo "unit $unit: FAILED (exit $status, ${closing:-no closing line}), last lines:"
    tail -15 "$logs/$unit.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
echo "units: $passed passed, $failed failed"
test $failed -eq 0
