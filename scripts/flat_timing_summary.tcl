if {$argc != 4} {
  puts "usage: tclsh flat_timing_summary.tcl FOLDER TITLE MODES CORNERS"
  exit 2
}
lassign $argv folder title modes corners

set figures {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing unannotated partial seconds verdict}
set interfaces {records bist ring south scan resets}
set failures {}

proc read_result {file} {
  set result {}
  set faults {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (.*)$} $line -> key value]} {
      continue
    }
    if {$key eq "fault"} {
      lappend faults $value
    } else {
      dict set result $key $value
    }
  }
  close $channel
  dict set result faults_text $faults
  return $result
}

# SESSIONS
# A missing session, figure or verdict fails.
set rows {}
set boundary_rows {}
set fault_lines {}
foreach mode $modes {
  foreach corner $corners {
    set file [file join $folder $mode $corner result.txt]
    if {![file isfile $file]} {
      lappend failures "$mode $corner: no result"
      lappend rows [list $mode $corner {*}[lrepeat [llength $figures] -]]
      continue
    }
    set result [read_result $file]
    set row [list $mode $corner]
    foreach key $figures {
      if {![dict exists $result $key] || [dict get $result $key] eq ""} {
        lappend failures "$mode $corner: no $key"
        lappend row -
      } else {
        lappend row [dict get $result $key]
      }
    }
    lappend rows $row
    set boundary_row [list $mode $corner]
    foreach interface $interfaces {
      foreach check {setup hold} {
        set key boundary_${interface}_$check
        if {[dict exists $result $key]} {
          lappend boundary_row [dict get $result $key]
        } else {
          lappend boundary_row -
        }
      }
    }
    lappend boundary_rows $boundary_row
    if {![dict exists $result verdict] || [dict get $result verdict] ne "PASS"} {
      lappend failures "$mode $corner: [expr {[dict exists $result verdict] ? [dict get $result verdict] : {no verdict}}]"
    }
    foreach text [dict get $result faults_text] {
      lappend fault_lines "$mode $corner: $text"
    }
  }
}

# TABLES
set text "Flat timing, $title\n\n"
set line_format "%-6s %-5s %9s %9s %7s %9s %9s %7s %6s %6s %7s %s"
append text [format $line_format mode corner "setup ns" "TNS ns" failing "hold ns" "TNS ns" failing "unann" partial "time s" verdict] \n
foreach row $rows {
  append text [format $line_format {*}$row] \n
}

append text "\nWorst slack through the partition boundary, setup/hold ns\n\n"
set header [format "%-6s %-5s" mode corner]
foreach interface $interfaces {
  append header [format " %15s" $interface]
}
append text $header \n
foreach row $boundary_rows {
  set line [format "%-6s %-5s" {*}[lrange $row 0 1]]
  foreach {setup hold} [lrange $row 2 end] {
    append line [format " %15s" $setup/$hold]
  }
  append text $line \n
}

if {[llength $fault_lines]} {
  append text "\nFaults\n\n"
  foreach line $fault_lines {
    append text "$line\n"
  }
}

# The copies that the sessions read, with the time and path of each source.
set sources [file join $folder inputs sources.txt]
if {[file isfile $sources]} {
  set channel [open $sources r]
  append text "\nInputs\n\n" [read $channel]
  close $channel
} else {
  lappend failures "no list of inputs"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
append text "\nFLAT TIMING $verdict\n"
set channel [open [file join $folder summary.txt] w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
foreach line $failures {
  puts "  $line"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
