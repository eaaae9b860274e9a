#!/bin/bash
set -u -o pipefail

project=${PROJECT:?}
level=${LEVEL:?}
design=${SCAN_DESIGN:-$level}
work=${SCAN_WORK:-$project/build/scan_shift/$level}
skews=${SCAN_SKEWS:-0 4000 -4000}
seed=${SIM_SEED:-1}
threads=${SIM_THREADS:-4}
stages="final eco route grt cts placed"

fail() {
  echo "FAIL scan shift $level: $*"
  echo "SCAN SHIFT $level: FAIL"
  exit 1
}

# NETLISTS
# The latest stage of a level that is placed or later and not older than
# its chain report, written as Verilog from its database.
latest_stage() {
  local build=$1
  for stage in $stages; do
    if [ -f "$build/$stage.odb" ] && [ ! "$build/$stage.odb" -ot "$build/scan_chains.txt" ]; then
      echo "$stage"
      return
    fi
  done
}

write_netlist() {
  local build=$1 stage=$2 output=$3
  VERILOG_IN=$build/$stage.odb VERILOG_OUT=$output $NETLIST_WRITER "$project/flow/write_verilog.tcl" \
    > "$output.log" 2>&1 || { tail -5 "$output.log"; fail "could not write $output from $build/$stage.odb"; }
}

case $work in
  */build/scan_shift/*) rm -rf "$work" ;;
  *) fail "work folder $work is not under build/scan_shift" ;;
esac
mkdir -p "$work"

# One level's netlist and chain report, copied so that a rebuild during the
# run changes nothing. Prints the stage it took.
take_level() {
  local name=$1 netlist=$2 chains=$3 stage=${4:-}
  local build=$project/build/$name
  if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
    cp "$netlist" "$work/$name.v"
    stage=given
  else
    [ -f "$build/scan_chains.txt" ] || fail "$build/scan_chains.txt is missing, so the chains are not stitched"
    stage=${stage:-$(latest_stage "$build")}
    [ -n "$stage" ] || fail "no database of $name from placement on is as new as its chain report"
    [ -f "$build/$stage.odb" ] || fail "$build/$stage.odb is missing"
    write_netlist "$build" "$stage" "$work/$name.v"
  fi
  chains=${chains:-$build/scan_chains.txt}
  [ -f "$chains" ] || fail "chain report $chains is missing"
  cp "$chains" "$work/${name}_chains.txt"
  echo "$name: netlist of stage $stage, chains from $chains"
}

take_level "$level" "${SCAN_NETLIST:-}" "${SCAN_CHAINS:-}" "${SCAN_STAGE:-}"
bench_options=(--netlist "$work/$level.v" --top "$design" --chains "$work/${level}_chains.txt")
netlists=("$work/$level.v")

# The top's partitions are simulated from their own netlist, so their
# chains are traced from the top's ports as well.
if [ "$design" = decorah_tmu ] || [ "$design" = decorah_tmu_2p ]; then
  take_level tmu_channel "${SCAN_PARTITION_NETLIST:-}" "" ""
  bench_options+=(--partition-netlist "$work/tmu_channel.v" --partition-chains "$work/tmu_channel_chains.txt")
  for channel in 0 1 2 3; do
    bench_options+=(--partition "u_ch$channel:ch${channel}_scan_in:ch${channel}_scan_out")
  done
  netlists+=("$work/tmu_channel.v")
fi

# BENCH
python3 "$project/scripts/scan_shift/write_bench.py" "${bench_options[@]}" --out "$work" > "$work/bench.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$work/bench.log"
[ $status -eq 0 ] || fail "the chain report and the netlist could not be read together (see $work/bench.log)"
chain_count=$(sed -n 's/^localparam int CHAIN_COUNT = \([0-9]*\);$/\1/p' "$work/scan_chains.svh")
[ -n "$chain_count" ] || fail "no chain count in $work/scan_chains.svh"

# The SRAMs run as the project's models, which need their fault package first.
kit=${KIT_VERILOG:?}
{
  echo "$kit/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell.v"
  echo "$project/tb/sram_fault_pkg.sv"
  ls "$project"/tb/models/*.sv
  printf "%s\n" "${netlists[@]}"
  echo "+incdir+$work"
  echo "$project/scripts/scan_shift/scan_shift_tb.sv"
} > "$work/files.f"

# SHIFT
# The clock pins are pulsed in phase, then with ring_clk late and early.
verdict=PASS
times=()
for skew in $skews; do
  log=$work/shift_skew_$skew.log
  start=$(date +%s%N)
  $SIM_RUN --files "$work/files.f" --top scan_shift_tb --log "$log" --seed "$seed" --threads "$threads" \
    --gates --plusarg "+ring_skew_ps=$skew"
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  times+=("$skew ps $((tenths / 10)).$((tenths % 10)) s")
  passed=$(grep -c "^PASS chain" "$log")
  if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT: PASS" "$log" || [ "$passed" -ne "$chain_count" ]; then
    grep -qE "SCAN SHIFT: (PASS|FAIL)" "$log" || { grep -iE "error|fatal" "$log" | head -5; echo "no verdict in $log"; }
    echo "ring_clk skew $skew ps: $passed of $chain_count chains passed, simulator exit $status"
    verdict=FAIL
  fi
done

# One line a chain: its pass in every run, or each run that failed it.
for ((chain = 0; chain < chain_count; chain++)); do
  failures=""
  for skew in $skews; do
    log=$work/shift_skew_$skew.log
    line=$(grep -m1 "^FAIL chain $chain " "$log")
    if [ -n "$line" ]; then
      failures+="${line/FAIL chain $chain /FAIL chain $chain at ring_clk skew $skew ps }"$'\n'
    elif ! grep -q "^PASS chain $chain " "$log"; then
      failures+="FAIL chain $chain at ring_clk skew $skew ps: no result"$'\n'
    fi
  done
  if [ -n "$failures" ]; then
    printf "%s" "$failures"
  else
    line=$(grep -m1 "^PASS chain $chain " "$work/shift_skew_${skews%% *}.log")
    echo "$line, at ring_clk skews of ${skews// /, } ps"
  fi
done
echo "simulation times by ring_clk skew: $(IFS=,; echo "${times[*]}" | sed 's/,/, /g')"

echo "SCAN SHIFT $level: $verdict"
[ $verdict = PASS ]
