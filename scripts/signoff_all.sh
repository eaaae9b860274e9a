#!/usr/bin/env bash
# Rebuilds both levels, runs the sign-off command at each level and the project's own scripts.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff_all
summary=build/signoff_all/summary.txt
: > "$summary"
failed=0

# One step: its command, a log of its own, and a line in the summary.
step() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    outcome=pass
  else
    outcome=FAIL
    failed=1
  fi
  printf '%-28s %-5s %5d s  %s\n' "$name" "$outcome" $(( $(date +%s) - start )) "$(tail -1 "$log" | cut -c1-90)" | tee -a "$summary"
}

# A sign-off run passes only on SIGNOFF PASS.
signoff_level() {
  local level=$1
  local verdict=build/signoff_all/verdict_$level.txt
  signoff run "signoff/$level.toml" -j "$SIGNOFF_CORES" --out "build/signoff/${level}_full" | tee "$verdict"
  tail -1 "$verdict" | grep -q "^SIGNOFF PASS"
}

# BUILD
step build_tmu_channel $MAKE --no-print-directory LEVEL=tmu_channel gds views doc-picture
step build_decorah_tmu $MAKE --no-print-directory LEVEL=decorah_tmu gds views doc-picture

# SIGN-OFF COMMAND
step signoff_tmu_channel signoff_level tmu_channel
step signoff_decorah_tmu signoff_level decorah_tmu

# OWN SCRIPTS
step scan_shift_tmu_channel $MAKE --no-print-directory LEVEL=tmu_channel scan-shift
step scan_shift_decorah_tmu $MAKE --no-print-directory LEVEL=decorah_tmu scan-shift
step reset_x $MAKE --no-print-directory reset-x
step floorplan_tmu_channel $MAKE --no-print-directory LEVEL=tmu_channel check-floorplan
step floorplan_decorah_tmu $MAKE --no-print-directory LEVEL=decorah_tmu check-floorplan
step flat_timing $MAKE --no-print-directory flat-timing
step ir_share $MAKE --no-print-directory ir-share
step equiv_partition $MAKE --no-print-directory ci-equiv
step equiv_top $MAKE --no-print-directory ci-equiv-top
step test_checks $MAKE --no-print-directory test-checks
step test_scan_shift $MAKE --no-print-directory test-scan-shift
step test_reset_x $MAKE --no-print-directory test-reset-x
step test_flat_timing $MAKE --no-print-directory test-flat-timing
step test_ir_share $MAKE --no-print-directory test-ir-share

if [ $failed -eq 0 ]; then
  echo "SIGN-OFF STEPS: all passed" | tee -a "$summary"
else
  echo "SIGN-OFF STEPS: some failed, see $summary" | tee -a "$summary"
fi
exit $failed
