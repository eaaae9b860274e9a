#!/bin/bash
set -u -o pipefail

project=${PROJECT:?}
cases_dir=$project/build/scan_shift/cases
level=tmu_channel
rm -rf "$cases_dir"
mkdir -p "$cases_dir/inputs"

passed=0
missed=0

# One case: the shift run on the given netlist and chain report must pass,
# or must fail with a line that matches the pattern.
run_case() {
  local name=$1 expected=$2 netlist=$3 chains=$4
  local log=$cases_dir/$name.log
  LEVEL=$level SCAN_WORK=$cases_dir/$name SCAN_NETLIST=$netlist SCAN_CHAINS=$chains \
    "$project/scripts/scan_shift/scan_shift.sh" > "$log" 2>&1
  local status=$?
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^SCAN SHIFT $level: PASS" "$log"; then
      echo "PASS case $name: passes"
      passed=$((passed + 1))
    else
      echo "MISS case $name: fails where it should pass (see $log)"
      missed=$((missed + 1))
    fi
  else
    local line
    line=$(grep -m1 -E "$expected" "$log")
    if [ $status -ne 0 ] && [ -n "$line" ] && grep -q "^SCAN SHIFT $level: FAIL" "$log"; then
      echo "PASS case $name: fails, ${line:0:160}"
      passed=$((passed + 1))
    else
      echo "MISS case $name: exit $status, no line matching '$expected' (see $log)"
      missed=$((missed + 1))
    fi
  fi
}

# GOOD INPUTS
# The level's own netlist and chain report, kept from a first run.
run_case good pass "" ""
good_netlist=$cases_dir/inputs/$level.v
good_chains=$cases_dir/inputs/chains.txt
cp "$cases_dir/good/$level.v" "$good_netlist" 2>/dev/null || { echo "MISS: no good netlist to derive cases from"; exit 1; }
cp "$cases_dir/good/${level}_chains.txt" "$good_chains"

# BAD INPUTS
fault() {
  local output=$cases_dir/inputs/$1.v
  shift
  python3 "$project/tests/cases/scan_chain_fault.py" --chains "$good_chains" "$@" "$good_netlist" "$output" \
    > "$output.log" 2>&1 || { cat "$output.log"; echo "MISS: generator failed"; exit 1; }
  echo "$output"
}

# Chain lengths of the good report, which the expected lines name.
chain_length() { awk -v chain="$1" '$1 == "chain" && $2 == chain && $3 == "length" { print $4 }' "$good_chains"; }
length4=$(chain_length 4)
# The first chain that passes between the clocks through a lockup latch.
lockup_chain=$(awk '$1 == "chain" { chain = $2 } $1 == "lockup" { print chain; exit }' "$good_chains")
[ -n "$lockup_chain" ] || { echo "MISS: no chain with a lockup latch in $good_chains"; exit 1; }
lockup_length=$(chain_length "$lockup_chain")
[ -n "$lockup_length" ] && [ -n "$length4" ] || { echo "MISS: chain lengths not found in $good_chains"; exit 1; }

run_case cut "^FAIL chain 2 .*never repeats" "$(fault cut --kind cut --chain 2 --position 100)" "$good_chains"
run_case swap "^FAIL chain 4 .*arrives after $length4 shifts, 2 cells out of place" \
  "$(fault swap --kind swap --chain 4 --position 200)" "$good_chains"
run_case lockup_bypass "^FAIL chain $lockup_chain at ring_clk skew 4000 ps.*arrives after $((lockup_length - 1)) shifts" \
  "$(fault bypass --kind bypass --chain "$lockup_chain")" "$good_chains"

# The report loses one flop line of chain 3, which the netlist still holds.
sed '/^chain 3 /{n;d}' "$good_chains" > "$cases_dir/inputs/short_report.txt"
run_case short_report "^FAIL scan shift $level: the chain report" "$good_netlist" "$cases_dir/inputs/short_report.txt"

# The first flop of chain 5 is listed at the end of chain 4 instead, so both
# lengths are off by one while every flop is still listed once.
python3 - "$good_chains" > "$cases_dir/inputs/moved_report.txt" <<'MOVE'
import re, sys
chains, current = {}, None
for line in open(sys.argv[1]).read().splitlines():
    header = re.match(r"^chain (\d+) length \d+$", line)
    if header:
        current = int(header.group(1))
        chains[current] = []
    else:
        chains[current].append(line)
chains[4].append(chains[5].pop(0))
for number, lines in chains.items():
    print(f"chain {number} length {sum(1 for line in lines if not line.startswith('  lockup'))}")
    print("\n".join(lines))
MOVE
run_case moved_flop "^FAIL chain 4 .*$((length4 + 1)) flops listed, data arrives after $length4 shifts" \
  "$good_netlist" "$cases_dir/inputs/moved_report.txt"

run_case no_netlist "^FAIL scan shift $level: netlist .* is missing" "$cases_dir/inputs/none.v" "$good_chains"

echo "TEST SCAN SHIFT: $([ $missed -eq 0 ] && echo PASS || echo FAIL), $passed of $((passed + missed)) cases as expected"
[ $missed -eq 0 ]
