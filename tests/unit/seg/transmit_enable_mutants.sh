#!/bin/bash
# Faults in the cut of an aborted copy that the segmenter testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/seg/transmit_enable_mutants}
source_file=$root/rtl/seg/segmenter.sv
package=${PACKAGE:-$root/rtl/common/tso_pkg.sv}
missed=0
clean="not run"

# Build a copy of the segmenter with one edit and expect a named failure
check_mutant() {
  local name=$1 expect=$2 edit=$3
  local dir=$build/$name
  mkdir -p "$dir"
  sed "$edit" "$source_file" > "$dir/segmenter.sv"
  if [ -n "$edit" ] && cmp -s "$source_file" "$dir/segmenter.sv"; then
    echo "mutant $name: the edit matched no line"
    missed=$((missed + 1))
    return
  fi
  local label="mutant $name"
  [ -n "$edit" ] || label="clean copy"
  echo "$label: building"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module segmenter_tb -Mdir "$dir/obj" -o Vmutant "$package" \
      "$root/rtl/seg/segmenter_fifo.sv" "$root/rtl/seg/line_buffer.sv" "$dir/segmenter.sv" \
      "$here/segmenter_tb.sv" > "$dir/build.log" 2>&1; then
    echo "$label: build failed, see $dir/build.log"
    missed=$((missed + 1))
    return
  fi
  "$dir/obj/Vmutant" +seed=1 > "$dir/run.log" 2>&1
  if [ -z "$edit" ]; then
    if grep -qE "^[0-9]+ passed, 0 failed" "$dir/run.log"; then
      echo "clean copy: passed ($(grep 'passed,' "$dir/run.log" | tail -1))"
      clean=passed
    else
      grep -E "^FAIL" "$dir/run.log" | head -3 | sed 's/^/    /'
      echo "clean copy: FAILED ($(grep 'passed,' "$dir/run.log" | tail -1))"
      clean=failed
    fi
    return
  fi
  grep -E "^FAIL" "$dir/run.log" | head -3 | sed 's/^/    /'
  if grep -qE "^FAIL at cycle [0-9]+: ($expect)" "$dir/run.log"; then
    echo "mutant $name: caught"
  else
    echo "mutant $name: NOT caught ($(grep 'passed,' "$dir/run.log" | tail -1))"
    missed=$((missed + 1))
  fi
}

# Sources unchanged, which must pass
check_mutant clean "" ""

# Planted faults in the flag and the cut
check_mutant drop_never "send [0-9]+, (port flush|link down), transmit enable cleared" \
  "s/assign tx_drop = copy_aborted \&\& !transmit_enable;/assign tx_drop = 1'b0;/"
check_mutant flag_only_when_clear_at_abort "send [0-9]+, (port flush|link down), transmit enable cleared after the abort" \
  "s/else if (abort_all \&\& (copy_active || copy_start))/else if (abort_all \&\& !transmit_enable \&\& (copy_active || copy_start))/"
check_mutant flag_never_cleared "send [0-9]+, (port flush|link down), .*next send|tx_drop" \
  "/^      if (copy_done || tx_drop)\$/{n;s/copy_aborted <= 1'b0;/copy_aborted <= copy_aborted;/}"
check_mutant cut_without_abort "send [0-9]+: (stalled copy without an abort|[0-9]+ tx_drop pulses)|send [0-9]+, .*(before the abort|next send)" \
  "s/assign tx_drop = copy_aborted \&\& !transmit_enable;/assign tx_drop = copy_active \&\& !transmit_enable;/"
check_mutant copy_goes_on "send [0-9]+, .*(copy goes on|port not idle|no status)|frame with unknown send id" \
  "s/else if (copy_done || tx_drop)\$/else if (copy_done)/"
check_mutant slots_kept "send [0-9]+, .*(port not idle|no status)|send [0-9]+ is stuck" \
  "s/^    if (copy_done || tx_drop)\$/    if (copy_done)/"
check_mutant last_word_counted "send [0-9]+, .*, cut due in the cycle of the last word" \
  "s/assign copy_done = tx_valid \&\& tx_ready \&\& tx_last \&\& !tx_drop;/assign copy_done = tx_valid \&\& tx_ready \&\& tx_last;/"

echo "transmit enable mutants: $missed missed, clean copy $clean"
test $missed -eq 0 && test "$clean" = passed
