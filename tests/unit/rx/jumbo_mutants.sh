#!/bin/bash
# Jumbo faults that the receive check testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/rx/jumbo_mutants}
source_file=$root/rtl/rx/receive_check.sv
missed=0
clean="not run"

# Build a copy of the receive check with one edit and expect a named failure
check_mutant() {
  local name=$1 expect=$2 edit=$3
  local dir=$build/$name
  mkdir -p "$dir"
  sed "$edit" "$source_file" > "$dir/receive_check.sv"
  if [ -n "$edit" ] && cmp -s "$source_file" "$dir/receive_check.sv"; then
    echo "mutant $name: the edit matched no line"
    missed=$((missed + 1))
    return
  fi
  local label="mutant $name"
  [ -n "$edit" ] || label="clean copy"
  echo "$label: building"
  if ! verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_receive_check -Mdir "$dir/obj" -o Vmutant "$root/rtl/common/tso_pkg.sv" \
      "$dir/receive_check.sv" "$here/tb_receive_check.sv" > "$dir/build.log" 2>&1; then
    echo "$label: build failed, see $dir/build.log"
    missed=$((missed + 1))
    return
  fi
  "$dir/obj/Vmutant" > "$dir/run.log" 2>&1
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
  if grep -qE "^FAIL ($expect)" "$dir/run.log"; then
    echo "mutant $name: caught"
  else
    echo "mutant $name: NOT caught ($(grep 'passed,' "$dir/run.log" | tail -1))"
    missed=$((missed + 1))
  fi
}

# Sources unchanged, which must pass
check_mutant clean "" ""

# Planted faults
check_mutant more_never "packet [0-9]+ \\(index [0-4] of a (2041|4081|4096|4100|8192|9018)-byte frame\\)" \
  "s/frame_length\[13:12\], header_index, !last_packet, 12'd0}/frame_length[13:12], header_index, 1'b0, 12'd0}/"
check_mutant length_top_dropped "packet [0-9]+ \\(index [0-4] of a (4096|4100|8192|9018)-byte frame\\)" \
  "s/frame_length\[13:12\], header_index, !last_packet, 12'd0}/2'd0, header_index, !last_packet, 12'd0}/"
check_mutant index_dropped "packet [0-9]+ \\(index [1-4] of a (2041|4081|4096|4100|8192|9018)-byte frame\\)" \
  "s/frame_length\[13:12\], header_index, !last_packet, 12'd0}/frame_length[13:12], 3'd0, !last_packet, 12'd0}/"
check_mutant limit_9017 "split delivery: " \
  "s/MAX_FRAME      = 9018;/MAX_FRAME      = 9017;/"
check_mutant pause_on_1672 "PAUSE (request|follows)" \
  "s/PAUSE_ON_USED  = 13'd1664;/PAUSE_ON_USED  = 13'd1672;/"
check_mutant pause_off_1400 "PAUSE (request|follows)" \
  "s/PAUSE_OFF_USED = 13'd1408;/PAUSE_OFF_USED = 13'd1400;/"
check_mutant room_short "full buffer keeps|packet [0-9]+ \\(index 0 of a 1000-byte frame\\)" \
  "s/ROOM_USED = 13'd4091;/ROOM_USED = 13'd4011;/"
check_mutant segment_sum_26_bits "packet [0-9]+ \\(index [0-4] of a 9018-byte frame\\)" \
  "s/logic \[28:0\] segment_sum;/logic [25:0] segment_sum;/"
check_mutant no_room_uncounted "last words: " \
  "s/rx_drop_pulse  <= frame_fcs_ok ? !keep : frame_reason == 2'd2;/rx_drop_pulse  <= frame_fcs_ok \&\& !keep;/"
check_mutant enable_every_beat "receive enable: " \
  "s/if (beat_index == '0) frame_enabled <= receive_enable;/frame_enabled <= receive_enable;/"
check_mutant enable_ignored "receive enable: " \
  "s/wire       keep = frame_fcs_ok \&\& frame_enabled \&\& !no_room \&\&/wire       keep = frame_fcs_ok \&\& !no_room \&\&/"

echo "jumbo mutants: $missed missed, clean copy $clean"
test $missed -eq 0 && test "$clean" = passed
