#!/usr/bin/env bash
# Collects the hand-off views of both levels into build/handoff.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/handoff
rm -rf "$out"
mkdir -p "$out"

# Every file must exist: a missing view stops the hand-off.
take() {
  local from=$1 to=$2
  test -s "$from" || { echo "handoff: $from is missing"; exit 1; }
  cp "$from" "$out/$to"
  echo "handoff: $to"
}

for level in tmu_channel decorah_tmu; do
  take "build/$level/final.gds" "$level.gds"
  take "build/$level/views/$level.lef" "$level.lef"
  for corner in slow typ fast; do
    take "build/$level/views/${level}_$corner.lib" "${level}_$corner.lib"
  done
  take "build/signoff/${level}_full/layout/final.v" "$level.v"
  take "build/signoff/${level}_full/parasitics/slow_1p08V_125C.spef" "${level}_slow.spef"
  take "build/signoff/${level}_full/parasitics/fast_1p32V_m40C.spef" "${level}_fast.spef"
  take "constraints/$level.sdc" "$level.sdc"
  take "build/$level/pin_order.txt" "${level}_pins.txt"
done
take doc/budgets.rst budgets.rst

for mode in func shift mbist; do
  for corner in slow fast; do
    for report in setup hold; do
      take "build/flat_timing/$mode/$corner/$report.rpt" "flat_timing_${mode}_${corner}_$report.rpt"
    done
  done
done
take build/flat_timing/summary.txt flat_timing_summary.txt
