#!/usr/bin/env bash
# status_bench.sh SOURCE_ROOT OUT_DIR: the unit bench of the AXI read master and tests of the top
# bench on the RTL and bench under SOURCE_ROOT; SIMULATE holds the simulator's command line. The
# top bench is built with the assertions on the status copies and on ERROR_SEEN's record unless
# STATUS_COPY_CHECKS is 0, which builds it as the sign-off does. Prints one line per run and exits
# 1 if any run fails.
set -u
root=$1
out=$2
: "${SIMULATE:?SIMULATE is not set}"
period_ns=$(awk -v period="${CLK_PERIOD:?the clk period is not set}" 'BEGIN { print period / 1000 }')
tests=${STATUS_BENCH_TESTS:-peak workload stall axi reset_clk reset_apb reset_both apb eye border error error_seen}
unit=${STATUS_BENCH_UNIT:-1}
copy_checks=${STATUS_COPY_CHECKS:-1}
mkdir -p "$out"

printf '%s\n' "$root"/rtl/psc_pkg.sv "$root"/rtl/psc_clock_gate.sv "$root"/rtl/psc_axi_read.sv \
  "$root"/tb/models/ICGx1_ASAP7_75t_L.sv "$root"/tb/psc_axi_read_tb.sv > "$out/unit.f"
{ sed "s|^|$root/|" "$root/tb/psc_tb.f"; echo "$root/tests/models/tie_cells.sv"; } > "$out/top.f"
for file in $(cat "$out/unit.f" "$out/top.f"); do
  [ -f "$file" ] || { echo "status bench: FAIL: $file does not exist"; exit 1; }
done

defines=
label="with status copy checks"
if [ "$copy_checks" != 0 ]; then
  defines=+define+PSC_STATUS_COPY_CHECKS
else
  label="as the sign-off builds it"
fi

# a run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL
verdict() {
  local log=$1 status=$2
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo pass
  else
    echo FAIL
  fi
}

failed=0
runs=0
if [ "$unit" != 0 ]; then
  status=0
  timeout 600 $SIMULATE --top psc_axi_read_tb -f "$out/unit.f" +test=errors +period_ns=$period_ns > "$out/unit.log" 2>&1 || status=$?
  result=$(verdict "$out/unit.log" $status)
  echo "status bench: unit psc_axi_read_tb: $result ($(grep -m1 '^bench:' "$out/unit.log"))"
  runs=$((runs + 1))
  [ "$result" = pass ] || failed=$((failed + 1))
fi

for test in $tests; do
  status=0
  timeout 600 $SIMULATE --top psc_tb $defines -f "$out/top.f" +test=$test +period_ns=$period_ns \
    > "$out/$test.log" 2>&1 || status=$?
  result=$(verdict "$out/$test.log" $status)
  summary=$(grep -m1 -E 'status copies checked|STATUS reads' "$out/$test.log" | sed 's/^bench: //')
  echo "status bench: top $test $label: $result ($summary)"
  runs=$((runs + 1))
  [ "$result" = pass ] || failed=$((failed + 1))
done

echo "status bench: $((runs - failed)) of $runs runs passed"
[ "$failed" -eq 0 ]
