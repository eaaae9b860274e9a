proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "HANDOFF SDC: FAIL (setting $name is not given)"
    exit 2
  }
  return [string trim $::env($name)]
}

set step    [setting HANDOFF_STEP]
set level   [setting HANDOFF_LEVEL]
set mode    [setting HANDOFF_MODE]
set written [setting HANDOFF_WRITTEN]
set record  [setting HANDOFF_RECORD]
if {$step ni {write check}} {
  puts "HANDOFF SDC: FAIL (unknown step $step)"
  exit 2
}

proc stop {text} {
  puts "HANDOFF SDC $::level $::mode: FAIL ($text)"
  exit 1
}

proc readable {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

# SELF-CONTAINED
# The chip team reads the SDC on another machine, so it may run no other file
# and name no absolute path, not even in a comment.
proc outside_references {file} {
  set faults {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {(?:^|[\s\{\["'=(])(~?/[A-Za-z0-9_.+-]+)} $line -> path]} {
      lappend faults "line $number names the path $path"
    }
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(?:^|[;\[\{]|\s)(source|read_sdc|include|load|package|exec|open|cd|glob)(?:\s|$)} $line -> command]} {
      lappend faults "line $number runs $command"
    }
    if {[regexp {env\(} $line]} {
      lappend faults "line $number reads the environment"
    }
  }
  close $channel
  return $faults
}

if {$step eq "check"} {
  readable $written
  readable $record
  set faults [outside_references $written]
  if {[llength $faults]} {
    foreach fault $faults {
      puts "HANDOFF SDC $level $mode: [file tail $written] $fault"
    }
    stop "[file tail $written] is not self-contained"
  }
}

# DESIGN
# The sign-off run's own layout and slow-corner parasitics, read as its
# timing sessions read them.
set lefs      [setting HANDOFF_LEFS]
set libraries [setting HANDOFF_LIBS]
set def       [setting HANDOFF_DEF]
set spef      [setting HANDOFF_SPEF]
foreach file [concat $lefs $libraries [list $def $spef]] {
  readable $file
}

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $def
read_spef $spef

# Recovery, removal and clock gating checks, as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# CONSTRAINTS
# The project's SDC asks the clock-arrival helper for each port's reference
# register, which needs the built tree. The parasitics are read again after
# it, because loads set after an arrival query are otherwise timed on the
# old net models.
if {$step eq "write"} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set constraints [setting HANDOFF_SDC]
  readable $constraints
  if {[catch {source $constraints} message]} {
    stop "$constraints: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  if {[catch {read_sdc $written} message]} {
    stop "read_sdc [file tail $written]: $message"
  }
}
read_spef $spef

# CLOCKS AND WORST SLACK
if {[llength [all_clocks]] == 0} {
  stop "no clock is defined"
}

proc ns {seconds} {
  format %.6f [sta::time_sta_ui $seconds]
}

# Port paths are compared on their own, because the reference pins bear on
# them alone and a reg-to-reg path would hide their loss.
proc worst {side args} {
  set slacks [lmap end [find_timing_paths -path_delay $side {*}$args] {get_property $end slack}]
  if {![llength $slacks]} {
    return none
  }
  format %.4f [tcl::mathfunc::min {*}$slacks]
}

set found {}
foreach clock [all_clocks] {
  set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
  dict set found "clock [get_name $clock]" [list period [ns [$clock period]] \
    waveform [lmap edge [$clock waveform] {ns $edge}] propagated [$clock is_propagated] sources $sources]
}
foreach {side name} {max setup min hold} {
  dict set found $name [worst $side]
  dict set found "input $name" [worst $side -from [all_inputs -no_clocks]]
  dict set found "output $name" [worst $side -to [all_outputs]]
}

# WRITE
# write_sdc's own header stays below ours, and its time stamp is left out so
# that a rerun of the same layout writes the same file.
if {$step eq "write"} {
  set raw $written.raw
  write_sdc -no_timestamp -digits 6 $raw
  set channel [open $raw]
  set body [read $channel]
  close $channel
  file delete $raw
  set channel [open $written w]
  puts $channel "# $level timing constraints for the $mode mode"
  puts $channel "# Written out from a timing session on the signed-off layout at the slow"
  puts $channel "# corner. Port delays count from the register given as -reference_pin, the"
  puts $channel "# one nearest the clock tree's mean arrival, so they hold for this layout only."
  foreach line [split [setting HANDOFF_HEADER] \n] {
    puts $channel "# $line"
  }
  puts -nonewline $channel $body
  close $channel

  set channel [open $record w]
  dict for {key value} $found {
    puts $channel [list $key $value]
  }
  close $channel
  puts "HANDOFF SDC $level $mode: WRITTEN [file tail $written]"
  exit 0
}

# COMPARE
set expected {}
set channel [open $record]
while {[gets $channel line] >= 0} {
  dict set expected {*}$line
}
close $channel

set differ 0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set project absent
  set read_back absent
  if {[dict exists $expected $key]} {
    set project [dict get $expected $key]
  }
  if {[dict exists $found $key]} {
    set read_back [dict get $found $key]
  }
  set mark ""
  if {$project ne $read_back} {
    set mark "  DIFFERS"
  }
  if {[string match "clock *" $key]} {
    puts "HANDOFF SDC $level $mode: $key project: $project"
    puts "HANDOFF SDC $level $mode: $key written: $read_back$mark"
  } else {
    puts [format "HANDOFF SDC %s %s: %-13s project %9s  written %9s%s" $level $mode $key $project $read_back $mark]
  }
  if {$mark ne ""} {
    incr differ
  }
}
if {$differ} {
  stop "[file tail $written] gives other clocks or another worst slack than the project's constraints"
}
puts "HANDOFF SDC $level $mode: PASS ([llength [all_clocks]] clocks, worst setup [dict get $found setup] ns, hold [dict get $found hold] ns)"
exit 0
