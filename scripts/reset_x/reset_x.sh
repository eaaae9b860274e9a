#!/bin/bash
set -u -o pipefail

project=${PROJECT:?}
work=${RESET_WORK:-$project/build/reset_x/runs}
rtl_dir=${RESET_RTL_DIR:-$project/rtl}
runs=${RESET_RUNS:-rtl channel top}
seeds=${RESET_SEEDS:-1 2 3}
period=${RESET_CLK_NS:-7.5}
threads=${SIM_THREADS:-4}
kit=${KIT_VERILOG:?}
stages="final eco route grt cts placed globalplace floorplan"

fail() {
  echo "FAIL reset x: $*"
  echo "RESET X: FAIL"
  exit 1
}

case $work in
  */build/reset_x/*) rm -rf "$work" ;;
  *) fail "work folder $work is not under build/reset_x" ;;
esac
mkdir -p "$work"

# NETLISTS
# The stage database written last, as Verilog.
latest_stage() {
  local build=$1 newest=""
  for stage in $stages; do
    if [ -f "$build/$stage.odb" ] && { [ -z "$newest" ] || [ "$build/$stage.odb" -nt "$build/$newest.odb" ]; }; then
      newest=$stage
    fi
  done
  echo "$newest"
}

write_netlist() {
  local level=$1 output=$2
  local build=$project/build/$level
  local stage
  stage=$(latest_stage "$build")
  [ -n "$stage" ] || return 1
  VERILOG_IN=$build/$stage.odb VERILOG_OUT=$output $NETLIST_WRITER "$project/flow/write_verilog.tcl" \
    > "$output.log" 2>&1 || { tail -5 "$output.log"; return 1; }
  echo "$stage"
}

# Cell models for the clock gates and netlists, and the SRAM models with
# their fault package ahead of them.
common_files() {
  echo "$kit/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell.v"
  echo "$project/tb/sram_fault_pkg.sv"
  ls "$project"/tb/models/*.sv
}

rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$project/designs/decorah_tmu.json" | sed "s|^rtl/|$rtl_dir/|"
}

# RUNS
# Each run is one file list, simulated once a seed. The seed sets the phases
# of both clocks.
verdict=PASS
run_seeds() {
  local label=$1 files=$2
  shift 2
  for seed in $seeds; do
    local log=$work/${label}_seed$seed.log
    local start
    start=$(date +%s%N)
    $SIM_RUN --files "$files" --top reset_x_tb --log "$log" --seed "$seed" --threads "$threads" "$@"
    local status=$?
    local tenths=$(( ($(date +%s%N) - start) / 100000000 ))
    echo "$label, seed $seed, $((tenths / 10)).$((tenths % 10)) s:"
    grep -E "^(PASS|FAIL) |^reset asserted" "$log" | sed 's/^/  /'
    if [ $status -ne 0 ] || ! grep -q "^RESET X: PASS" "$log" || grep -q "^FAIL " "$log"; then
      grep -qE "RESET X: (PASS|FAIL)" "$log" || { grep -iE "error|fatal" "$log" | head -5; echo "  no verdict in $log"; }
      echo "  simulator exit $status"
      verdict=FAIL
    fi
  done
}

for run in $runs; do
  case $run in
    rtl)
      sources=$(rtl_files) && [ -n "$sources" ] || fail "no RTL list in $project/designs/decorah_tmu.json"
      for file in $sources; do
        [ -f "$file" ] || fail "RTL source $file is missing"
      done
      { common_files; echo "$sources"; echo "+define+RESET_CLK_NS=$period"; echo "$project/scripts/reset_x/reset_x_tb.sv"; } > "$work/rtl.f"
      run_seeds "decorah_tmu RTL" "$work/rtl.f"
      ;;
    channel)
      stage=$(write_netlist tmu_channel "$work/tmu_channel.v") \
        || fail "no tmu_channel database to simulate (make place LEVEL=tmu_channel builds one)"
      { common_files; echo "$work/tmu_channel.v"; echo "+define+CHANNEL"; \
        echo "+define+RESET_CLK_NS=$period"; echo "$project/scripts/reset_x/reset_x_tb.sv"; } > "$work/channel.f"
      run_seeds "tmu_channel $stage netlist" "$work/channel.f" --gates
      ;;
    top)
      # Needs the partition's netlist too, and runs only where the top has a database.
      if ! stage=$(write_netlist decorah_tmu "$work/decorah_tmu.v"); then
        echo "decorah_tmu netlist: not built, not run"
        continue
      fi
      [ -f "$work/tmu_channel.v" ] || write_netlist tmu_channel "$work/tmu_channel.v" > /dev/null \
        || fail "no tmu_channel database for the top's netlist"
      { common_files; echo "$work/tmu_channel.v"; echo "$work/decorah_tmu.v"; \
        echo "+define+RESET_CLK_NS=$period"; echo "$project/scripts/reset_x/reset_x_tb.sv"; } > "$work/top.f"
      run_seeds "decorah_tmu $stage netlist" "$work/top.f" --gates
      ;;
    *)
      fail "unknown run $run"
      ;;
  esac
done

echo "RESET X: $verdict"
[ $verdict = PASS ]
