#!/bin/bash
# UDP faults that the header generator testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/hdr/udp_mutants}
package=${PACKAGE:-$root/rtl/common/tso_pkg.sv}
jobs=${UDP_MUTANT_JOBS:-3}
missed=0

# Build a copy of the header generator with one edit and run the UDP cases
run_copy() {
  local name=$1 edit=$2
  local dir=$build/$name
  mkdir -p "$dir"
  sed "$edit" "$root/rtl/hdr/header_generator.sv" > "$dir/header_generator.sv"
  if [ -n "$edit" ] && cmp -s "$root/rtl/hdr/header_generator.sv" "$dir/header_generator.sv"; then
    echo "mutant $name: the edit matched no line"
    return 1
  fi
  # Build without optimization, which takes a fraction of the time for a short run
  if ! verilator --binary --timing -j 1 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module header_generator_tb \
      -Mdir "$dir/obj" "$package" "$root/rtl/hdr/flow_cache.sv" "$dir/header_generator.sv" \
      "$here/header_generator_tb.sv" -o Vmutant > "$dir/build.log" 2>&1; then
    echo "mutant $name: build failed, see $dir/build.log"
    return 1
  fi
  "$dir/obj/Vmutant" +case=udp > "$dir/run.log" 2>&1
  grep -qE "^[0-9]+ passed, [0-9]+ failed" "$dir/run.log"
}

# Count a mutant as caught by a failure that it names and that the clean copy does not show
judge_mutant() {
  local name=$1 expect=$2
  if [ "$(cat "$build/$name/status")" != 0 ]; then
    cat "$build/$name/progress"
    missed=$((missed + 1))
    return
  fi
  grep -E "^FAIL: ($expect)" "$build/$name/run.log" | head -3 | sed 's/^/    /'
  if grep -E "^FAIL: ($expect)" "$build/$name/run.log" | grep -qvxFf "$build/clean/failures"; then
    echo "mutant $name: caught ($(grep 'passed,' "$build/$name/run.log" | tail -1))"
  else
    echo "mutant $name: NOT caught ($(grep 'passed,' "$build/$name/run.log" | tail -1))"
    missed=$((missed + 1))
  fi
}

# Sources unchanged, whose failures no mutant may count
echo "clean copy: building"
if ! run_copy clean ""; then
  echo "udp mutants: the clean copy did not run"
  exit 1
fi
grep -E "^FAIL" "$build/clean/run.log" > "$build/clean/failures"
sed 's/^/    /' "$build/clean/failures"
echo "clean copy: $(grep 'passed,' "$build/clean/run.log" | tail -1)"

# Planted faults: name, expected failure, edit
mutants=(
  zero_checksum_sent "udp zero checksum"
  "s/tcp_checksum | {16{udp_sum_zero}}/tcp_checksum/"
  pseudo_header_protocol_6 "udp .*header"
  "s/(udp ? 8'd17 : 8'd6)/8'd6/"
  udp_header_12_bytes "udp .*header"
  "s/assign l4_words   = udp ? 4'd2 : tcp_words;/assign l4_words   = udp ? 4'd3 : tcp_words;/"
  tcp_fields_written "udp .*header"
  "s/at_tcp_word\[1\]   <= !udp \&\& next_word == tcp_word + 6'd1;/at_tcp_word[1]   <= next_word == tcp_word + 6'd1;/"
  checksum_lanes "udp .*(header|words)"
  "s/(outer != udp) ? 4'b0011 : 4'b1100/outer ? 4'b0011 : 4'b1100/"
  pass_floor_14 "udp .*writes exactly"
  "s/length_words      = (words > 7'd47) ? 6'd47 : words\[5:0\];/length_words      = (words > 7'd47) ? 6'd47 : (words < 7'd14) ? 6'd14 : words[5:0];/"
  udp_length_at_least "udp .*header length [0-9]+ is illegal"
  "s/udp \&\& header_length != {tcp_word + 6'd2, 2'b10}/udp \&\& header_length < {tcp_word + 6'd2, 2'b10}/"
  udp_length_unchecked "udp .*header length [0-9]+ is illegal"
  "s/ || reserved_set || udp_length_wrong;/ || reserved_set;/"
  tcp_smallest_42 "tcp header length 42 is illegal"
  "s/header_length < (udp ? 8'd42 : 8'd54)/header_length < 8'd42/"
  bit_11_reserved "udp .*(context|is legal)"
  "s/|{cache_read_data\[31:30\], cache_read_data\[15:12\]}/|{cache_read_data[31:30], cache_read_data[15:11]}/"
  reserved_bit_12_free "udp with control bit 12 is illegal"
  "s/|{cache_read_data\[31:30\], cache_read_data\[15:12\]}/|{cache_read_data[31:30], cache_read_data[15:13]}/"
)

# build and run the copies side by side, then judge them in order
running=0
for ((k = 0; k < ${#mutants[@]}; k += 3)); do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  name=${mutants[$k]}
  echo "mutant $name: building"
  mkdir -p "$build/$name"
  ( run_copy "$name" "${mutants[$((k + 2))]}" > "$build/$name/progress" 2>&1; echo $? > "$build/$name/status" ) &
  running=$((running + 1))
done
wait
for ((k = 0; k < ${#mutants[@]}; k += 3)); do
  judge_mutant "${mutants[$k]}" "${mutants[$((k + 1))]}"
done

echo "udp mutants: $missed missed"
test $missed -eq 0
