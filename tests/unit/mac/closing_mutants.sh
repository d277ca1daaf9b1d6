#!/bin/bash
# Closing-cycle faults that the MAC testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/mac/closing_mutants}
missed=0
clean="not run"

# Build a copy of one MAC file with one edit and expect a named failure
check_mutant() {
  local name=$1 file=$2 expect=$3 edit=$4
  local dir=$build/$name
  local sources=("$root/rtl/sys/reset_release.sv" "$root/rtl/mac/mac_crc.sv" "$root/rtl/mac/mac_frame_fifo.sv"
                 "$root/rtl/mac/mac_transmit.sv" "$root/rtl/mac/mac_receive.sv" "$root/rtl/mac/mac.sv")
  mkdir -p "$dir"
  sed "$edit" "$root/rtl/mac/$file" > "$dir/$file"
  if [ -n "$edit" ] && cmp -s "$root/rtl/mac/$file" "$dir/$file"; then
    echo "mutant $name: the edit matched no line"
    missed=$((missed + 1))
    return
  fi
  for k in "${!sources[@]}"; do
    [ "$(basename "${sources[$k]}")" = "$file" ] && sources[$k]=$dir/$file
  done
  local label="mutant $name"
  [ -n "$edit" ] || label="clean copy"
  echo "$label: building"
  if ! verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_mac -Mdir "$dir/obj" -o Vmutant "${sources[@]}" \
      "$root/sim/prim/DP16KD.sv" "$root/sim/prim/IDDRX1F.sv" "$root/sim/prim/ODDRX1F.sv" "$here/tb_mac.sv" > "$dir/build.log" 2>&1; then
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
check_mutant clean mac.sv "" ""

# Planted faults in the closing cycle and the flags that it reads
check_mutant final_at_frame_end mac_receive.sv "1-cycle gaps: burst" \
  "s/      final_write <= end_write \&\& (opened || room);/      final_write <= state == DATA \&\& !rx_valid \&\& (fill != '0 || pending_valid) \&\& (opened || room);/"
check_mutant crc_kept_in_closing mac_receive.sv "2-cycle gaps: burst" \
  "s/^          crc           <= '1;/          if (!rx_valid \&\& !closing) crc <= '1;/"
check_mutant pending_kept_in_closing mac_receive.sv "1-cycle gaps: burst" \
  "s/^          pending_valid <= 1'b0;/          if (!closing) pending_valid <= 1'b0;/"
check_mutant length_kept_by_next_byte mac_receive.sv "63-byte runts beside 64-byte frames: burst" \
  "s/^          long_enough   <= 1'b0;/          if (!rx_valid) long_enough <= 1'b0;/"
check_mutant pause_match_kept_by_next_byte mac_receive.sv "PAUSE between data frames: burst 1" \
  "s/^          pause_match   <= 1'b1;/          if (!rx_valid) pause_match <= 1'b1;/"
check_mutant oversize_kept_by_next_byte mac_receive.sv "9,023-byte frames beside 64-byte frames: burst" \
  "s/^          oversize      <= 1'b0;/          if (!rx_valid) oversize <= 1'b0;/"
check_mutant wrong_first_byte_as_sfd mac_receive.sv "stray bursts: [0-9]+ last words" \
  "s/            else                       state <= DISCARD;/            else                       state <= DATA;/"
check_mutant limit_1517 mac_receive.sv "[0-9]+ FCS error and [0-9]+ oversize pulses for good frames 1 or 2" \
  "s/parameter int MAX_BYTES = 9022/parameter int MAX_BYTES = 1517/"

# Planted faults in closing a frame cut by an rx reset
check_mutant no_closing_word mac.sv "frame after an rx reset in the closing cycle" \
  "s/else if (receive_reset_seen\[1\] \&\& delivering) closing <= 1'b1;/else if (receive_reset_seen[1] \&\& delivering) closing <= 1'b0;/"
check_mutant closing_word_counted mac.sv "no FCS error or oversize pulse for the frame cut in its closing cycle" \
  "s/wire   frame_failed         = take \&\& rx_last \&\& !rx_fcs_ok \&\& !closing;/wire   frame_failed         = take \&\& rx_last \&\& !rx_fcs_ok;/"

echo "closing mutants: $missed missed, clean copy $clean"
test $missed -eq 0 && test "$clean" = passed
