#!/bin/sh
# Fetch unit test against planted faults
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FETCH_BUILD:-$root/build/unit/fetch}/mutants
caught=0
missed=0

# Plant one fault in a copy of the RTL and expect the unit test to fail
plant() {
  name=$1
  file=$2
  pattern=$3
  mkdir -p "$build/$name"
  cp "$root"/rtl/fetch/*.sv "$build/$name/"
  sed -i "$pattern" "$build/$name/$file"
  if cmp -s "$root/rtl/fetch/$file" "$build/$name/$file"; then
    echo "mutant $name: pattern did not apply"
    missed=$((missed + 1))
    return
  fi
  if FETCH_RTL="$build/$name" FETCH_BUILD="$build/$name" \
     "$root/tests/unit/fetch/run.sh" > "$build/$name/run.txt" 2>&1; then
    echo "mutant $name: not caught"
    missed=$((missed + 1))
  else
    echo "mutant $name: caught, $(grep -m1 'ERROR\|Error' "$build/$name/run.txt" || tail -1 "$build/$name/run.txt")"
    caught=$((caught + 1))
  fi
}

plant span_rounding fetch_port.sv "s/+ 10'd7) >> 3)/+ 10'd6) >> 3)/"
plant round_robin fetch.sv "s/round_robin <= pick_port + 2'd1;/round_robin <= 2'd0;/"
plant credit_check fetch.sv \
  "s/credit_available <= stage_grant ? rdreq_credit_limit != issued_plus_one/credit_available <= stage_grant ? 1'b1/"
plant link_down_free fetch_port.sv "s/      tag_busy_freed = '0;/      tag_busy_freed = tag_busy;/"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
