#!/usr/bin/env tclsh
# Usage: mbist_lines.tcl RUN_DIR MACROS OUT
# Copies the MBIST lines of a sign-off run's gate-level simulations on the
# final netlist into one record: the clean run and, for each macro, the run
# with a stuck bit in that macro alone, from every start state.

proc stop {message} {
  puts "mbist lines: $message"
  puts "MBIST LINES FAIL"
  exit 1
}

if {[llength $argv] != 3} {
  stop "usage: mbist_lines.tcl RUN_DIR MACROS OUT"
}
lassign $argv run_dir macros out
if {![string is integer -strict $macros] || $macros < 1} {
  stop "the macro count $macros is not a number"
}
set starts {seed1 seed2 seed3 ones}

proc read_log {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  if {[lsearch -regexp $lines {^BENCH PASS}] < 0} {
    stop "$path does not end in BENCH PASS"
  }
  return $lines
}

# CLEAN RUN
proc clean_lines {path} {
  set lines [read_log $path]
  set done [lsearch -inline -regexp $lines {^MBIST: done after [0-9]+ cycles .*, mbist_fail 0$}]
  set vector [lsearch -inline -regexp $lines {^MBIST_FAIL 0000, expected 0000$}]
  set figure [lsearch -inline -regexp $lines {^FIGURE mbist_cycles [0-9]+$}]
  foreach {name line} [list "run end" $done "MBIST_FAIL" $vector "cycle figure" $figure] {
    if {$line eq ""} {
      stop "$path has no clean $name line"
    }
  }
  return [list $done $vector $figure]
}

# STUCK-BIT RUNS
# A run begins at its "stuck bit" line. The first run of each MBIST_FAIL bit
# is the one that forces that macro alone.
proc stuck_lines {path macros} {
  set lines [read_log $path]
  set runs {}
  set current {}
  foreach line $lines {
    if {[regexp {^stuck bit } $line]} {
      if {[llength $current]} {
        lappend runs $current
      }
      set current [list $line]
    } elseif {[llength $current] && [regexp {^(MBIST: done after|MBIST_FAIL [0-9A-Fa-f]+, expected|MBIST fail rise in)} $line]} {
      lappend current $line
    }
  }
  if {[llength $current]} {
    lappend runs $current
  }

  set records {}
  set seen {}
  foreach run $runs {
    set first [lindex $run 0]
    if {![regexp {MBIST_FAIL bit ([0-9]+) \(([^)]+)\)$} $first -> bit macro]} {
      stop "$path: unparsed line '$first'"
    }
    if {$bit in $seen} continue
    lappend seen $bit
    set done [lsearch -inline -regexp $run {^MBIST: done after [0-9]+ cycles .*, mbist_fail 1$}]
    set vector [lsearch -inline -regexp $run {^MBIST_FAIL [0-9A-Fa-f]+, expected [0-9A-Fa-f]+$}]
    set rise [lsearch -inline -regexp $run {^MBIST fail rise in }]
    if {$done eq "" || $vector eq "" || $rise eq ""} {
      stop "$path: the run of MBIST_FAIL bit $bit ($macro) lacks its end, vector or rise line"
    }
    regexp {^MBIST_FAIL ([0-9A-Fa-f]+), expected ([0-9A-Fa-f]+)$} $vector -> read expected
    if {[scan $read %x] != (1 << $bit) || [scan $expected %x] != (1 << $bit)} {
      stop "$path: the run of MBIST_FAIL bit $bit ($macro) read $vector"
    }
    regsub {^MBIST fail rise in [^:]+: } $rise {} rise
    lappend records [list $bit $first $done $vector $rise]
  }
  if {[llength $seen] != $macros} {
    stop "$path: [llength $seen] macros forced, $macros expected"
  }
  return [lsort -integer -decreasing -index 0 $records]
}

set gatesim $run_dir/gatesim/final
set clean {}
set stuck {}
foreach start $starts {
  dict set clean $start [clean_lines $gatesim/run.test=mbist.$start.log]
  dict set stuck $start [stuck_lines $gatesim/run.test=mbist_stuck.$start.log $macros]
}

# Every start state must give the same lines, or one record would hide a
# difference between them.
foreach start [lrange $starts 1 end] {
  foreach table {clean stuck} {
    if {[dict get [set $table] $start] ne [dict get [set $table] seed1]} {
      stop "the $table MBIST lines from start $start differ from seed1's"
    }
  }
}

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "MBIST on the final netlist of [file tail $run_dir], $macros macros, the same lines from starts [join $starts {, }]"
puts $channel ""
puts $channel "clean run"
foreach line [dict get $clean seed1] {
  puts $channel "  $line"
}
foreach record [dict get $stuck seed1] {
  lassign $record bit first done vector rise
  puts $channel ""
  puts $channel $first
  puts $channel "  $done"
  puts $channel "  $vector"
  puts $channel "  $rise"
}
close $channel
puts "mbist lines: $out"
puts "MBIST LINES PASS: [file tail $run_dir], clean run and $macros stuck-bit runs from [llength $starts] starts"
