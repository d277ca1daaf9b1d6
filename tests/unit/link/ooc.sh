#!/bin/sh
# Synthesize the host link and time its fabric logic out of context.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/ouachita-build/link}
mkdir -p "$build"
sed 's/\bsequence;/sequence_number;/' "$root/rtl/common/tso_pkg.sv" > "$build/tso_pkg.sv"
sources="$build/tso_pkg.sv $(ls "$root"/rtl/link/*.sv | tr '\n' ' ')"
seeds=${*:-1}

# The gearing cells come from the yosys ECP5 cell library as black boxes.
echo "synthesizing host_link with its I/O cells"
yosys -q -l "$build/synth_host_link.log" \
  -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes $sources --top host_link; synth_ecp5 -nowidelut -top host_link -json $build/host_link.json; stat"

# The gearing cells cannot be placed without pins, so time the fabric below them.
echo "synthesizing host_link_core"
yosys -q -l "$build/synth_core.log" \
  -p "read_slang $sources --top host_link_core; synth_ecp5 -nowidelut -top host_link_core -json $build/host_link_core.json; stat"

# place and route each seed given (1 when none is), two at a time
echo "placing and routing host_link_core out of context, seeds $seeds"
status=0
echo $seeds | tr ' ' '\n' | xargs -P 2 -I SEED \
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 --seed SEED \
    --json "$build/host_link_core.json" --pre-pack "$root/tests/unit/link/ooc_clocks.py" \
    --report "$build/host_link_core_report_seedSEED.json" -l "$build/pnr_core_seedSEED.log" \
    --quiet || status=1

# report every seed, then fail if any of them missed a clock
for seed in $seeds; do
  echo "seed $seed"
  grep -E "Max frequency for clock" "$build/pnr_core_seed$seed.log" | tail -3 || status=1
done
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" "$build/pnr_core_seed$(echo $seeds | cut -d' ' -f1).log" | tail -4
exit $status
