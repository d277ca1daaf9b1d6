#!/bin/bash
# Jumbo faults that the header generator testbench must catch
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MUTANT_BUILD:-$root/build/unit/hdr/jumbo_mutants}
package=${PACKAGE:-$root/rtl/common/tso_pkg.sv}
missed=0
clean="not run"

# Build a copy of one RTL file with one edit and expect a named failure
check_mutant() {
  local name=$1 file=$2 expect=$3 edit=$4
  local dir=$build/$name
  local sources=("$package" "$root/rtl/hdr/flow_cache.sv" "$root/rtl/hdr/header_generator.sv")
  mkdir -p "$dir"
  sed "$edit" "$root/rtl/hdr/$file" > "$dir/$file"
  if [ -n "$edit" ] && cmp -s "$root/rtl/hdr/$file" "$dir/$file"; then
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
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module header_generator_tb \
      -Mdir "$dir/obj" "${sources[@]}" "$here/header_generator_tb.sv" -o Vmutant > "$dir/build.log" 2>&1; then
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
  if grep -qE "^FAIL: ($expect)" "$dir/run.log"; then
    echo "mutant $name: caught"
  else
    echo "mutant $name: NOT caught ($(grep 'passed,' "$dir/run.log" | tail -1))"
    missed=$((missed + 1))
  fi
}

# Sources unchanged, which must pass
check_mutant clean header_generator.sv "" ""

# Planted faults
check_mutant limit_9019 header_generator.sv "(VLAN IPv4 header 58 plus MSS 8,961|header 138 plus MSS 8,881|header length plus MSS 9015)" \
  "s/15'(header_length) + 15'(mss) > 15'(FRAME_LIMIT)/15'(header_length) + 15'(mss) > 15'(FRAME_LIMIT + 1)/"
check_mutant limit_9017 header_generator.sv "(jumbo vlan context|header length plus MSS 9014 is legal)" \
  "s/15'(header_length) + 15'(mss) > 15'(FRAME_LIMIT)/15'(header_length) + 15'(mss) >= 15'(FRAME_LIMIT)/"
check_mutant untagged_9018 header_generator.sv "(header length plus MSS 9018 is illegal without|encapsulated header 54 plus MSS 8,96[14])" \
  "s/ > 15'(FRAME_LIMIT) - (vlan ? 15'd0 : 15'd4)/ > 15'(FRAME_LIMIT)/"
check_mutant tcp_length_12_bits header_generator.sv "jumbo (ipv4|ipv6|vlan|longest)[a-z ]* segment [0-9]+ header" \
  "s/      logic \[15:0\] tcp_length;/      logic [11:0] tcp_length;/"
check_mutant ip_length_13_bits header_generator.sv "jumbo (ipv4|vlan|longest|vxlan)[a-z0-9, ]* segment [0-9]+ (header|outer)" \
  "s/      logic \[15:0\] ip_length;/      logic [12:0] ip_length;/"

echo "jumbo mutants: $missed missed, clean copy $clean"
test $missed -eq 0 && test "$clean" = passed
