#!/bin/bash
set -u -o pipefail

project=${PROJECT:-$(cd "$(dirname "$0")/.." && pwd)}
work=${CLOCK_GATING_WORK:-$project/build/clock_gating}
tops=${CLOCK_GATING_TOP:-decorah_tmu decorah_tmu_2p}
tests=${CLOCK_GATING_TESTS:-latency timing_sets resets mbist}
channel_rtl=${CLOCK_GATING_RTL:-}
jobs=${CLOCK_GATING_JOBS:-2}
limit=${CLOCK_GATING_RUN_LIMIT:-300}
kit=${KIT_VERILOG:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog}
checker=$project/tb/pipeline_clock_check.sv

fail() {
  for top in ${tops:-none}; do echo "CLOCK GATING $top: FAIL $*"; done
  exit 1
}

case $work in
  */build/clock_gating|*/build/clock_gating/*) rm -rf "$work" ;;
  *) fail "work folder $work is not under build/clock_gating" ;;
esac
mkdir -p "$work/runs"

[ -n "$tops" ] || fail "no top given"
[ -n "$tests" ] || fail "no bench test given"
[ -f "$checker" ] || fail "checker $checker not found"
if [ -n "$channel_rtl" ] && [ ! -f "$channel_rtl" ]; then
  fail "partition source $channel_rtl not found"
fi

# SIMULATOR
source "$project/scripts/sim_settings.sh"
sim_settings "$project"

# FILE LISTS
# The design's sources and the bench as the sign-off configuration builds
# them, with the checker last. CLOCK_GATING_RTL replaces the partition's
# source, for a mutant.
for top in $tops; do
  python3 "$project/scripts/bench_files.py" "$project" "$top" "$kit" ${channel_rtl:+--channel "$channel_rtl"} --append "$checker" \
    > "$work/$top.f" 2> "$work/$top.f.log" ||
    fail "cannot write the file list of $top: $(cat "$work/$top.f.log")"
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' \
    "$project/designs/$top.json" > "$work/$top.defines" || fail "no bench settings for $top"
  known=$(python3 -c 'import json, sys; print(" ".join(argument.split("=", 1)[1] for argument in json.load(open(sys.argv[1]))["bench"]["plusargs"] if argument.startswith("+test=")))' \
    "$project/designs/$top.json") || fail "no bench tests for $top"
  for test in $tests; do
    [[ " $known " == *" $test "* ]] || fail "$test is not a bench test of $top"
  done
done

# RUNS
run_one() {
  local top=$1 test=$2
  local define defines=()
  for define in $(cat "$work/$top.defines"); do defines+=(--define "$define"); done
  env $sim_environment timeout "$limit" "$SIM_RUN" --files "$work/$top.f" --top decorah_tmu_tb \
    --log "$work/runs/${top}_$test.log" "${defines[@]}" --threads 1 --plusarg "+test=$test"
  echo $? > "$work/runs/${top}_$test.status"
}

for top in $tops; do
  for test in $tests; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    run_one "$top" "$test" &
  done
done
wait

# VERDICT
# A run passes when the simulator exits 0, the bench passes, every partition
# prints its summary and no check failed. The summaries are added up per top,
# and every partition must have seen a capture run drain in one of the runs,
# since a run that ends in a reset checks no drain.
status=0
for top in $tops; do
  problems=()
  first=""
  edges=0 running=0 stopped=0 runs=0 failures=0
  drains=(0 0 0 0)
  for test in $tests; do
    log=$work/runs/${top}_$test.log
    exit_status=$(cat "$work/runs/${top}_$test.status" 2> /dev/null || echo none)
    [ "$exit_status" = 124 ] && problems+=("$test timed out after $limit s")
    [ "$exit_status" != 0 ] && [ "$exit_status" != 124 ] && problems+=("$test simulator exit $exit_status")
    grep -qx "BENCH PASS" "$log" 2> /dev/null || problems+=("$test no BENCH PASS")
    if grep -q "^BENCH FAIL" "$log" 2> /dev/null; then problems+=("$test $(grep -m 1 "^BENCH FAIL" "$log")"); fi
    count=$(grep -c "CLOCK GATING FAIL" "$log" 2> /dev/null)
    if [ "${count:-0}" -gt 0 ]; then
      problems+=("$test $count checker lines")
      [ -n "$first" ] || first="$test: $(grep -m 1 -o "CLOCK GATING FAIL.*" "$log")"
    fi
    for channel in 0 1 2 3; do
      summary=$(grep -E "^CLOCK GATING decorah_tmu_tb\.dut\.u_ch$channel: [0-9]+ edges checked" "$log" 2> /dev/null)
      pattern='^CLOCK GATING [^ ]+: ([0-9]+) edges checked, ([0-9]+) running \([0-9]+ capture, ([0-9]+) drain, [0-9]+ reset or test\), ([0-9]+) stopped, ([0-9]+) capture runs, ([0-9]+) failures$'
      if [[ $summary =~ $pattern ]]; then
        edges=$((edges + BASH_REMATCH[1]))
        running=$((running + BASH_REMATCH[2]))
        drains[channel]=$((drains[channel] + BASH_REMATCH[3]))
        stopped=$((stopped + BASH_REMATCH[4]))
        runs=$((runs + BASH_REMATCH[5]))
        failures=$((failures + BASH_REMATCH[6]))
      else
        problems+=("$test no summary of u_ch$channel")
      fi
    done
  done
  [ "$edges" -gt 0 ] || problems+=("no edge checked")
  for channel in 0 1 2 3; do
    [ "${drains[channel]}" -gt 0 ] || problems+=("u_ch$channel saw no drain")
  done
  if [ ${#problems[@]} -eq 0 ]; then
    echo "CLOCK GATING $top: PASS $(echo $tests | wc -w) runs ($tests) x 4 partitions, $edges edges checked, $running running, $stopped stopped, $runs capture runs, $((drains[0] + drains[1] + drains[2] + drains[3])) drain edges, 0 failures"
  else
    [ -z "$first" ] || echo "first check failure in $first"
    summary=$(printf '; %s' "${problems[@]}")
    echo "CLOCK GATING $top: FAIL ${summary#; }, $failures gate failures in all"
    status=1
  fi
done
exit $status
