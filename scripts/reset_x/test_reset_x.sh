#!/bin/bash
set -u -o pipefail

project=${PROJECT:?}
cases_dir=$project/build/reset_x/cases
rm -rf "$cases_dir"
mkdir -p "$cases_dir"

passed=0
missed=0

# One case: the RTL run on the given RTL folder, one seed, must pass, or must
# fail with a line that matches the pattern.
run_case() {
  local name=$1 expected=$2 rtl=$3
  local log=$cases_dir/$name.log
  RESET_WORK=$cases_dir/$name/runs RESET_RTL_DIR=$rtl RESET_RUNS=rtl RESET_SEEDS=1 \
    "$project/scripts/reset_x/reset_x.sh" > "$log" 2>&1
  local status=$?
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^RESET X: PASS" "$log"; then
      echo "PASS case $name: passes"
      passed=$((passed + 1))
    else
      echo "MISS case $name: fails where it should pass (see $log)"
      missed=$((missed + 1))
    fi
  else
    local line
    line=$(grep -m1 -E "$expected" "$log")
    if [ $status -ne 0 ] && [ -n "$line" ] && grep -q "^RESET X: FAIL" "$log"; then
      echo "PASS case $name: fails, $(echo "$line" | sed 's/^ *//' | cut -c1-160)"
      passed=$((passed + 1))
    else
      echo "MISS case $name: exit $status, no line matching '$expected' (see $log)"
      missed=$((missed + 1))
    fi
  fi
}

# A copy of the RTL with the reset of one register removed.
without_reset() {
  local name=$1 file=$2 register=$3
  local copy=$cases_dir/$name/rtl
  mkdir -p "$copy"
  cp "$project"/rtl/*.sv "$copy/"
  python3 "$project/tests/cases/remove_reset.py" --register "$register" "$project/rtl/$file" "$copy/$file" \
    > "$cases_dir/$name/generator.log" 2>&1 || { cat "$cases_dir/$name/generator.log"; echo "MISS: generator failed"; exit 1; }
  echo "$copy"
}

run_case good pass "$project/rtl"
run_case ret_valid "^  FAIL ret_valid .*first at" "$(without_reset ret_valid return_output.sv ret_valid)"
run_case fail_flags "^  FAIL ch[0-3]_fail .*first at" "$(without_reset fail_flags fail_flags.sv fail)"
run_case ring_out "^  FAIL ring_out .*first at" "$(without_reset ring_out ring_node.sv ring_out)"
mkdir -p "$cases_dir/empty"
run_case no_rtl "^FAIL reset x: RTL source .* is missing" "$cases_dir/empty"

echo "TEST RESET X: $([ $missed -eq 0 ] && echo PASS || echo FAIL), $passed of $((passed + missed)) cases as expected"
[ $missed -eq 0 ]
