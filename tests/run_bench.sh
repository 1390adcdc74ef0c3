#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/bench
period_ns=$(awk -v period="${CLK_PERIOD:?the clk period is not set}" 'BEGIN { print period / 1000 }')
read -r -a tests <<< "${BENCH_TESTS:-peak workload stall axi reset_clk reset_apb reset_both apb eye border error error_seen}"
read -r -a extra <<< "${BENCH_PLUSARGS:-}"

mkdir -p "$build/logs"

# every RTL file must be in the list, so that a new unit is never left out
missing=0
for file in rtl/*.sv; do
  if ! grep -qx "$file" tb/psc_tb.f; then
    echo "FAIL file list: $file is not in tb/psc_tb.f"
    missing=1
  fi
done
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "FAIL file list: $file does not exist"
    missing=1
  fi
done < tb/psc_tb.f
[ "$missing" -eq 0 ] || exit 1

# model cases
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module psc_ref_cases \
    --Mdir "$build/cases" tb/psc_ref_pkg.sv tests/cases/psc_ref_cases.sv > "$build/logs/cases_build.log" 2>&1; then
  echo "FAIL model cases: build, see $build/logs/cases_build.log"
  exit 1
fi
passed=0
failed=0
"$build/cases/Vpsc_ref_cases" > "$build/logs/cases.log" 2>&1
if grep -q '^CASES PASS$' "$build/logs/cases.log"; then
  echo "PASS model cases: $(grep -E '^[0-9]+ passed' "$build/logs/cases.log")"
  passed=$((passed + 1))
else
  echo "FAIL model cases, see $build/logs/cases.log"
  failed=$((failed + 1))
fi

# bench
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module psc_tb \
    --Mdir "$build/obj" -f tb/psc_tb.f tests/models/tie_cells.sv > "$build/logs/build.log" 2>&1; then
  echo "FAIL bench build, see $build/logs/build.log"
  exit 1
fi
echo "clk period ${period_ns} ns"
echo "bench built in $(printf '%.0f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

total=0
for test in "${tests[@]}"; do
  log="$build/logs/$test.log"
  begin=$(date +%s.%N)
  timeout 300 "$build/obj/Vpsc_tb" "+test=$test" "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)

  # the simulator's own report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    printf 'PASS test=%-10s %6.2f s  %s\n' "$test" "$seconds" "$figures"
    passed=$((passed + 1))
  else
    printf 'FAIL test=%-10s %6.2f s  %s(exit %d, %s)\n' "$test" "$seconds" "$figures" "$status" "$log"
    failed=$((failed + 1))
  fi
done

printf 'all runs: %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
