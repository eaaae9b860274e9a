#!/bin/bash
set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: flat_timing.sh SCRIPT LOG"
  exit 2
fi
script=$1
log=$2
threads=${FLAT_THREADS:-4}

# TIMER
# laypnr reads a block's SPEF onto its instances in seconds. FLAT_TIMER=sta
# runs the same script in OpenSTA, whose port budgets follow sign-off's own
# reading of the helper.
timer=${FLAT_TIMER:-laypnr}
case $timer in
  laypnr) command=("${PNR:-/usr/local/bin/laypnr}" -no_init -threads "$threads" -exit "$script") ;;
  sta)    command=(sta -no_init -no_splash -threads "$threads" -exit "$script") ;;
  *)      echo "flat_timing.sh: unknown timer $timer"; exit 2 ;;
esac
if ! command -v "${command[0]}" > /dev/null; then
  echo "FLAT TIMING ${FLAT_MODE:-?} ${FLAT_CORNER:-?}: FAIL (timer ${command[0]} not found)"
  exit 2
fi

# RUN
# The script prints its own verdict. A session that ends without one, such
# as a crash, fails.
mkdir -p "$(dirname "$log")"
"${command[@]}" > "$log" 2>&1
status=$?
grep -E '^FLAT TIMING' "$log"
if ! grep -qE '^FLAT TIMING \S+ \S+: (PASS|FAIL)$' "$log"; then
  tail -5 "$log"
  echo "FLAT TIMING ${FLAT_MODE:-?} ${FLAT_CORNER:-?}: FAIL (no verdict from $timer, exit $status)"
  [ $status -eq 0 ] && status=3
fi
exit $status
