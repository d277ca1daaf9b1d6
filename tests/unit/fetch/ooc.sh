#!/bin/sh
# Fetch synthesis and out-of-context timing
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FETCH_BUILD:-/var/cache/ouachita-build/fetch}
seed=${1:-1}
mkdir -p "$build/src"

# The package names a field with the reserved word sequence, which no tool parses, so build from a renamed copy.
sed 's/\bsequence;/sequence_number;/' "$root/rtl/common/tso_pkg.sv" > "$build/src/tso_pkg.sv"

echo "synthesis"
yosys -q -l "$build/synth.log" -p "
  read_slang -D SYNTHESIS $build/src/tso_pkg.sv \
    $root/rtl/fetch/fetch_ring.sv $root/rtl/fetch/fetch_port.sv $root/rtl/fetch/fetch.sv --top fetch
  synth_ecp5 -nowidelut -top fetch -json $build/fetch.json
  tee -o $build/synth_stat.txt stat"
grep -E "LUT4|CCU2C|DPR16X4|TRELLIS_FF|DP16KD|PDPW16KD" "$build/synth_stat.txt" | sort -u

# Time each clock a third above its rate: 100 MHz for the 75 MHz core, 167 MHz for the 125 MHz link.
cat > "$build/clocks.py" <<'PY'
ctx.addClock("clk_core", 100)
ctx.addClock("clk_link_rx", 167)
PY

echo "place and route, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$build/fetch.json" --pre-pack "$build/clocks.py" --seed "$seed" \
  --report "$build/report.json" > "$build/pnr.log" 2>&1 || status=$?
grep -E "(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$build/pnr.log" | sed 's/^Info: *//'
grep "Max frequency" "$build/pnr.log" | tail -2 | sed 's/^Info: *//'
exit $status
