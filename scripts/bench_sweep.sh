#!/bin/bash
set -u -o pipefail

project=${PROJECT:-$(cd "$(dirname "$0")/.." && pwd)}
work=${SWEEP_WORK:-$project/build/bench_sweep}
periods=${SWEEP_PERIODS:-7.5 6.0}
shifts=${SWEEP_SHIFTS:-0.25 0.5 0.75}
jobs=${SWEEP_JOBS:-2}
limit=${SWEEP_RUN_LIMIT:-300}
kit=${KIT_VERILOG:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog}
tops=${SWEEP_TOPS:-decorah_tmu decorah_tmu_2p}

fail() {
  echo "FAIL bench sweep: $*"
  echo "BENCH SWEEP: FAIL"
  exit 1
}

# Ring phases spread over one clk period. Each keeps ring_clk edges at
# least 0.2 ns from clk edges, twice the bench's margin, and 3.3 is the
# bench's default.
phases_for() {
  case ${SWEEP_PHASES:+given}:$1 in
    given:*) echo "$SWEEP_PHASES" ;;
    :7.5) echo "0.4 1.9 3.3 4.2 5.6 6.9" ;;
    :6.0) echo "0.4 1.7 2.6 3.3 4.8 5.5" ;;
  esac
}

case $work in
  */build/bench_sweep|*/build/bench_sweep/*) rm -rf "$work" ;;
  *) fail "work folder $work is not under build/bench_sweep" ;;
esac
mkdir -p "$work/runs"

# SIMULATOR
source "$project/scripts/sim_settings.sh"
sim_settings "$project"

# FILE LIST
# For each top, the design's sources, the bench's packages, the SRAM models
# of its sign-off configuration and its includes, and then the bench itself,
# which the models' fault package must precede. The bench's defines select
# the top.
for top in $tops; do
  python3 "$project/scripts/bench_files.py" "$project" "$top" "$kit" > "$work/$top.f" 2> "$work/$top.f.log" \
    || fail "cannot write the file list of $top: $(cat "$work/$top.f.log")"
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' \
    "$project/designs/$top.json" > "$work/$top.defines" || fail "no bench settings for $top"
done

runs_of() {
  python3 -c 'import json, sys; print(" ".join(argument.split("=", 1)[1] for argument in json.load(open(sys.argv[1]))["bench"]["plusargs"] if argument.startswith("+test=")))' "$project/designs/$1.json"
}

first=${tops%% *}
tests=$(runs_of "$first") || fail "no bench runs for $first"
[ -n "$tests" ] || fail "no bench runs for $first"
for top in $tops; do
  [ "$(runs_of "$top")" = "$tests" ] || fail "the bench runs of $top differ from those of $first"
done

# RUNS
# A run passes when the simulator exits 0, the bench reports the period,
# phase and shift it was given, and the last line is BENCH PASS. A run with
# one simulation thread keeps two cores busy, so two run side by side.
run_one() {
  local top=$1 period=$2 phase=$3 shift=$4 test=$5
  local name=${top}_period${period}_phase${phase}_shift${shift}_$test
  local log=$work/runs/$name.log
  local start status verdict tenths last define
  local defines=()
  for define in $(cat "$work/$top.defines"); do defines+=(--define "$define"); done
  start=$(date +%s%N)
  env $sim_environment timeout "$limit" "$SIM_RUN" --files "$work/$top.f" --top decorah_tmu_tb --log "$log" \
    "${defines[@]}" --threads 1 --plusarg "+test=$test" --plusarg "+period_ns=$period" \
    --plusarg "+ring_phase_ns=$phase" --plusarg "+release_shift=$shift"
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  local expected
  expected=$(printf 'run %s, clk period %.3f ns, ring phase %.3f ns, release shift %.3f' "$test" "$period" "$phase" "$shift")
  verdict=""
  [ $status -eq 124 ] && verdict="$verdict; timed out after $limit s"
  [ $status -ne 0 ] && [ $status -ne 124 ] && verdict="$verdict; simulator exit $status"
  grep -qxF "$expected" "$log" 2> /dev/null || verdict="$verdict; no line '$expected'"
  last=$(grep -v '^[[:space:]]*$' "$log" 2> /dev/null | tail -n 1)
  [ "$last" = "BENCH PASS" ] || verdict="$verdict; last line: ${last:-none}"
  verdict=${verdict:+FAIL${verdict#;}}
  verdict=${verdict:-PASS}
  echo "$top $period $phase $shift $test $((tenths / 10)).$((tenths % 10)) $verdict" > "$work/runs/$name.result"
}

count=0
for top in $tops; do
  for period in $periods; do
    phases=$(phases_for "$period")
    [ "$(echo "$phases" | wc -w)" -ge 5 ] || fail "fewer than five ring phases for a clk period of $period ns (set SWEEP_PHASES)"
    for phase in $phases; do
      for run in $(for test in $tests; do echo "0.0:$test"; done; for shift in $shifts; do echo "$shift:resets"; done); do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
        run_one "$top" "$period" "$phase" "${run%%:*}" "${run#*:}" &
        count=$((count + 1))
      done
    done
  done
done
wait

# VERDICT
passed=0
failed=0
printf '%-15s %-6s %-6s %-6s %-13s %7s  %s\n' top period phase shift test seconds result
for top in $tops; do
  for period in $periods; do
    for phase in $(phases_for "$period"); do
      for result in "$work"/runs/${top}_period${period}_phase${phase}_*.result; do
        [ -f "$result" ] || continue
        read -r run_top run_period run_phase run_shift run_test seconds verdict < "$result"
        printf '%-15s %-6s %-6s %-6s %-13s %7s  %s\n' "$run_top" "$run_period" "$run_phase" "$run_shift" "$run_test" \
          "$seconds" "$verdict"
        if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
      done
    done
  done
done
echo "$passed passed, $failed failed"
[ $((passed + failed)) -eq $count ] || fail "$count runs started, $((passed + failed)) results found"
[ $failed -eq 0 ] || fail "$failed of $count runs"
echo "BENCH SWEEP: PASS"
