#!/bin/bash
# Clocks, resets and pin plan unit tests
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}/unit/sys
mkdir -p "$build"
status=0

echo "sys: building clocks_resets testbench"
if verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_clocks_resets -Mdir "$build/obj" -o tb_clocks_resets \
    "$root/rtl/sys/reset_release.sv" "$root/rtl/sys/clock_monitor.sv" \
    "$root/rtl/sys/mdio_master.sv" "$root/rtl/sys/flash_access.sv" "$root/rtl/sys/clocks_resets.sv" \
    "$root/sim/prim/EHXPLLL.sv" "$root/sim/prim/USRMCLK.sv" \
    "$here/tb_clocks_resets.sv" > "$build/build.log" 2>&1; then
  echo "sys: running clocks_resets testbench"
  "$build/obj/tb_clocks_resets" "$@" | tee "$build/run.log"
  grep -q "^[0-9]* passed, 0 failed" "$build/run.log" || status=1
else
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  status=1
fi

echo "sys: pin check"
python3 "$here/test_check_pins.py" "$@" || status=1
exit $status
