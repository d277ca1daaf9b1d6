#!/bin/bash
# Receive check unit test
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}/unit/rx
mkdir -p "$build"

echo "rx: linting"
verilator --lint-only -Wall --top-module receive_check \
  "$root/rtl/common/tso_pkg.sv" "$root/rtl/rx/receive_check.sv" > "$build/lint.log" 2>&1 || true
if grep -q "^%\(Warning\|Error\)[^ ]*: [^ ]*receive_check.sv:" "$build/lint.log"; then
  grep -A4 "^%\(Warning\|Error\)[^ ]*: [^ ]*receive_check.sv:" "$build/lint.log" | head -30
  echo "0 passed, 1 failed"
  exit 1
fi

echo "rx: building"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_receive_check -Mdir "$build/obj" -o tb_receive_check \
  "$root/rtl/common/tso_pkg.sv" "$root/rtl/rx/receive_check.sv" \
  "$here/tb_receive_check.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

echo "rx: running"
"$build/obj/tb_receive_check" "$@" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed" "$build/run.log"
