#!/usr/bin/env bash
# metal_bench.sh SOURCE_ROOT OUT_DIR, with the simulator's command line in SIMULATE and the tests in
# METAL_BENCH_TESTS
set -u
root=$1
out=$2
: "${SIMULATE:?SIMULATE is not set}"
: "${METAL_BENCH_TESTS:?METAL_BENCH_TESTS is not set}"
mkdir -p "$out"

{ sed "s|^|$root/|" "$root/tb/psc_tb.f"; echo "$root/tests/models/tie_cells.sv"; } > "$out/top.f"
for file in $(cat "$out/top.f"); do
  [ -f "$file" ] || { echo "metal bench: FAIL: $file does not exist"; exit 1; }
done

# the bench as the sign-off builds it, with no macro that reaches into the RTL; a run passes on exit 0
# with BENCH PASS as its last line and no BENCH FAIL
failed=0
runs=0
for test in $METAL_BENCH_TESTS; do
  status=0
  timeout 600 $SIMULATE --top psc_tb -f "$out/top.f" +test=$test +period_ns=0.888888 > "$out/$test.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$out/$test.log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$test.log"; then
    result=pass
  else
    result=FAIL
  fi
  echo "metal bench: top $test: $result ($(grep -m1 'STATUS reads' "$out/$test.log" | sed 's/^bench: //'))"
  runs=$((runs + 1))
  [ "$result" = pass ] || failed=$((failed + 1))
done

echo "metal bench: $((runs - failed)) of $runs runs passed"
[ "$failed" -eq 0 ]
