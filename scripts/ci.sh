#!/usr/bin/env bash
# runs each continuous-integration step, prints one line per step and a summary
set -u
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
passed=0
failed=0
failed_steps=()
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: ${name}: FAIL ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# The lane's proofs and the status benches of one grade run for minutes on a core or two, so they
# run beside the other steps and are collected at the end.
background_names=()
background_pids=()
background_step() {
  local name="$1"
  shift
  rm -f "build/ci/${name}.status"
  (
    start=$SECONDS
    if "$@" >"build/ci/${name}.log" 2>&1; then status=pass; else status=FAIL; fi
    echo "$status $((SECONDS - start))" >"build/ci/${name}.status"
  ) &
  background_names+=("$name")
  background_pids+=("$!")
}
background_step lane_proof make THREADS=1 prove-lane prove-lane-fails lane-bench lane-bench-fails
background_step status_bench_1125 make THREADS=2 status-benches-of-psc_part

# sign-off of the sources at both levels of the 1.125 GHz grade
checks="${CI_CHECKS:-lock,design,bench,coverage,mutants}"
step signoff_part_sources signoff run signoff/psc_part.toml -j "$jobs" --only "$checks" --out build/ci/signoff_part
step signoff_top_sources signoff run signoff/psc_top.toml -j "$jobs" --only "$checks" --out build/ci/signoff_top

# the 1.25 GHz grade's lock, design files and bench at its period
step signoff_part_1250_sources signoff run signoff/psc_part_1250.toml -j "$jobs" --only lock,design,bench \
  --out build/ci/signoff_part_1250
step signoff_top_1250_sources signoff run signoff/psc_top_1250.toml -j "$jobs" --only lock,design,bench \
  --out build/ci/signoff_top_1250

# one design unit per source file and each grade's period in its modes, each with its bad case
step module_per_file make THREADS="$jobs" module-per-file module-per-file-fails grade-periods grade-periods-fails

# status bench and the error-seen bench at the 1.25 GHz grade's period, each with its bad variants of
# the RTL; those at the 1.125 GHz grade's period run beside the other steps
step status_bench make THREADS="$jobs" status-benches-of-psc_part_1250

# partition through scan stitching, its floorplan checks and its equivalence with the RTL, and
# the early sign-off of both grades on its placement
step part_flow make THREADS="$jobs" part-ci
step part_early make THREADS="$jobs" part-early part-early-1250

# top level: early sign-off of its netlist, placement and floorplan checks
step top_flow make THREADS="$jobs" top-ci

# four-state run of the RTL and scan shift through every stitched chain, each with its
# fault case
step own_checks make THREADS="$jobs" checks

# the bad cases of the target check and of the read latency check, whose own runs need the
# final layouts that make signoff builds
step own_check_cases make THREADS="$jobs" check-targets-fails latency-routed-fails

# the steps that ran beside the others
for index in "${!background_pids[@]}"; do
  name="${background_names[$index]}"
  wait "${background_pids[$index]}"
  read -r status seconds <"build/ci/${name}.status" 2>/dev/null || status=FAIL
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
    echo "ci: ${name}: pass (${seconds} s, beside the other steps)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: ${name}: FAIL, last lines of build/ci/${name}.log:"
    tail -n 25 "build/ci/${name}.log" | sed 's/^/    /'
  fi
done

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failed_steps[*]}"
  exit 1
fi
