#!/bin/bash
# Jumbo faults that the segmenter testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/seg/jumbo_mutants}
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

check_mutant limit_9019 "(encapsulated )?send [0-9]+ (result|is stuck|has [0-9]+ frames)|segment of rejected" \
  "s/largest_frame <= 15'(FRAME_LIMIT)/largest_frame <= 15'(FRAME_LIMIT + 1)/"
check_mutant one_slot_to_4096 "(encapsulated )?send [0-9]+ segment [0-9]+ in slot" \
  "s/if (largest_frame <= 15'(SLOT_BYTES - 4))$/if (largest_frame <= 15'(SLOT_BYTES))/"
check_mutant advance_by_one "(encapsulated )?send [0-9]+ segment [0-9]+ in slot" \
  "s/fill_slot    <= fill_slot + segment_span;/fill_slot    <= fill_slot + 2'd1;/"
check_mutant no_slot_carry "(encapsulated )?send [0-9]+ frame [0-9]+ (has|bytes differ)" \
  "s/piece.word_start    <= {segment_slot + segment_fill\[13:12\], segment_fill\[11:2\]};/piece.word_start    <= {segment_slot, segment_fill[11:2]};/"
check_mutant sum_26_bits "(encapsulated )?send [0-9]+ segment [0-9]+ payload sum" \
  "s/logic \[29:0\] sum_accumulator;/logic [25:0] sum_accumulator;/"
check_mutant frame_bytes_11_bits "frame counter pulse does not match" \
  "s/frame_bytes <= copy_length;/frame_bytes <= 14'(copy_length[10:0]);/"
check_mutant half_rate_copy "9,014-byte frames take" \
  "s/(!copy_data_valid || tx_ready);/!copy_data_valid;/"

echo "jumbo mutants: $missed missed"
test $missed -eq 0
