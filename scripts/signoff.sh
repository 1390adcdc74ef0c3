#!/usr/bin/env bash
# rebuilds both levels, runs the sign-off command at each and the project's own checks, prints one
# line per step and a summary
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

# partition to GDS and views, then its sign-off at each speed grade
step part_build make THREADS="$jobs" part part-equivalence
step part_signoff signoff run signoff/psc_part.toml -j "$jobs" "$verdict"
step part_signoff_1250 signoff run signoff/psc_part_1250.toml -j "$jobs" "$verdict"

# the top to GDS on the partition's views, then its sign-off at each speed grade, each on the
# partition's run of its grade
step top_build make THREADS="$jobs" top
step top_signoff signoff run signoff/psc_top.toml -j "$jobs" "$verdict"
step top_signoff_1250 signoff run signoff/psc_top_1250.toml -j "$jobs" "$verdict"

# Trial changes of the revision on the final top through the stage of metal alone, from 0x05 to
# 0x06 with its checks and sign-off's frozen check and DRC, and to 0xFA, every bit the other way;
# neither trial is a release.
trial="METAL=build/psc_top_revision_trial METAL_CHANGE_LIST=eco/revision_0x06.json"
every_bit="METAL=build/psc_top_revision_all METAL_CHANGE_LIST=eco/revision_0xfa.json"
step revision_trial make THREADS="$jobs" $trial metal-layout mask-changes mask-changes-fails metal-nets-check \
  metal-nets-check-fails spare-check-metal spare-check-metal-fails metal-changed-paths
step revision_every_bit make THREADS="$jobs" $every_bit metal-layout mask-changes metal-nets-check spare-check-metal
step revision_trial_signoff signoff run signoff/psc_top_revision_trial.toml -j "$jobs" --only frozen,drc \
  --out build/signoff/psc_top_revision_trial

# The top's synthesis against release 1.3.1's final top netlist, which make rebuilds from commit
# 3932f83 when build/release_1_3_1 lacks it.
step release_equivalence make THREADS="$jobs" release-equivalence release-equivalence-fails

# Release 1.4's constraints against today's at the 1.125 GHz period on release 1.4's final
# layouts, which make rebuilds from commit 6cf49c3 when build/release_1_4 lacks them, and the
# workload's rate at each fabric latency of the integration notes
step constraints_unmoved make THREADS="$jobs" constraints-unmoved constraints-unmoved-fails fabric-latency-rates

# the project's own checks on the final layouts
step own_checks make THREADS="$jobs" checks
step status_bench make THREADS="$jobs" status-benches-of-grades module-per-file module-per-file-fails grade-periods grade-periods-fails
step scan_shift_final make THREADS="$jobs" SCAN_STAGE=final scan-shift-part scan-shift-top
step flat_timing make THREADS="$jobs" signoff-parasitics flat-timing-of-psc_part flat-timing-fails scan-enable-views \
  scan-enable-views-fails
step flat_timing_1250 make THREADS="$jobs" signoff-parasitics flat-timing-of-psc_part_1250
step targets make THREADS="$jobs" check-targets
step spares make THREADS="$jobs" spare-check spare-check-fails spare-check-revision-fails spare-leakage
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
