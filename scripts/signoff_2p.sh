#!/usr/bin/env bash
# Builds the two-port derivative's top, runs the sign-off command on both of its grades and its own scripts.
set -uo pipefail
cd "$(dirname "$0")/.."

steps_dir=build/signoff_2p
mkdir -p "$steps_dir"
: > "$steps_dir/summary.txt"
failed=0
source scripts/steps.sh

# BUILD
# The partitions are those of the base, built by make signoff or here.
step build_tmu_channel $MAKE --no-print-directory LEVEL=tmu_channel gds views
step build_decorah_tmu_2p $MAKE --no-print-directory LEVEL=decorah_tmu_2p gds views doc-picture

# SIGN-OFF COMMAND
# Each grade reads the partition's whole run of the same grade. SIGNOFF_RECORD=1
# writes the runs' figures into runs/signoff.csv, for a first run or a new
# baseline.
record=${SIGNOFF_RECORD:+--record}
step signoff_decorah_tmu_2p signoff_level decorah_tmu_2p build/signoff/decorah_tmu_2p_full $record
step signoff_decorah_tmu_2p_166mhz signoff_level decorah_tmu_2p_166mhz build/signoff/decorah_tmu_2p_166mhz_full $record

# OWN SCRIPTS
step scan_shift_decorah_tmu_2p $MAKE --no-print-directory LEVEL=decorah_tmu_2p scan-shift
step reset_x_2p $MAKE --no-print-directory reset-x RESET_DESIGN=decorah_tmu_2p RESET_CLK_NS=7.5
step reset_x_2p_166mhz $MAKE --no-print-directory reset-x RESET_DESIGN=decorah_tmu_2p RESET_CLK_NS=6.0
step floorplan_decorah_tmu_2p $MAKE --no-print-directory LEVEL=decorah_tmu_2p check-floorplan
step clock_gating_2p $MAKE --no-print-directory clock-gating CLOCK_GATING_TOP=decorah_tmu_2p
step flat_timing_2p $MAKE --no-print-directory flat-timing FLAT_TOP_DESIGN=decorah_tmu_2p \
  FLAT_OUT=build/flat_timing_2p FLAT_TOP_RUN=build/signoff/decorah_tmu_2p_full
step flat_timing_2p_166mhz env SIGNOFF_CLK_NS=6.0 $MAKE --no-print-directory flat-timing FLAT_TOP_DESIGN=decorah_tmu_2p \
  FLAT_OUT=build/flat_timing_2p_166mhz FLAT_TOP_RUN=build/signoff/decorah_tmu_2p_166mhz_full \
  FLAT_BLOCK_RUN=build/signoff/tmu_channel_166mhz_full
step ir_share_2p env IR_LEVELS="tmu_channel decorah_tmu_2p" $MAKE --no-print-directory ir-share
step ir_share_2p_166mhz env IR_LEVELS="tmu_channel_166mhz decorah_tmu_2p_166mhz" $MAKE --no-print-directory ir-share
step mbist_lines_2p $MAKE --no-print-directory mbist-lines MBIST_RUN=build/signoff/decorah_tmu_2p_full MBIST_MACROS=16
step mbist_lines_2p_166mhz $MAKE --no-print-directory mbist-lines MBIST_RUN=build/signoff/decorah_tmu_2p_166mhz_full MBIST_MACROS=16
step equiv_top_2p $MAKE --no-print-directory ci-equiv-top EQUIV_TOP=decorah_tmu_2p
step test_clock_gating_2p $MAKE --no-print-directory test-clock-gating CLOCK_GATING_TOP=decorah_tmu_2p
step test_checks_2p env CHECK_TEST_LEVELS=decorah_tmu_2p $MAKE --no-print-directory test-checks

if [ $failed -eq 0 ]; then
  echo "SIGN-OFF STEPS 2P: all passed" | tee -a "$steps_dir/summary.txt"
else
  echo "SIGN-OFF STEPS 2P: some failed, see $steps_dir/summary.txt" | tee -a "$steps_dir/summary.txt"
fi
exit $failed
