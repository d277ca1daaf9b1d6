#!/bin/bash
# Encapsulation faults that the segmenter testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/seg/outer_mutants}
source_file=$root/rtl/seg/segmenter.sv
package=${PACKAGE:-$root/rtl/common/tso_pkg.sv}
missed=0

# Build a copy of the segmenter with one edit and expect a named failure
check_mutant() {
  local name=$1 expect=$2 edit=$3
  local dir=$build/$name
  mkdir -p "$dir"
  sed "$edit" "$source_file" > "$dir/segmenter.sv"
  if cmp -s "$source_file" "$dir/segmenter.sv"; then
    echo "mutant $name: the edit matched no line"
    missed=$((missed + 1))
    return
  fi
  echo "mutant $name: building"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module segmenter_tb -Mdir "$dir/obj" -o Vmutant "$package" \
      "$root/rtl/seg/segmenter_fifo.sv" "$root/rtl/seg/line_buffer.sv" "$dir/segmenter.sv" \
      "$here/segmenter_tb.sv" > "$dir/build.log" 2>&1; then
    echo "mutant $name: build failed, see $dir/build.log"
    missed=$((missed + 1))
    return
  fi
  "$dir/obj/Vmutant" +seed=1 > "$dir/run.log" 2>&1
  grep -E "^FAIL" "$dir/run.log" | head -3 | sed 's/^/    /'
  if grep -qE "^FAIL at cycle [0-9]+: ($expect)" "$dir/run.log"; then
    echo "mutant $name: caught"
  else
    echo "mutant $name: NOT caught ($(grep 'passed,' "$dir/run.log" | tail -1))"
    missed=$((missed + 1))
  fi
}

check_mutant offset_48 "encapsulated send [0-9]+ frame [0-9]+ (has|bytes differ)" \
  "s/(context_info.outer ? 8'(OUTER_BYTES)/(context_info.outer ? 8'(OUTER_BYTES - 2)/"
check_mutant cut_49 "encapsulated send [0-9]+ segment [0-9]+ length" \
  "s/(context_info.outer ? 14'(OUTER_BYTES)/(context_info.outer ? 14'(OUTER_BYTES - 1)/"
check_mutant mss_50_taken "encapsulated send [0-9]+ (result|is stuck|has [0-9]+ frames)|segment of rejected encapsulated" \
  "s/context_info.mss <= 14'(OUTER_BYTES)/context_info.mss < 14'(OUTER_BYTES)/"
check_mutant short_mss_taken "encapsulated send [0-9]+ (result|is stuck|has [0-9]+ frames)|segment of rejected encapsulated" \
  "s/!(context_info.outer \&\& context_info.mss <= 14'(OUTER_BYTES))/1'b1/"
check_mutant plain_offset "send [0-9]+ frame [0-9]+ (has|bytes differ)" \
  "s/(context_info.outer ? 8'(OUTER_BYTES)/(1'b1 ? 8'(OUTER_BYTES)/"
check_mutant outer_ignored "encapsulated send [0-9]+ segment [0-9]+ length" \
  "s/(context_info.outer ? 14'(OUTER_BYTES)/(1'b0 ? 14'(OUTER_BYTES)/"

echo "outer mutants: $missed missed"
test $missed -eq 0
