# The static drops of the two levels add: each level holds 1.5% and both together 3% per rail.
package require json

set levels [expr {[info exists ::env(IR_LEVELS)] ? $::env(IR_LEVELS) : {tmu_channel decorah_tmu}}]
set level_limit 1.5
set total_limit 3.0
set runs [expr {[info exists ::env(IR_RUNS)] ? $::env(IR_RUNS) : "build/signoff"}]
set failed 0
set total 0.0

foreach level $levels {
  set report $runs/${level}_full/report.json
  if {![file readable $report]} {
    puts "FAIL $level: $report is missing"
    incr failed
    continue
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[catch {set figures [dict get [json::json2dict $text] figures]}]} {
    puts "FAIL $level: $report has no figures"
    incr failed
    continue
  }
  if {![dict exists $figures ir_drop_pct] || ![string is double -strict [dict get $figures ir_drop_pct]]} {
    puts "FAIL $level: no static drop in $report"
    incr failed
    continue
  }
  set drop [dict get $figures ir_drop_pct]
  set total [expr {$total + $drop}]
  if {$drop > $level_limit} {
    puts [format "FAIL %-12s %.3f%% against %.1f%%" $level $drop $level_limit]
    incr failed
  } else {
    puts [format "PASS %-12s %.3f%% against %.1f%%" $level $drop $level_limit]
  }
}

if {$failed == 0 && $total > $total_limit} {
  puts [format "FAIL both levels %.3f%% against %.1f%%" $total $total_limit]
  incr failed
}
if {$failed == 0} {
  puts [format "IR SHARE: PASS, %.3f%% for both levels against %.1f%%" $total $total_limit]
  exit 0
}
puts "IR SHARE: FAIL"
exit 1
