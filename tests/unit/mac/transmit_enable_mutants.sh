#!/bin/bash
# Transmit enable and tx_drop faults that the MAC testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/mac/transmit_enable_mutants}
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

# Planted faults in the transmit enable crossing and start gate
check_mutant start_gate_removed mac_transmit.sv "data frame [0-9]+ started" \
  "s/frame_ready  <= first_fetched \&\& !paused \&\& transmit_enable \&\& !abort;/frame_ready  <= first_fetched \&\& !paused \&\& !abort;/"
check_mutant synchronizer_bypassed mac.sv "transmit enable [01] reached the start decision after 0 " \
  "s/\.transmit_enable(transmit_enable_sync\[1\])/.transmit_enable(transmit_enable)/"
check_mutant one_synchronizer_flop mac.sv "transmit enable [01] reached the start decision after 1 " \
  "s/\.transmit_enable(transmit_enable_sync\[1\])/.transmit_enable(transmit_enable_sync[0])/"
check_mutant synchronizer_resets_enabled mac.sv "transmit_enable_sync is" \
  "s/if (rst_gtx) transmit_enable_sync <= '0;/if (rst_gtx) transmit_enable_sync <= '1;/"
check_mutant pause_held_too mac_transmit.sv "[0-9]+ PAUSE and [0-9]+ data frames" \
  "s/wire start = start_window \&\& (pause_due || (frame_ready \&\& !abort));/wire start = start_window \&\& transmit_enable \&\& (pause_due || (frame_ready \&\& !abort));/"

# Planted fault in the write drop
check_mutant drop_ignored mac.sv "frames after cut frames|frames around a frame cut" \
  "s/\.write_drop(tx_drop)/.write_drop(1'b0)/"

echo "transmit enable mutants: $missed missed, clean copy $clean"
test $missed -eq 0 && test "$clean" = passed
