#!/bin/sh
# Fetch unit lint and test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FETCH_BUILD:-${BUILD:-$root/build}/unit/fetch}
seed=${1:-1}
rtl=${FETCH_RTL:-$root/rtl/fetch}
mkdir -p "$build/src"

sources="$root/rtl/common/tso_pkg.sv $rtl/fetch_ring.sv $rtl/fetch_port.sv $rtl/fetch.sv"

echo "lint"
verilator --lint-only -Wall "$root/tests/unit/fetch/lint.vlt" $sources --top-module fetch

echo "build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module fetch_tb -Mdir "$build/obj" -o fetch_tb \
  $sources "$root/tests/unit/fetch/fetch_tb.sv" > "$build/verilator.log" 2>&1 \
  || { tail -40 "$build/verilator.log"; exit 1; }

echo "run, seed $seed"
"$build/obj/fetch_tb" +seed="$seed" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
