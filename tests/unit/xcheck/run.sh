#!/bin/bash
# Structural crossing check on the two-clock case
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}/unit/xcheck
cases=$root/tests/cases/xcheck
check="python3 $root/scripts/check_crossings.py"
mkdir -p "$build"
passed=0
failed=0

result() {
  if [ "$1" = 0 ]; then
    echo "xcheck: $2: passed"
    passed=$((passed + 1))
  else
    echo "xcheck: $2: FAILED"
    failed=$((failed + 1))
  fi
}

# synthesize the case
echo "xcheck: synthesizing the two-clock case"
if ! yosys -q -l "$build/yosys.log" -p "read_slang $cases/two_clock.sv --top two_clock; \
    synth_ecp5 -nowidelut -top two_clock; write_json $build/two_clock.json" > /dev/null 2>&1; then
  tail -20 "$build/yosys.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# the direct path is the only unlisted crossing
echo "xcheck: checking the case against its own table"
$check "$build/two_clock.json" "$cases/clocks.rst" --verbose > "$build/case.log" 2>&1
code=$?
sed 's/^/    /' "$build/case.log"
unlisted=$(grep -c '^UNLISTED' "$build/case.log")
test $code = 1 && test "$unlisted" = 1 && grep -Eq '^UNLISTED data a -> b: direct(_out)? from source$' "$build/case.log"
result $? "direct crossing reported as the only unlisted one"
grep -q '^accepted row 1: data a -> b: level_sync\[0\] from source$' "$build/case.log"
result $? "synchronizer first stage accepted"
grep -q '^a  *b  *data  *1  *1$' "$build/case.log"
result $? "summary counts the a to b pair"

# a row for the direct path lets the check pass
echo "xcheck: checking with a row that lists the direct path"
sed 's/``level_sync\[0\]``/``level_sync[0]`` ``direct``/' "$cases/clocks.rst" > "$build/listed.rst"
$check "$build/two_clock.json" "$build/listed.rst" > "$build/listed.log" 2>&1
result $? "listed direct path passes"

# a row whose registers are not in the netlist is stale
echo "xcheck: checking with a stale row"
sed 's/``source``/``no_such_register``/' "$cases/clocks.rst" > "$build/stale.rst"
sed 's/``level_sync\[0\]``/``level_sync[0]`` ``direct``/' "$build/stale.rst" > "$build/stale_listed.rst"
$check "$build/two_clock.json" "$build/stale_listed.rst" > "$build/stale.log" 2>&1
code=$?
test $code = 1 && grep -q '^STALE row 2' "$build/stale.log"
result $? "stale row fails"

# a decode in front of a synchronizer and a reset from the other domain outside
# a reset chain fail even though the table lists their registers
echo "xcheck: synthesizing and checking the hazard case"
if yosys -q -l "$build/hazards_yosys.log" -p "read_slang $cases/hazards.sv --top hazards; \
    synth_ecp5 -nowidelut -top hazards; write_json $build/hazards.json" > /dev/null 2>&1; then
  $check "$build/hazards.json" "$cases/hazards.rst" > "$build/hazards.log" 2>&1
  code=$?
  sed 's/^/    /' "$build/hazards.log"
  test $code = 1 && test "$(grep -c '^UNLISTED' "$build/hazards.log")" = 2 \
    && grep -q '^UNLISTED data a -> b: joined_sync\[0\] .*(logic joins source\[0\] and source\[1\]' "$build/hazards.log" \
    && grep -Eq '^UNLISTED reset a -> b: (held|reset_out) .*not a reset synchronizer stage' "$build/hazards.log"
  result $? "decode before a synchronizer and unsynchronized reset fail"
else
  tail -20 "$build/hazards_yosys.log"
  result 1 "hazard case synthesis"
fi

# a domain kept for one clock-only cell passes with that cell alone, and fails
# with a flop of its own, with data into the cell, or with a pattern that names
# no cell of the domain
echo "xcheck: synthesizing and checking the clock-only case"
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v
for top in clock_only clock_only_broken; do
  yosys -q -l "$build/${top}_yosys.log" -p "read_slang -v $cells_bb $cases/clock_only.sv --top $top; \
      synth_ecp5 -nowidelut -top $top; write_json $build/$top.json" > /dev/null 2>&1 \
    || tail -20 "$build/${top}_yosys.log"
done
$check "$build/clock_only.json" "$cases/clock_only.rst" > "$build/clock_only.log" 2>&1
code=$?
sed 's/^/    /' "$build/clock_only.log"
test $code = 0 && grep -q 'sequential elements per domain: a 1, c 1$' "$build/clock_only.log"
result $? "clock-only cell alone on its domain passes"
$check "$build/clock_only_broken.json" "$cases/clock_only.rst" > "$build/clock_only_broken.log" 2>&1
code=$?
sed 's/^/    /' "$build/clock_only_broken.log"
test $code = 1 && grep -q '^ERROR held: clocked by c, which row 2' "$build/clock_only_broken.log" \
  && grep -q '^ERROR forward: clock-only element of row 2 takes a signal' "$build/clock_only_broken.log"
result $? "flop on a clock-only domain and data into the clock cell fail"
sed 's/clock only ``forward``/clock only ``no_such_cell``/' "$cases/clock_only.rst" > "$build/clock_only_stale.rst"
$check "$build/clock_only.json" "$build/clock_only_stale.rst" > "$build/clock_only_stale.log" 2>&1
code=$?
test $code = 1 && grep -q '^STALE row 2 .*clock only no_such_cell' "$build/clock_only_stale.log" \
  && grep -q '^ERROR forward: clocked by c' "$build/clock_only_stale.log"
result $? "clock-only pattern that names no cell fails"

# a check that cannot run fails
echo "xcheck: checking missing and broken inputs"
$check "$build/no_such.json" "$cases/clocks.rst" > "$build/missing.log" 2>&1
test $? = 2 && grep -q 'cannot read the netlist' "$build/missing.log"
result $? "missing netlist fails"
head -c 2000 "$build/two_clock.json" > "$build/cut.json"
$check "$build/cut.json" "$cases/clocks.rst" > "$build/cut.log" 2>&1
test $? = 2
result $? "truncated netlist fails"
sed '/^Clock crossings$/,$d' "$cases/clocks.rst" > "$build/no_table.rst"
$check "$build/two_clock.json" "$build/no_table.rst" > "$build/no_table.log" 2>&1
test $? = 2 && grep -q "no section 'Clock crossings'" "$build/no_table.log"
result $? "missing crossing section fails"
sed 's/^     - ``clk_b``$/     - clock b/' "$cases/clocks.rst" > "$build/no_source.rst"
$check "$build/two_clock.json" "$build/no_source.rst" > "$build/no_source.log" 2>&1
test $? = 2
result $? "domain without a netlist source fails"

echo "$passed passed, $failed failed"
test $failed -eq 0
