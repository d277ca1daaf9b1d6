#!/bin/sh
# Segmenter unit test
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build}/unit/seg
RTL_ROOT=${RTL_ROOT:-$ROOT}
PACKAGE=${PACKAGE:-$RTL_ROOT/rtl/common/tso_pkg.sv}
SEED=${SEED:-1}
RTL="$PACKAGE $RTL_ROOT/rtl/seg/segmenter_fifo.sv $RTL_ROOT/rtl/seg/line_buffer.sv $RTL_ROOT/rtl/seg/segmenter.sv"

echo "lint"
verilator --lint-only -Wall "$ROOT/tests/unit/seg/lint.vlt" $RTL --top-module segmenter

echo "build"
mkdir -p "$BUILD"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module segmenter_tb -Mdir "$BUILD" -o segmenter_tb \
  $RTL "$ROOT/tests/unit/seg/segmenter_tb.sv" > "$BUILD/build.log"

echo "run, seed $SEED"
"$BUILD/segmenter_tb" +seed="$SEED" "$@" | tee "$BUILD/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$BUILD/run.log"
