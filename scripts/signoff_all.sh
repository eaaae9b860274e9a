#!/usr/bin/env bash
# Rebuilds both levels, runs the sign-off command on each and the project's own scripts.
set -uo pipefail
cd "$(dirname "$0")/.."

steps_dir=build/signoff_all
mkdir -p "$steps_dir"
: > "$steps_dir/summary.txt"
failed=0
source scripts/steps.sh

# BUILD
step build_tmu_channel $MAKE --no-print-directory LEVEL=tmu_channel gds views doc-picture
step build_decorah_tmu $MAKE --no-print-directory LEVEL=decorah_tmu gds views doc-picture

# SIGN-OFF COMMAND
# One build, judged as the 133 MHz part and as the 166 MHz grade.
# SIGNOFF_RECORD=1 writes the runs' figures into runs/signoff.csv, for a new
# baseline after a change of the layout.
record=${SIGNOFF_RECORD:+--record}
step signoff_tmu_channel signoff_level tmu_channel build/signoff/tmu_channel_full $record
step signoff_decorah_tmu signoff_level decorah_tmu build/signoff/decorah_tmu_full $record
step signoff_tmu_channel_166mhz signoff_level tmu_channel_166mhz build/signoff/tmu_channel_166mhz_full $record
step signoff_decorah_tmu_166mhz signoff_level decorah_tmu_166mhz build/signoff/decorah_tmu_166mhz_full $record

# OWN SCRIPTS
# Scan shift runs on the 40 ns shift clock of both grades, and the floorplan
# and equivalence checks do not depend on the period, so each runs once.
step scan_shift_tmu_channel $MAKE --no-print-directory LEVEL=tmu_channel scan-shift
step scan_shift_decorah_tmu $MAKE --no-print-directory LEVEL=decorah_tmu scan-shift
step reset_x $MAKE --no-print-directory reset-x RESET_CLK_NS=7.5
step reset_x_166mhz $MAKE --no-print-directory reset-x RESET_CLK_NS=6.0
step bench_sweep $MAKE --no-print-directory bench-sweep
step clock_gating $MAKE --no-print-directory clock-gating CLOCK_GATING_TOP=decorah_tmu
step floorplan_tmu_channel $MAKE --no-print-directory LEVEL=tmu_channel check-floorplan
step floorplan_decorah_tmu $MAKE --no-print-directory LEVEL=decorah_tmu check-floorplan
step flat_timing $MAKE --no-print-directory flat-timing
step flat_timing_166mhz env SIGNOFF_CLK_NS=6.0 $MAKE --no-print-directory flat-timing \
  FLAT_OUT=build/flat_timing_166mhz FLAT_TOP_RUN=build/signoff/decorah_tmu_166mhz_full \
  FLAT_BLOCK_RUN=build/signoff/tmu_channel_166mhz_full
step ir_share $MAKE --no-print-directory ir-share
step ir_share_166mhz env IR_LEVELS="tmu_channel_166mhz decorah_tmu_166mhz" $MAKE --no-print-directory ir-share
step mbist_lines $MAKE --no-print-directory mbist-lines MBIST_RUN=build/signoff/decorah_tmu_full MBIST_MACROS=14
step mbist_lines_166mhz $MAKE --no-print-directory mbist-lines MBIST_RUN=build/signoff/decorah_tmu_166mhz_full MBIST_MACROS=14
step equiv_partition $MAKE --no-print-directory ci-equiv
step equiv_top $MAKE --no-print-directory ci-equiv-top
step equiv_release_2_1 $MAKE --no-print-directory base-equiv
step test_equiv_release_2_1 $MAKE --no-print-directory base-equiv-mutants
step test_checks env CHECK_TEST_LEVELS="tmu_channel decorah_tmu" $MAKE --no-print-directory test-checks
step test_scan_shift $MAKE --no-print-directory test-scan-shift
step test_reset_x $MAKE --no-print-directory test-reset-x
step test_flat_timing $MAKE --no-print-directory test-flat-timing
step test_ir_share $MAKE --no-print-directory test-ir-share
step test_clock_gating $MAKE --no-print-directory test-clock-gating CLOCK_GATING_TOP=decorah_tmu
step test_mbist_lines $MAKE --no-print-directory test-mbist-lines
step test_drc_rules $MAKE --no-print-directory test-drc-rules

if [ $failed -eq 0 ]; then
  echo "SIGN-OFF STEPS: all passed" | tee -a "$steps_dir/summary.txt"
else
  echo "SIGN-OFF STEPS: some failed, see $steps_dir/summary.txt" | tee -a "$steps_dir/summary.txt"
fi
exit $failed
