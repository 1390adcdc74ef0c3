#!/usr/bin/env bash
# rebuilds both levels and the top's change of metal, runs the sign-off command at the partition
# and the changed top and the project's own checks, prints one line per step and a summary
set -u
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-8}"

# A release run holds both levels to the release bars and to the figures of runs/signoff.csv,
# which an earlier run with --record wrote; any other run records its figures there.
verdict="--record"
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  verdict="--release"
fi
passed=0
failed=0
failed_steps=()
logs=build/signoff_steps
mkdir -p "$logs"

step() {
  local name="$1"
  shift
  local log="${logs}/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "signoff: ${name}: FAIL ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# partition to GDS and views, then its sign-off
step part_build make THREADS="$jobs" part part-equivalence
step part_signoff signoff run signoff/psc_part.toml -j "$jobs" "$verdict"

# Release 1.3's top to GDS on the partition's views, and release 1.3.1's change of metal on its
# routed database, then the sign-off of the changed top. The released top is signed off at release
# 1.3's commit, and by make signoff-released-top.
step top_build make THREADS="$jobs" top
step metal_build make THREADS="$jobs" metal-sources metal-synth metal-layout metal-checks metal-checks-fails
step metal_checks make THREADS="$jobs" metal-gate-table metal-gate-table-fails metal-nets-check metal-nets-check-fails \
  metal-ndr-spacing metal-ndr-spacing-fails mask-changes mask-changes-fails metal-changed-paths metal-changed-paths-fails
step metal_signoff signoff run signoff/psc_top_metal.toml -j "$jobs" "$verdict"

# the project's own checks on the final layouts, the top's being the changed one with its patched
# sources
step own_checks make THREADS="$jobs" checks
step status_bench make THREADS="$jobs" status-bench status-bench-fails
step metal_bench make THREADS="$jobs" metal-bench metal-bench-fails metal-status-bench
step scan_shift_final make THREADS="$jobs" SCAN_STAGE=final scan-shift-part scan-shift-top
step flat_timing make THREADS="$jobs" flat-timing flat-timing-fails scan-enable-views scan-enable-views-fails
step targets make THREADS="$jobs" check-targets
step spares make THREADS="$jobs" spare-check spare-check-fails spare-check-revision-fails spare-check-metal \
  spare-check-metal-fails spare-leakage
step latency_routed make THREADS="$jobs" latency-routed
step pin_table make THREADS="$jobs" pin-table pin-table-fails
step exceptions make THREADS="$jobs" exception-endpoints exception-endpoints-fails
step cell_accounting make THREADS="$jobs" cell-accounting cell-accounting-fails
step power_hold make THREADS="$jobs" hold-census hold-census-fails power-hold power-hold-fails
step lane_proof make THREADS="$jobs" prove-lane prove-lane-fails lane-bench lane-bench-fails

# the hand-off set, which also needs the pin table, flat timing, clock insertion and scan chains
step handoff make THREADS="$jobs" handoff handoff-fails

echo "signoff: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "signoff: failed steps: ${failed_steps[*]}"
  exit 1
fi
