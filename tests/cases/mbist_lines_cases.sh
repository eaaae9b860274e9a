#!/usr/bin/env bash
# Runs the MBIST record on made-up gate-level logs, one good and several broken.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/mbist_lines
rm -rf "$work"
passed=0
wrong=0

# LOGS
# Three macros, MBIST_FAIL bits 0 to 2, and a repeated failing run of bit 1
# that the record leaves out.
stuck_run() {
  local bit=$1 vector=$2
  echo "stuck bit 3 at 7 of u_macro$bit held at 1, MBIST_FAIL bit $bit (u_ram$bit)"
  echo "MBIST: done after 10257 cycles from the accepted start, mbist_fail 1"
  echo "MBIST_FAIL $vector, expected $(printf '%04X' $((1 << bit)))"
  echo "  bit  $bit 1 (expected 1) u_ram$bit"
  echo "MBIST fail rise in tb.dut.u_macro$bit: faulty read at edge 500, 400 after the start, compare at 502, mbist_fail rose at 506; compare to port 4, read to port 6, 9 faulty reads"
}

make_case() {
  local name=$1 start
  mkdir -p "$work/$name/gatesim/final"
  for start in seed1 seed2 seed3 ones; do
    {
      echo "run mbist"
      echo "MBIST: done after 10257 cycles from the accepted start, mbist_fail 0"
      echo "MBIST_FAIL 0000, expected 0000"
      echo "FIGURE mbist_cycles 10257"
      echo "BENCH PASS"
    } > "$work/$name/gatesim/final/run.test=mbist.$start.log"
    {
      echo "run mbist_stuck"
      stuck_run 2 0004
      stuck_run 0 0001
      stuck_run 1 0002
      stuck_run 1 0002
      echo "BENCH PASS"
    } > "$work/$name/gatesim/final/run.test=mbist_stuck.$start.log"
  done
}

expect() {
  local name=$1 want=$2 macros=$3 message=${4:-}
  if tclsh scripts/mbist_lines.tcl "$work/$name" "$macros" "$work/$name.txt" > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ] && { [ -z "$message" ] || grep -qF "$message" "$work/$name.log"; }; then
    echo "ok   $name: $got"
    passed=$((passed + 1))
  else
    echo "MISS $name: $got, expected $want${message:+ with '$message'}"
    wrong=$((wrong + 1))
  fi
}

mkdir -p "$work"
make_case good
expect good pass 3

make_case two_bits
sed -i '0,/^MBIST_FAIL 0001/s//MBIST_FAIL 0003/' "$work/two_bits/gatesim/final/run.test=mbist_stuck.seed2.log"
expect two_bits fail 3 "read MBIST_FAIL 0003, expected 0001"

make_case missing_start
rm "$work/missing_start/gatesim/final/run.test=mbist_stuck.ones.log"
expect missing_start fail 3 "run.test=mbist_stuck.ones.log is missing"

make_case no_rise
sed -i '/MBIST fail rise in tb.dut.u_macro0/d' "$work/no_rise/gatesim/final/run.test=mbist_stuck.seed1.log"
expect no_rise fail 3 "lacks its end, vector or rise line"

make_case later_rise
sed -i 's/mbist_fail rose at 506/mbist_fail rose at 507/' "$work/later_rise/gatesim/final/run.test=mbist_stuck.seed3.log"
expect later_rise fail 3 "from start seed3 differ"

make_case dirty_clean_run
sed -i 's/^MBIST_FAIL 0000, expected 0000/MBIST_FAIL 0010, expected 0000/' "$work/dirty_clean_run/gatesim/final/run.test=mbist.seed1.log"
expect dirty_clean_run fail 3 "no clean MBIST_FAIL line"

make_case bench_failed
sed -i '/^BENCH PASS/d' "$work/bench_failed/gatesim/final/run.test=mbist.ones.log"
expect bench_failed fail 3 "does not end in BENCH PASS"

make_case macro_missing
expect macro_missing fail 4 "3 macros forced, 4 expected"

echo "$passed passed, $wrong failed"
[ $wrong -eq 0 ]
