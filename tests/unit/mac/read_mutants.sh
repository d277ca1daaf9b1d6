#!/bin/bash
# Transmit read faults that the MAC testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/mac/read_mutants}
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

# Planted faults in the transmit FIFO's read latency and the transmitter's read pipeline
check_mutant take_one_cycle_early mac_transmit.sv "FIFO word [0-9]+ in next_word" \
  "s/  wire arriving     = read_pending\[2\];/  wire arriving     = read_pending[1];/"
check_mutant fifo_one_cycle_late mac_frame_fifo.sv "FIFO word [0-9]+ in next_word" \
  "s/^    logic \[SELECT_BITS-1:0\] read_block \[2\];/    logic [SELECT_BITS-1:0] read_block [2];\n    logic [WIDTH-1:0] late_data;/; s/^      read_data     <= block_data\[read_block\[1\]\]\[WIDTH-1:0\];/      late_data <= block_data[read_block[1]][WIDTH-1:0];\n      read_data <= late_data;/"
check_mutant fetch_one_byte_late mac_transmit.sv "FIFO word loaded 1 cycle before it was taken" \
  "s/(state == PREAMBLE \&\& count == 4'd4)/(state == PREAMBLE \&\& count == 4'd5)/; s/(state == DATA \&\& byte_index == 2'd0 \&\& !word_last)/(state == DATA \&\& byte_index == 2'd1 \&\& !word_last)/"
check_mutant last_flag_from_next_word mac_transmit.sv "transmit frame [0-9]+ \(|jumbo transmit frame" \
  "s/  wire next_is_last = arriving ? read_data\[33\] : next_last;/  wire next_is_last = next_last;/"

echo "read mutants: $missed missed, clean copy $clean"
test $missed -eq 0 && test "$clean" = passed
