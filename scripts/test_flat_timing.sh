#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

make_command=${FLAT_MAKE:-make --no-print-directory -f Makefile -f scripts/timing.mk}
work=${FLAT_CASES:-build/flat_timing/cases}
generator="tclsh tests/cases/flat_timing_case.tcl"
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# BAD INPUTS
# Written from the partition's sign-off output, and from the top's once it
# exists.
inputs_ok=1
$generator truncated_netlist "$FLAT_BLOCK_NETLIST" "$work/inputs/truncated.v" || inputs_ok=0
$generator truncated_spef "$FLAT_BLOCK_SPEF" "$work/inputs/truncated.spef" || inputs_ok=0
$generator spef_hierarchy "$FLAT_BLOCK_SPEF" "$work/inputs/hierarchy.spef" || inputs_ok=0
$generator spef_design "$FLAT_BLOCK_SPEF" "$work/inputs/design.spef" || inputs_ok=0
$generator tight_sdc "$FLAT_BLOCK_SDC" "$work/inputs/tight.sdc" || inputs_ok=0
$generator no_clock_sdc "$FLAT_BLOCK_SDC" "$work/inputs/no_clock.sdc" || inputs_ok=0
if [ $inputs_ok -ne 1 ]; then
  echo "FAIL inputs: a bad input could not be written"
  failed=$((failed + 1))
fi

top_netlist=$FLAT_TOP_RUN/layout/final.v
top_ok=0
if [ -f "$top_netlist" ] && [ -f "$FLAT_TOP_SPEF" ]; then
  top_ok=1
  $generator truncated_netlist "$top_netlist" "$work/inputs/top_truncated.v" || top_ok=0
fi

# CASES
# Target, case, the text of the fault that must be reported or "pass", and
# make settings. Each runs one session, func at the slow corner.
cases=(
  "flat-timing-block|good|pass|"
  "flat-timing-block|truncated_netlist|read_verilog|FLAT_BLOCK_NETLIST=$work/inputs/truncated.v"
  "flat-timing-block|truncated_spef|read_spef|FLAT_BLOCK_SPEF=$work/inputs/truncated.spef"
  "flat-timing-block|spef_hierarchy|tmu_channel has|FLAT_BLOCK_SPEF=$work/inputs/hierarchy.spef"
  "flat-timing-block|spef_design|describes decorah_tmu|FLAT_BLOCK_SPEF=$work/inputs/design.spef"
  "flat-timing-block|missing_spef|is missing or empty|FLAT_BLOCK_SPEF=$work/inputs/none.spef"
  "flat-timing-block|setup_negative|worst setup slack is|FLAT_BLOCK_SDC=$work/inputs/tight.sdc"
  "flat-timing-block|no_clock|report setup.rpt holds no 'slack'|FLAT_BLOCK_SDC=$work/inputs/no_clock.sdc"
  "flat-timing|top_good|pass|"
  "flat-timing|wrong_path|u_ch3 has|FLAT_INSTANCES=u_ch0 u_ch1 u_ch2 u_ch2"
  "flat-timing|no_instance|has no instance u_ch4|FLAT_INSTANCES=u_ch0 u_ch1 u_ch2 u_ch4"
  "flat-timing|no_partition|have no Liberty cell|FLAT_BLOCK_NETLIST="
  "flat-timing|top_truncated|read_verilog|FLAT_TOP_NETLIST=$work/inputs/top_truncated.v"
)

for entry in "${cases[@]}"; do
  IFS='|' read -r target name expected setting <<< "$entry"
  if [ "$target" = flat-timing ] && [ $top_ok -ne 1 ]; then
    echo "FAIL $name: not run, the top's sign-off output is missing ($top_netlist)"
    failed=$((failed + 1))
    continue
  fi
  arguments=(FLAT_OUT="$work/$name" FLAT_MODES=func FLAT_CORNERS=slow)
  [ -n "$setting" ] && arguments+=("$setting")
  log=$work/$name.log
  $make_command "$target" "${arguments[@]}" > "$log" 2>&1
  status=$?
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -qx "FLAT TIMING PASS" "$log"; then
      echo "PASS $name: passes"
      passed=$((passed + 1))
    else
      echo "FAIL $name: should pass, exit $status"
      grep '^FLAT TIMING FAULT' "$log" | head -3
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -qx "FLAT TIMING FAIL" "$log" && grep -q "^FLAT TIMING FAULT: .*$expected" "$log"; then
    echo "PASS $name: fails with '$(grep -m1 "^FLAT TIMING FAULT: .*$expected" "$log" | cut -c20-140)'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: should fail on '$expected', exit $status"
    grep '^FLAT TIMING' "$log" | head -3
    failed=$((failed + 1))
  fi
done

echo "FLAT TIMING TESTS: $passed passed, $failed failed"
[ $failed -eq 0 ]
