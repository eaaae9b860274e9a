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
set corner  [setting HANDOFF_CORNER]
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

proc text_of {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# SELF-CONTAINED
# The chip team reads the SDC on another machine, so it may run no other file,
# name no absolute path, not even in a comment, and name no program.
proc outside_references {file} {
  set faults {}
  set number 0
  foreach line [split [text_of $file] \n] {
    incr number
    if {[regexp {(?:^|[\s\{\["'=(])(~?/[A-Za-z0-9_.+-]+)} $line -> path]} {
      lappend faults "line $number names the path $path"
    }
    if {[regexp -nocase {^\s*#\s*generated[- ]by\M} $line]} {
      lappend faults "line $number names the program that wrote it"
    }
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(?:^|[;\[\{]|\s)(source|read_sdc|include|load|package|exec|open|cd|glob)(?:\s|$)} $line -> command]} {
      lappend faults "line $number runs $command"
    }
    if {[regexp {env\(} $line]} {
      lappend faults "line $number reads the environment"
    }
  }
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

# TIMER
# The clock-arrival helper picks each clock's reference register by one of two
# methods, according to whether the timer has OpenSTA's own delay commands.
# Sign-off's timer has them, and a timer without them picks another register.
if {[info commands ::sta::set_input_delay_cmd] eq "" || [info commands read_db] eq ""} {
  stop "this timer lacks OpenSTA's set_input_delay_cmd or read_db, so the clock-arrival helper would pick other reference registers than sign-off's timer"
}

# DESIGN
# The libraries, database and slow-corner parasitics that sign-off's own
# timing sessions read.
set libraries [setting HANDOFF_LIBS]
set database  [setting HANDOFF_DB]
set spef      [setting HANDOFF_SPEF]
foreach file [concat $libraries [list $database $spef]] {
  readable $file
}

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef

# CONSTRAINTS
# The project's SDC asks the clock-arrival helper for each port's reference
# register, which needs the built tree. The parasitics are read again after
# it, because loads set after an arrival query are otherwise timed on the
# old net models.
if {$step eq "write"} {
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE slow] {
    set ::$name $value
    set ::env($name) $value
  }
  set constraints [setting HANDOFF_SDC]
  readable $constraints
  if {[catch {uplevel #0 [list source $constraints]} message]} {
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

# Recovery, removal and clock gating checks, as at sign-off
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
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
  tcl::mathfunc::min {*}$slacks
}

proc rounded {slack} {
  if {$slack eq "none"} {
    return none
  }
  format %.4f $slack
}

set found {}
set slack {}
foreach clock [all_clocks] {
  set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
  dict set found "clock [get_name $clock]" [list period [ns [$clock period]] \
    waveform [lmap edge [$clock waveform] {ns $edge}] propagated [$clock is_propagated] sources $sources]
}
foreach {side name} {max setup min hold} {
  dict set slack $name [worst $side]
  dict set slack "input $name" [worst $side -from [all_inputs -no_clocks]]
  dict set slack "output $name" [worst $side -to [all_outputs]]
}
dict for {name value} $slack {
  dict set found $name [rounded $value]
}

# WRITE
# write_sdc's own header stays below ours, less any line naming the program,
# and its time stamp is left out so that a rerun of the same layout writes
# the same file.
if {$step eq "write"} {
  set raw $written.raw
  write_sdc -no_timestamp -digits 6 $raw
  set body [text_of $raw]
  file delete $raw
  set channel [open $written w]
  puts $channel "# $level timing constraints for the $mode mode"
  puts $channel "# Written out from a session of sign-off's timer on the signed-off layout at"
  puts $channel "# the slow corner. Port delays count from the register given as"
  puts $channel "# -reference_pin, the one nearest the clock tree's mean arrival, so they hold"
  puts $channel "# for this layout only."
  foreach line [split [setting HANDOFF_HEADER] \n] {
    puts $channel "# $line"
  }
  foreach line [split [string trimright $body \n] \n] {
    if {![regexp -nocase {^\s*#\s*generated[- ]by\M} $line]} {
      puts $channel $line
    }
  }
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

# SIGN-OFF'S FIGURES
# The worst slacks of the written SDC must be those that sign-off reported
# for this mode at this corner, to the digits it gives.
package require json
set report_file [setting HANDOFF_REPORT]
readable $report_file
if {[catch {json::json2dict [text_of $report_file]} report]} {
  stop "[file tail $report_file] cannot be read: $report"
}

proc reported {report name} {
  if {[dict exists $report figures $name]} {
    return [list [dict get $report figures $name] $name]
  }
  if {[dict exists $report checks slack items]} {
    foreach item [dict get $report checks slack items] {
      if {[dict get $item name] eq $name && [regexp {^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns} [dict get $item text] -> value]} {
        return [list $value $name]
      }
    }
  }
  return {}
}

# A figure agrees when ours rounds to it at the number of decimals it has,
# or lies within a picosecond of it. The two timers' sums can part in the
# sixth decimal (2.288677 against 2.288676 ns in shift on the ECO's layout),
# far below any change of a constraint.
proc agrees {ours theirs} {
  if {$ours eq "none"} {
    return 0
  }
  set decimals 0
  regexp {\.([0-9]+)} $theirs -> fraction
  if {[info exists fraction]} {
    set decimals [string length $fraction]
  }
  expr {abs($ours - $theirs) <= max(0.5 * 10.0 ** -$decimals, 0.001) + 1e-9}
}

set disagree 0
foreach {key name} [list setup setup_slack_${mode}_${corner}_ns hold hold_slack_${mode}_${corner}_ns \
                         "output setup" output_setup/$mode/$corner "output hold" output_hold/$mode/$corner] {
  set figure [reported $report $name]
  if {![llength $figure]} {
    puts "HANDOFF SDC $level $mode: [file tail $report_file] gives no $name"
    incr disagree
    continue
  }
  set ours [dict get $slack $key]
  set shown [expr {$ours eq "none" ? "none" : [format %.6f $ours]}]
  set mark ""
  if {![agrees $ours [lindex $figure 0]]} {
    set mark "  DIFFERS"
    incr disagree
  }
  puts [format "HANDOFF SDC %s %s: %-13s written %9s  sign-off %9s (%s)%s" $level $mode $key $shown [lindex $figure 0] $name $mark]
}

# SIGN-OFF'S CONSTRAINTS
# Sign-off keeps the constraints it timed as its timer wrote them, with loads
# in fF. The written SDC, read back and written again in those units, must
# give the same lines, reference registers included.
set signed_file [setting HANDOFF_SIGNED_SDC]
readable $signed_file

proc commands {text} {
  lmap line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set line
  }
}

proc references {lines} {
  set found {}
  foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set found $clock $pin 1
    }
  }
  dict map {clock pins} $found {lsort [dict keys $pins]}
}

set signed [commands [text_of $signed_file]]
set ours [commands [text_of $written]]
set ours_references [references $ours]
set signed_references [references $signed]
foreach clock [lsort -unique [concat [dict keys $ours_references] [dict keys $signed_references]]] {
  set mine [expr {[dict exists $ours_references $clock] ? [join [dict get $ours_references $clock] ", "] : "none"}]
  set theirs [expr {[dict exists $signed_references $clock] ? [join [dict get $signed_references $clock] ", "] : "none"}]
  set mark ""
  if {$mine ne $theirs} {
    set mark "  DIFFERS"
    incr disagree
  }
  puts "HANDOFF SDC $level $mode: reference $clock written: $mine"
  puts "HANDOFF SDC $level $mode: reference $clock sign-off: $theirs$mark"
}

set units [file rootname $record].fF.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $units
set rewritten [commands [text_of $units]]
file delete $units
set changed 0
set first ""
for {set index 0} {$index < max([llength $rewritten], [llength $signed])} {incr index} {
  if {[lindex $rewritten $index] ne [lindex $signed $index]} {
    if {!$changed} {
      set first "first at command [expr {$index + 1}]: written '[lindex $rewritten $index]', sign-off '[lindex $signed $index]'"
    }
    incr changed
  }
}
if {$changed} {
  puts "HANDOFF SDC $level $mode: $changed of [llength $signed] commands differ from [file tail $signed_file], $first"
  incr disagree
} else {
  puts "HANDOFF SDC $level $mode: all [llength $signed] commands as in sign-off's [file tail $signed_file]"
}

set reasons {}
if {$differ} {
  lappend reasons "[file tail $written] gives other clocks or another worst slack than the project's constraints"
}
if {$disagree} {
  lappend reasons "[file tail $written] is not the constraints that sign-off timed"
}
if {[llength $reasons]} {
  stop [join $reasons ", and "]
}
puts "HANDOFF SDC $level $mode: PASS ([llength [all_clocks]] clocks, worst setup [dict get $found setup] ns, hold [dict get $found hold] ns, as at sign-off)"
exit 0
