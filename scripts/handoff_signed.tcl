package require json

proc usage {} {
  puts stderr "usage: handoff_signed.tcl REPORT BUILD | -verdict REPORT | -name REPORT"
  exit 2
}

proc load_report {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "handoff: sign-off report $file is missing or empty"
    exit 1
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    puts "handoff: sign-off report $file cannot be read: $report"
    exit 1
  }
  return $report
}

if {[lindex $argv 0] in {-verdict -name}} {
  if {[llength $argv] != 2} usage
  set report [load_report [lindex $argv 1]]
  set key [string range [lindex $argv 0] 1 end]
  puts [expr {[dict exists $report $key] ? [dict get $report $key] : "unrecorded"}]
  exit 0
}
if {[llength $argv] != 2} usage
lassign $argv report_file build

# INPUTS OF THE RUN
# Only the layouts, views and constraints bear on the package. The testbench
# and the RTL may move on after a sign-off run without changing a view.
set report [load_report $report_file]
if {![dict exists $report inputs] || ![dict size [dict get $report inputs]]} {
  puts "handoff: $report_file records no inputs"
  exit 1
}

set compared 0
set changed 0
dict for {name recorded} [dict get $report inputs] {
  if {![string match build/* $name] && ![string match constraints/* $name]} continue
  set file [regsub {^build/} $name $build/]
  incr compared
  if {![file isfile $file]} {
    puts "handoff: $file, which sign-off read, is gone"
    incr changed
    continue
  }
  if {[lindex [exec sha256sum $file] 0] ne $recorded} {
    puts "handoff: $file is not the file that sign-off read ([file tail $report_file] records sha256 [string range $recorded 0 11]...)"
    incr changed
  }
}

if {$compared == 0} {
  puts "handoff: $report_file records no layout or constraints among its inputs"
  exit 1
}
if {$changed} {
  exit 1
}
puts "handoff: $compared inputs of [file tail [file dirname $report_file]] unchanged since sign-off"
exit 0
