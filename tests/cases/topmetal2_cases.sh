#!/usr/bin/env bash
# Runs the project's TM2.bR deck on small layouts that must and must not break the rule.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$PWD/build/checks/topmetal2
rm -rf "$work"
passed=0
wrong=0

if ! python3 tests/cases/topmetal2_cases.py "$work"; then
  echo "MISS the cases could not be written"
  exit 1
fi

for gds in "$work"/*.gds; do
  name=$(basename "$gds" .gds)
  want=$(cat "$work/$name.expected")
  report="$work/$name.lyrdb"
  if klayout -b -r signoff/rules/topmetal2.drc -rd input="$gds" -rd top_cell=case -rd report="$report" \
       > "$work/$name.log" 2>&1 && [ -s "$report" ]; then
    got=$(grep -c "<item>" "$report")
  else
    got="no report"
  fi
  if [ "$got" = "$want" ]; then
    echo "ok   $name: $got markers"
    passed=$((passed + 1))
  else
    echo "MISS $name: $got markers, expected $want"
    wrong=$((wrong + 1))
  fi
done

echo "$passed passed, $wrong failed"
[ $passed -gt 0 ] && [ $wrong -eq 0 ]
