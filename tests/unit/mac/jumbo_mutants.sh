#!/bin/bash
# Jumbo faults that the MAC testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/mac/jumbo_mutants}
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

# Planted faults
check_mutant transmit_4kb mac.sv "transmit FIFO took no word|jumbo transmit" \
  "s/.DEPTH_BITS(12), .BLOCK_RAM_REGISTERED(1'b1)) transmit_fifo/.DEPTH_BITS(10), .BLOCK_RAM_REGISTERED(1'b0)) transmit_fifo/"
check_mutant whole_frame_receive mac.sv "[0-9]+ of 2,255 words had passed|9,022 bytes with FCS" \
  "s/.CUT_THROUGH(1'b1)) receive_fifo/.CUT_THROUGH(1'b0)) receive_fifo/"
check_mutant limit_9023 mac_receive.sv "9,023 bytes with FCS" \
  "s/parameter int MAX_BYTES = 9022/parameter int MAX_BYTES = 9023/"
check_mutant limit_9021 mac_receive.sv "9,022 bytes with FCS" \
  "s/parameter int MAX_BYTES = 9022/parameter int MAX_BYTES = 9021/"
check_mutant count_11_bits mac_receive.sv "9,0[12][0-9] bytes with" \
  "s/  logic \[13:0\] count;/  logic [10:0] count;/"
check_mutant bad_before_oversize mac_receive.sv "9,023 bytes with a bad FCS" \
  "s/    if (oversize)         reason = REASON_OVERSIZE;/    if (oversize \&\& good)  reason = REASON_OVERSIZE;/"
check_mutant oversize_as_fcs mac.sv "[0-9]+ FCS error pulses" \
  "s/assign rx_fcs_error_pulse   = frame_failed \&\& rx_data\[31:30\] == 2'd0;/assign rx_fcs_error_pulse   = frame_failed \&\& !rx_data[31];/"

echo "jumbo mutants: $missed missed, clean copy $clean"
test $missed -eq 0 && test "$clean" = passed
