# SETTINGS
# One mode and one corner a session. Every input comes from FLAT_* in the
# environment, which scripts/timing.mk sets.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  stop "setting $name is not given"
}

set started [clock milliseconds]
set failures {}
set results {mode - corner -}

proc fail {text} {
  lappend ::failures $text
  puts "FLAT TIMING FAULT: $text"
}

proc result {key value} {
  dict set ::results $key $value
}

proc finish {} {
  result seconds [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
  result faults [llength $::failures]
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  result verdict $verdict
  if {[info exists ::reports]} {
    set channel [open [file join $::reports result.txt] w]
    dict for {key value} $::results {
      puts $channel "$key $value"
    }
    foreach text $::failures {
      puts $channel "fault $text"
    }
    close $channel
  }
  puts "FLAT TIMING [dict get $::results mode] [dict get $::results corner]: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# An input that cannot be read leaves nothing to time, so the session ends.
proc stop {text} {
  fail $text
  finish
}

set mode    [setting FLAT_MODE]
set corner  [setting FLAT_CORNER]
set reports [setting FLAT_REPORTS]
file mkdir $reports
file delete -force {*}[glob -nocomplain -directory $reports *]
result mode $mode
result corner $corner

set top            [setting FLAT_TOP]
set netlists       [setting FLAT_NETLISTS]
set libraries      [setting FLAT_LIBS]
set top_spef       [setting FLAT_SPEF]
set sdc_files      [setting FLAT_SDC]
set path_count     [setting FLAT_PATHS 20]
set instances      {}
if {[info exists ::env(FLAT_INSTANCES)]} {
  set instances    [string trim $::env(FLAT_INSTANCES)]
}
if {[llength $instances]} {
  set block        [setting FLAT_BLOCK]
  set block_spef   [setting FLAT_BLOCK_SPEF]
}

proc readable {file} {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

# A command's answer goes to one report. Commands are passed as lists, since
# the timer runs a captured command at global level.
proc report_to {file command} {
  if {[catch {with_output_to_variable text $command} message] || ![info exists text]} {
    fail "report $file: [lindex $command 0] ended with $message"
    return ""
  }
  set channel [open [file join $::reports $file] w]
  puts $channel $text
  close $channel
  return $text
}

# LIBRARIES AND NETLISTS
foreach library $libraries {
  readable $library
  if {[catch {read_liberty $library} message]} {
    stop "read_liberty $library: $message"
  }
}

foreach netlist $netlists {
  readable $netlist
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}

if {[catch {link_design $top} message]} {
  stop "link_design $top: $message"
}
if {[llength [get_cells -quiet *]] == 0} {
  stop "link_design $top gave an empty design"
}

# A module that no netlist defines becomes an empty box, which would leave
# its paths out without an error, so every leaf cell must be a Liberty cell.
set leaf_cells [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
set cell_names {}
foreach cell $leaf_cells {
  dict incr cell_names [get_property $cell ref_name]
}
dict for {name count} $cell_names {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    fail "$count instances of $name have no Liberty cell and no module"
  }
}
result cells [llength $leaf_cells]

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $block} {
    stop "$top has no instance $instance of $block"
  }
  set inside [llength [get_cells -quiet -filter "is_hierarchical == 0" $instance/*]]
  if {$inside == 0} {
    stop "$instance is linked with no cells inside"
  }
  result cells_$instance $inside
}
if {[llength $failures]} {
  finish
}

# PARASITICS
# The design line of a SPEF must name the module it is read onto, so that a
# file of the other level fails here and not as a count of missing nets.
proc spef_design {file} {
  set channel [open $file r]
  set design ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
      break
    }
  }
  close $channel
  return $design
}

proc read_parasitics {file module args} {
  readable $file
  set design [spef_design $file]
  if {$design ne $module} {
    stop "$file describes [expr {$design eq "" ? "no design" : $design}], not $module"
  }
  if {[catch {read_spef {*}$args $file} message]} {
    stop "[join [list read_spef {*}$args $file]]: $message"
  }
}

read_parasitics $top_spef $top
foreach instance $instances {
  read_parasitics $block_spef $block -path $instance
}

# CONSTRAINTS
# The clock trees are built, so the constraints propagate every clock and
# take port budgets from the mean register arrival, and they set the 5%
# derates themselves.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $sdc_files {
  readable $sdc
  if {[catch {source $sdc} message]} {
    stop "source $sdc: $message"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# Loads set after the SPEF are timed wrongly until the file is read again,
# and the constraints set the loads of the top's ports.
read_parasitics $top_spef $top

# ANNOTATION
# A driver counts as missing only where its net has a load, so unused ports
# and unconnected outputs are left out.
set annotation [report_to annotation.rpt {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  stop "report_parasitic_annotation gave no counts"
}

# A port's net is looked up by the port's name, as a netlist names it.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {[llength $net] == 0} {
    return 0
  }
  with_output_to_variable text [list report_net [get_full_name $net]]
  if {![regexp {Number of loads: (\d+)} $text -> loads]} {
    return 1
  }
  return [expr {$loads > 0}]
}

set section ""
set missing {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "missing" : "partial"}]
    continue
  }
  set pin [string trim $line]
  if {$pin eq "" || $section eq ""} {
    continue
  }
  if {$section eq "missing" && ![has_load $pin]} {
    continue
  }
  lappend $section $pin
}
if {[llength $missing] > $unannotated_count || [llength $partial] != $partial_count} {
  fail "the list of unannotated drivers does not match its counts"
}

# Drivers are counted by the instance of the block that holds them, also in
# an instance that was left out of FLAT_INSTANCES.
set levels [list $top]
if {[llength $instances]} {
  foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq $block} {
      lappend levels [get_full_name $cell]
    }
  }
}

proc level_of {pin} {
  set first [lindex [split $pin /] 0]
  if {$first ne $pin && $first in $::levels} {
    return $first
  }
  return $::top
}

foreach level $levels {
  set count_missing($level) 0
  set count_partial($level) 0
}
foreach pin $missing {
  incr count_missing([level_of $pin])
}
foreach pin $partial {
  incr count_partial([level_of $pin])
}
foreach level $levels {
  result unannotated_$level $count_missing($level)
  result partial_$level $count_partial($level)
  if {$count_missing($level) || $count_partial($level)} {
    fail "$level has $count_missing($level) loaded drivers without parasitics and $count_partial($level) with loads not joined to them"
  }
}
result unannotated [llength $missing]
result partial [llength $partial]

# CONSTRAINT CHECKS
set setup_checks [report_to check_setup.rpt {check_setup -verbose}]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_checks -> unconstrained
result unconstrained_endpoints $unconstrained

# WORST SLACK, TNS AND FAILING ENDPOINTS
proc number {command pattern} {
  if {[catch {with_output_to_variable text $command} message]} {
    fail "'$command' ended with $message"
    return ""
  }
  if {![regexp $pattern $text -> value] || ![string is double -strict $value] || abs($value) > 1e6} {
    fail "no figure in the answer to '$command': [string trim $text]"
    return ""
  }
  return $value
}

proc failing_endpoints {side} {
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set pins {}
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      dict set pins [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [dict size $pins]
}

foreach {side check} {max setup min hold} {
  set wns [number [list report_worst_slack -$side -digits 4] {worst slack \S+ (\S+)}]
  set tns [number [list report_tns -$side -digits 4] {tns \S+ (\S+)}]
  set failing [failing_endpoints $side]
  result ${check}_wns $wns
  result ${check}_tns $tns
  result ${check}_failing $failing
  if {$wns ne "" && $wns < 0} {
    fail "worst $check slack is $wns ns, TNS $tns ns, $failing endpoints failing"
  }
}

# WORST PATHS
set fields {slew cap input_pins fanout}
set path_options [list -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 4]
report_to setup.rpt [list report_checks -path_delay max {*}$path_options]
report_to hold.rpt [list report_checks -path_delay min {*}$path_options]

# PARTITION BOUNDARY
# Paths through each instance's pins, by interface. Without instances the
# block's own ports are taken, as in the partition's own run.
set interfaces {
  records {rec_data[*] rec_valid}
  bist    {bist_cmd[*] bist_fail[*]}
  ring    {ring_in[*] ring_out[*]}
  south   {sample[*] vector[*] fail[*]}
  scan    {scan_in[*] scan_out[*]}
  resets  {rst_n ring_rst_n}
}

# Outside shift every channel must time these interfaces, so an empty answer
# there means a pin that the top left unconnected.
set required [expr {$mode eq "shift" ? "" : "records bist ring south"}]

proc boundary_pins {instance patterns} {
  set pins {}
  foreach pattern $patterns {
    if {$instance eq ""} {
      lappend pins {*}[get_ports -quiet $pattern]
    } else {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
  }
  return $pins
}

# Path ends are read at once, because the timer may free them at its next
# search.
proc worst_through {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

set places [expr {[llength $instances] ? $instances : [list ""]}]
set line_format "%-11s %-9s %10s %10s  %s"
set table [format $line_format instance interface setup hold "worst setup path"]
set crossing_reports {}
foreach {interface patterns} $interfaces {
  set all_pins {}
  set group_worst {max "" min ""}
  foreach instance $places {
    set name [expr {$instance eq "" ? $top : $instance}]
    set pins [boundary_pins $instance $patterns]
    if {[llength $pins] == 0} {
      fail "$name has no pins for $interface ($patterns)"
      continue
    }
    lappend all_pins {*}$pins
    set figures {}
    set route -
    foreach side {max min} {
      set worst [worst_through $pins $side]
      if {$worst eq ""} {
        lappend figures -
        continue
      }
      set slack [lindex $worst 0]
      lappend figures [format %.4f $slack]
      if {$side eq "max"} {
        set route "[lindex $worst 1] -> [lindex $worst 2]"
      }
      set held [dict get $group_worst $side]
      if {$held eq "" || $slack < $held} {
        dict set group_worst $side $slack
      }
    }
    append table \n [format $line_format $name $interface {*}$figures $route]
    if {$interface in $required && [lindex $figures 0] eq "-"} {
      fail "no setup path through the $interface pins of $name"
    }
  }
  foreach side {max min} check {setup hold} {
    set held [dict get $group_worst $side]
    if {$held eq ""} {
      result boundary_${interface}_$check -
    } else {
      result boundary_${interface}_$check [format %.4f $held]
      lappend crossing_reports $interface $check $side $all_pins
    }
  }
}

# The three worst paths of each interface and side, over every instance.
set channel [open [file join $reports boundary.rpt] w]
puts $channel $table
foreach {interface check side pins} $crossing_reports {
  with_output_to_variable text [list report_checks -through $pins -path_delay $side \
    -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields $fields -digits 4]
  puts $channel "\n[string toupper "$interface, $check"]\n"
  puts $channel $text
}
close $channel

# SECTIONS
# Each report must be written and hold what it stands for, or the session
# fails.
set sections {
  annotation.rpt  {unannotated drivers}
  check_setup.rpt {}
  setup.rpt       {slack}
  hold.rpt        {slack}
  boundary.rpt    {slack}
}
foreach {file marker} $sections {
  set path [file join $reports $file]
  if {![file isfile $path]} {
    fail "report $file was not written"
    continue
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {$marker ne "" && [string first $marker $text] < 0} {
    fail "report $file holds no '$marker'"
  }
}
foreach key {setup_wns setup_tns hold_wns hold_tns} {
  if {[dict get $results $key] eq ""} {
    fail "no figure for $key"
  }
}

finish
