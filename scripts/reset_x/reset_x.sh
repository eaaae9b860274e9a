#!/bin/bash
set -u -o pipefail

project=${PROJECT:?}
design=${RESET_DESIGN:-decorah_tmu}
work=${RESET_WORK:-$project/build/reset_x/$design}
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

case $design in
  decorah_tmu|decorah_tmu_2p) ;;
  *) fail "$design is not decorah_tmu or decorah_tmu_2p" ;;
esac
description=$project/designs/$design.json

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
  if [ -z "$stage" ]; then
    echo "no database of $level in $build" >&2
    return 1
  fi
  if ! VERILOG_IN=$build/$stage.odb VERILOG_OUT=$output $NETLIST_WRITER "$project/flow/write_verilog.tcl" \
       > "$output.log" 2>&1; then
    tail -5 "$output.log" >&2
    echo "$output could not be written from $build/$stage.odb" >&2
    return 1
  fi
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
    "$description" | sed "s|^rtl/|$rtl_dir/|"
}

# The defines of the design's bench settings select the top.
top_defines() {
  python3 -c 'import json, sys; print("\n".join("+define+" + name for name in json.load(open(sys.argv[1]))["bench"].get("defines", [])))' \
    "$description"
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
      sources=$(rtl_files) && [ -n "$sources" ] || fail "no RTL list in $description"
      for file in $sources; do
        [ -f "$file" ] || fail "RTL source $file is missing"
      done
      defines=$(top_defines) || fail "no bench settings in $description"
      { common_files; echo "$sources"; [ -z "$defines" ] || echo "$defines"; echo "+define+RESET_CLK_NS=$period"; \
        echo "$project/scripts/reset_x/reset_x_tb.sv"; } > "$work/rtl.f"
      run_seeds "$design RTL" "$work/rtl.f"
      ;;
    channel)
      stage=$(write_netlist tmu_channel "$work/tmu_channel.v") \
        || fail "no tmu_channel netlist to simulate (make place LEVEL=tmu_channel builds one)"
      { common_files; echo "$work/tmu_channel.v"; echo "+define+CHANNEL"; \
        echo "+define+RESET_CLK_NS=$period"; echo "$project/scripts/reset_x/reset_x_tb.sv"; } > "$work/channel.f"
      run_seeds "tmu_channel $stage netlist" "$work/channel.f" --gates
      ;;
    top)
      # The partitions run from their own netlist.
      stage=$(write_netlist "$design" "$work/$design.v") \
        || fail "no $design netlist to simulate (make final LEVEL=$design builds one)"
      [ -f "$work/tmu_channel.v" ] || write_netlist tmu_channel "$work/tmu_channel.v" > /dev/null \
        || fail "no tmu_channel netlist for the partitions of $design"
      defines=$(top_defines) || fail "no bench settings in $description"
      { common_files; echo "$work/tmu_channel.v"; echo "$work/$design.v"; [ -z "$defines" ] || echo "$defines"; \
        echo "+define+RESET_CLK_NS=$period"; echo "$project/scripts/reset_x/reset_x_tb.sv"; } > "$work/top.f"
      run_seeds "$design $stage netlist" "$work/top.f" --gates
      ;;
    *)
      fail "unknown run $run"
      ;;
  esac
done

echo "RESET X: $verdict"
[ $verdict = PASS ]
