#!/bin/bash
# MAC unit test
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}/unit/mac
mkdir -p "$build"

echo "mac: building"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mac -Mdir "$build/obj" -o tb_mac \
  "$root/rtl/sys/reset_release.sv" \
  "$root/rtl/mac/mac_crc.sv" "$root/rtl/mac/mac_frame_fifo.sv" "$root/rtl/mac/mac_transmit.sv" \
  "$root/rtl/mac/mac_receive.sv" "$root/rtl/mac/mac.sv" \
  "$root/sim/prim/DP16KD.sv" "$root/sim/prim/IDDRX1F.sv" "$root/sim/prim/ODDRX1F.sv" \
  "$here/tb_mac.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

echo "mac: running"
"$build/obj/tb_mac" "$@" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed" "$build/run.log"
