#!/bin/bash
# Out-of-context timing of one unit
# usage: flow/ooc.sh TOP SEED CLOCK=MHZ [CLOCK=MHZ ...] -- FILE...
set -euo pipefail
top=$1
seed=$2
shift 2
clocks=()
while [ "$1" != "--" ]; do clocks+=("$1"); shift; done
shift
build=${OOC_BUILD:-build/ooc}/$top/seed$seed
mkdir -p "$build"
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v

echo "ooc $top: synthesis"
yosys -q -l "$build/synth.log" -p "
  read_slang -v $cells_bb -v sim/prim/DP16KD.sv --blackboxed-module DP16KD -v flow/io_cells_bb.v rtl/common/tso_pkg.sv $* --top $top
  techmap -map flow/ooc_io_cells.v
  synth_ecp5 -nowidelut -top $top -json $build/$top.json
  tee -q -o $build/stat.txt stat"

# Constrain each clock a third above its rate
: > "$build/clocks.sdc"
for clock in "${clocks[@]}"; do
  name=${clock%%=*}
  period=$(python3 -c "print(f'{1000.0 / ${clock##*=}:.3f}')")
  echo "create_clock -period $period -name $name [get_ports $name]" >> "$build/clocks.sdc"
done

echo "ooc $top: place and route, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer "${PLACER:-static}" --seed "$seed" \
  --threads "${PNR_THREADS:-1}" \
  --json "$build/$top.json" --sdc "$build/clocks.sdc" --report "$build/report.json" \
  -l "$build/nextpnr.log" > /dev/null 2>&1 || status=$?
grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$build/nextpnr.log" | sed 's/^Info: *//' || true
# Print the routed figures only
# A clock with no register path of its own (clk_gtx90) has no line after routing, so counting lines
# from the end would take a placement estimate of another clock.
awk '/Routing complete/ {routed = 1} routed && /Max frequency/' "$build/nextpnr.log" | sed 's/^Info: *//;s/^ERROR: *//'
echo "ooc $top: nextpnr exit $status"
exit $status
