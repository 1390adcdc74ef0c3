#!/usr/bin/env bash
# status_bench.sh SOURCE_ROOT OUT_DIR: the unit bench of the AXI read master and every test of the
# top bench with the status copy assertions, on the RTL and bench under SOURCE_ROOT; SIMULATE
# holds the simulator's command line. Prints one line per run and exits 1 if any run fails.
set -u
root=$1
out=$2
: "${SIMULATE:?SIMULATE is not set}"
tests=${STATUS_BENCH_TESTS:-peak workload stall axi reset_clk reset_apb reset_both apb eye border error}
mkdir -p "$out"

printf '%s\n' "$root"/rtl/psc_pkg.sv "$root"/rtl/psc_clock_gate.sv "$root"/rtl/psc_axi_read.sv \
  "$root"/tb/models/ICGx1_ASAP7_75t_L.sv "$root"/tb/psc_axi_read_tb.sv > "$out/unit.f"
{ sed "s|^|$root/|" "$root/tb/psc_tb.f"; echo "$root/tests/models/tie_cells.sv"; } > "$out/top.f"
for file in $(cat "$out/unit.f" "$out/top.f"); do
  [ -f "$file" ] || { echo "status bench: FAIL: $file does not exist"; exit 1; }
done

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
status=0
timeout 600 $SIMULATE --top psc_axi_read_tb -f "$out/unit.f" +test=errors +period_ns=0.888888 > "$out/unit.log" 2>&1 || status=$?
result=$(verdict "$out/unit.log" $status)
echo "status bench: unit psc_axi_read_tb: $result ($(grep -m1 '^bench:' "$out/unit.log"))"
runs=$((runs + 1))
[ "$result" = pass ] || failed=$((failed + 1))

for test in $tests; do
  status=0
  timeout 600 $SIMULATE --top psc_tb +define+PSC_STATUS_COPY_CHECKS -f "$out/top.f" +test=$test +period_ns=0.888888 \
    > "$out/$test.log" 2>&1 || status=$?
  result=$(verdict "$out/$test.log" $status)
  echo "status bench: top $test with status copy checks: $result ($(grep -m1 'status copies checked' "$out/$test.log" | sed 's/^bench: //'))"
  runs=$((runs + 1))
  [ "$result" = pass ] || failed=$((failed + 1))
done

echo "status bench: $((runs - failed)) of $runs runs passed"
[ "$failed" -eq 0 ]
