#!/usr/bin/env bash
# Release run of both tops: the whole sign-off with the own scripts, the release bars of the six configurations, then the hand-off packages.
set -uo pipefail
cd "$(dirname "$0")/.."

run=${RUN:?RUN names the release run}
steps_dir=build/release
mkdir -p "$steps_dir"
: > "$steps_dir/summary.txt"
failed=0
source scripts/steps.sh

# SIGN-OFF
# Both levels rebuilt to GDS, the sign-off command on each and
# the project's own scripts, as make signoff runs them; then the derivative's
# top on the same partition, as make signoff-2p runs it.
step make_signoff $MAKE --no-print-directory signoff NUM_CORES="$NUM_CORES" SIGNOFF_CORES="$SIGNOFF_CORES"
step make_signoff_2p $MAKE --no-print-directory signoff-2p NUM_CORES="$NUM_CORES" SIGNOFF_CORES="$SIGNOFF_CORES"

# RELEASE BARS
# On the same build: nothing may be open, at any of the six configurations.
step release_tmu_channel signoff_level tmu_channel build/signoff/tmu_channel_release --release
step release_decorah_tmu signoff_level decorah_tmu build/signoff/decorah_tmu_release --release
step release_tmu_channel_166mhz signoff_level tmu_channel_166mhz build/signoff/tmu_channel_166mhz_release --release
step release_decorah_tmu_166mhz signoff_level decorah_tmu_166mhz build/signoff/decorah_tmu_166mhz_release --release
step release_decorah_tmu_2p signoff_level decorah_tmu_2p build/signoff/decorah_tmu_2p_release --release
step release_decorah_tmu_2p_166mhz signoff_level decorah_tmu_2p_166mhz build/signoff/decorah_tmu_2p_166mhz_release --release

# HAND-OFF
step handoff $MAKE --no-print-directory handoff RUN="$run" RELEASE="${RELEASE:-development build}"
step test_handoff $MAKE --no-print-directory test-handoff
step handoff_2p $MAKE --no-print-directory handoff HANDOFF_TOP=decorah_tmu_2p RUN="$run" RELEASE="${RELEASE:-development build}"
step test_handoff_2p $MAKE --no-print-directory test-handoff HANDOFF_TOP=decorah_tmu_2p

# WORST PATHS
step worst_paths $MAKE --no-print-directory worst-paths

if [ $failed -eq 0 ]; then
  echo "RELEASE $run: all steps passed" | tee -a "$steps_dir/summary.txt"
else
  echo "RELEASE $run: some steps failed, see $steps_dir/summary.txt" | tee -a "$steps_dir/summary.txt"
fi
exit $failed
