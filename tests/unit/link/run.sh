#!/bin/sh
# Build and run the host link unit testbench with Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-${BUILD:-$root/build}/unit/link}
mkdir -p "$build"

echo "building"
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_host_link -Mdir "$build/obj" -o tb_host_link \
  "$root/rtl/common/tso_pkg.sv" "$root/rtl/link/link_crc_pkg.sv" \
  "$root"/sim/prim/ECLKSYNCB.sv "$root"/sim/prim/CLKDIVF.sv "$root"/sim/prim/DELAYF.sv \
  "$root"/sim/prim/IDDRX2F.sv "$root"/sim/prim/ODDRX2F.sv "$root"/sim/prim/DP16KD.sv \
  $(ls "$root"/rtl/link/*.sv | grep -v link_crc_pkg) \
  "$root/tests/unit/link/tb_host_link.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# run the three groups of steps side by side
for part in 1 2 3; do
  echo "running part $part"
  # keep the exit code of a run that an RTL assertion stops, which set -e would drop
  ( status=0
    "$build/obj/tb_host_link" +part=$part "$@" > "$build/tb_host_link_$part.log" 2>&1 || status=$?
    echo $status > "$build/tb_host_link_$part.status" ) &
done
wait

passed=0
failed=0
for part in 1 2 3; do
  log="$build/tb_host_link_$part.log"
  status=$(cat "$build/tb_host_link_$part.status")
  sed "s/^/part $part: /" "$log"
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$closing" ]; then
    echo "part $part: no closing line (exit $status)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + ${closing%% passed*}))
  part_failed=${closing#*passed, }
  failed=$((failed + ${part_failed%% failed}))

  # fail on any assertion in the RTL, which also stops the run
  if grep -q '%Error' "$log" || [ "$status" != 0 ]; then
    echo "part $part: RTL assertion or early stop, exit $status:"
    grep -m 5 '%Error' "$log" || true
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
