#!/usr/bin/env bash
# Runs the IR share check on the real reports and on made-up reports that must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/ir_share
rm -rf "$work"
passed=0
wrong=0

# One made-up run folder per case, with the drops given.
make_case() {
  local name=$1 channel=$2 top=$3
  mkdir -p "$work/$name/tmu_channel_full" "$work/$name/decorah_tmu_full"
  [ "$channel" = none ] || echo "{\"figures\": {\"ir_drop_pct\": $channel}}" > "$work/$name/tmu_channel_full/report.json"
  [ "$top" = none ] || echo "{\"figures\": {\"ir_drop_pct\": $top}}" > "$work/$name/decorah_tmu_full/report.json"
}

expect() {
  local name=$1 want=$2 runs=$3
  if IR_RUNS=$runs tclsh scripts/check_ir_share.tcl > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok   $name: $got"
    passed=$((passed + 1))
  else
    echo "MISS $name: $got, expected $want"
    wrong=$((wrong + 1))
  fi
}

mkdir -p "$work"
make_case within 0.2 0.4
make_case partition_over 1.6 0.1
make_case top_over 0.1 1.7
make_case missing_report 0.2 none
make_case not_a_number 0.2 '"high"'

expect real pass build/signoff
expect within pass "$work/within"
expect partition_over fail "$work/partition_over"
expect top_over fail "$work/top_over"
expect missing_report fail "$work/missing_report"
expect not_a_number fail "$work/not_a_number"

echo "$passed passed, $wrong failed"
[ $wrong -eq 0 ]
