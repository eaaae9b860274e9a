#!/bin/sh
# Deliberate test bug in mbist_fail, for the top configuration's faults
# check.
set -eu
file=rtl/mbist_ctrl.sv
case $1 in
  fail_at_done)
    # mbist_fail is set only at the end of the run, as in release 1.0.1.
    pattern='if (armed \&\& fail_seen) begin'
    replacement='if (finish \&\& fail_seen) begin' ;;
  stale_fail)
    # The collars' fail bits are taken from the start of a run, so those of
    # an earlier run count too.
    pattern="assign armed = draining || pass != 2'd0 || element != 3'd0;"
    replacement="assign armed = 1'b1;" ;;
  *)
    echo "unknown fault $1"
    exit 2 ;;
esac
grep -qF "$(printf '%s' "$pattern" | sed 's/\\//g')" "$file" || { echo "$file does not hold the line to break"; exit 1; }
sed -i "s/$pattern/$replacement/" "$file"
echo "deliberate test bug $1 in $file"
