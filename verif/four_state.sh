#!/usr/bin/env bash
# Four-state reset run in Icarus
set -euo pipefail

ROOT=${ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
BUILD=${BUILD:-$(cd "$(dirname "$0")/.." && pwd)/build/verif/four_state}
SHORT_TIMERS=${SHORT_TIMERS:-1}
TESTBENCH=${TESTBENCH:-$ROOT/verif/four_state_tb.sv}
cd "$ROOT"

# Collect the RTL in package order
rm -rf "$BUILD"
mkdir -p "$BUILD/rtl"
make -s -C "$ROOT" build/rtl.f
files=$(cat build/rtl.f)
prims=$(ls sim/prim/*.sv)
echo "four-state: $(echo $files | wc -w) RTL files, SHORT_TIMERS=$SHORT_TIMERS, build in $BUILD"

# Compile the RTL as it stands, and report what Icarus cannot take
echo "four-state: compiling the RTL unchanged with iverilog -g2012"
if iverilog -g2012 -o "$BUILD/direct.vvp" -s four_state_tb -P four_state_tb.SHORT_TIMERS=$SHORT_TIMERS \
     $files $prims "$TESTBENCH" > "$BUILD/direct.log" 2>&1; then
  image="$BUILD/direct.vvp"
  echo "four-state: the RTL compiles unchanged"
else
  grep -v "sorry: constant selects\|cannot be synthesized" "$BUILD/direct.log" | head -10 | sed 's/^/  iverilog: /'
  echo "four-state: the RTL does not compile unchanged, running a rewritten copy in $BUILD/rtl"
  python3 verif/icarus_rewrite.py --root "$ROOT" --out "$BUILD/rtl" --file-list build/rtl.f \
    --compile iverilog -g2012 -o "$BUILD/rewritten.vvp" -s four_state_tb -P four_state_tb.SHORT_TIMERS=$SHORT_TIMERS \
    $files $(printf "$ROOT/%s " $prims) "$TESTBENCH" 2>&1 \
    | grep -v "sorry: constant selects\|cannot be synthesized" | tee "$BUILD/rewrite.log"
  image="$BUILD/rewritten.vvp"
fi
test -f "$image"

# Run from power-up, and fail unless the summary line is clean
echo "four-state: running vvp"
timeout 1800 vvp -n "$image" | tee "$BUILD/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/run.log" | tail -1 || true)
assertions=$(grep -c '^ERROR: ' "$BUILD/run.log" || true)
echo "four-state: $assertions RTL assertion messages, see $BUILD/run.log"
echo "${summary:-0 passed, 1 failed}"
[ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]
