#!/usr/bin/env bash
# RTL line coverage of the card testbench
set -euo pipefail

ROOT=${ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
BUILD=${BUILD:-$(cd "$(dirname "$0")/.." && pwd)/build/verif/coverage}
JOBS=${JOBS:-2}
MINIMUM=${MINIMUM:-0}
cd "$ROOT"

# Take the cases from the command line, or every case that tb/tb.mk runs on the short-timer build
if [ $# -gt 0 ]; then
  cases=("$@")
else
  read -r -a cases <<< "$(make --no-print-directory -s -f tb/tb.mk -f verif/coverage.mk coverage-cases)"
fi
echo "coverage: cases ${cases[*]}, build in $BUILD"

# Build the testbench with line coverage of the RTL only
mkdir -p "$BUILD/short"
rm -f "$BUILD"/*.dat
make --no-print-directory -f tb/tb.mk -f verif/coverage.mk tb-build TB_BUILD="$BUILD" TB_JOBS="$JOBS" > "$BUILD/build.log" 2>&1 \
  || { tail -20 "$BUILD/build.log"; echo "coverage: build failed, see $BUILD/build.log"; exit 1; }
echo "coverage: testbench built"

# Run each case, with its own plusargs after a colon
passed=0
failed=0
files=()
for entry in "${cases[@]}"; do
  name=${entry%%:*}
  options=""
  [ "$name" != "$entry" ] && options=${entry#*:}
  label=$(echo "$entry" | tr -c 'a-zA-Z0-9_\n' '_')
  echo "coverage: running case $name $options"
  if (cd "$BUILD/short" && ./tb_top +case="$name" $options +verilator+coverage+file+"$BUILD/$label.dat") \
       > "$BUILD/$label.log" 2>&1; then
    echo "coverage: case $name passed, $(grep -E '^[0-9]+ passed, [0-9]+ failed' "$BUILD/$label.log" | tail -1)"
    passed=$((passed + 1))
  else
    echo "coverage: case $name FAILED, see $BUILD/$label.log"
    failed=$((failed + 1))
  fi
  if [ -s "$BUILD/$label.dat" ]; then
    files+=("$BUILD/$label.dat")
    passed=$((passed + 1))
  else
    echo "coverage: no coverage file from case $name"
    failed=$((failed + 1))
  fi
done
[ ${#files[@]} -gt 0 ] || { echo "coverage: nothing to merge"; echo "$passed passed, $((failed + 1)) failed"; exit 1; }

# Merge, annotate and report
verilator_coverage --write "$BUILD/merged.dat" "${files[@]}"
verilator_coverage --annotate "$BUILD/annotated" --annotate-min 1 "$BUILD/merged.dat" | tail -1
python3 verif/coverage_report.py "$BUILD/merged.dat" --rtl "$ROOT/rtl" | tee "$BUILD/report.txt"
echo "coverage: annotated sources in $BUILD/annotated, report in $BUILD/report.txt"
total=$(sed -n 's/^RTL line coverage \([0-9.]*\) %.*/\1/p' "$BUILD/report.txt")
if python3 -c "import sys; sys.exit(float('$total') < float('$MINIMUM'))"; then
  passed=$((passed + 1))
else
  echo "coverage: $total % is below the minimum of $MINIMUM %"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
