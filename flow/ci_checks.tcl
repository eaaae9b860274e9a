set faults {}
proc fault {check text} {
  lappend ::faults "$check: $text"
  puts "FAULT $check: $text"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every object that the SDC names must exist, and every endpoint must be timed.
with_output_to_variable sdc_messages {read_sdc $::env(CHECK_SDC)}
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    fault constraints $line
  }
}
# check_setup also lists an endpoint whose data comes from a port with no
# clock even when a set_max_delay from that port bounds it (a reset pin that
# a synchronizer samples at a clk edge). Such an endpoint passes only if a
# timed path with a max_delay requirement reaches it.
proc bounded_by_path_delay {pin} {
  with_output_to_variable report {report_checks -to [get_pins $pin] -path_delay max -format full}
  return [expr {[regexp {\n\s+\S+\s+\S+\s+max_delay\n} $report] && [regexp {slack \((MET|VIOLATED)\)} $report]}]
}

with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
puts -nonewline $setup_messages
set listing ""
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
    set listing endpoints
  } elseif {[regexp {^Warning: (.*)} $line -> text]} {
    set listing ""
    fault constraints $text
  } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[bounded_by_path_delay $pin]} {
      puts "bounded by a path delay, not by a clock: $pin"
    } else {
      fault constraints "unconstrained endpoint $pin"
    }
  } elseif {$listing eq "endpoints"} {
    set listing ""
    if {[string trim $line] ne ""} {
      fault constraints "unparsed line after the unconstrained endpoints: $line"
    }
  }
}

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault macros "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x % $grid || $y % $grid} {
    fault macros "$name at ($x $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macros "$name reaches outside the core"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fault macros "$name overlaps [$other getName]"
    }
  }
  set rows_in_halo 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$rbox yMax]} {
      incr rows_in_halo
    }
  }
  if {$rows_in_halo} {
    fault macros "$rows_in_halo rows lie inside the halo of $name"
  }
}
foreach row [$block getRows] {
  set width [expr {double([[$row getBBox] dx]) / $dbu}]
  if {$width < $::env(MACRO_ROW_MIN_UM)} {
    fault macros [format "row %s is %.2f um wide" [$row getName] $width]
  }
}

# SUPPLIES
# Every supply pin is on a net of its kind, and each net's grid reaches the
# macros and the pins of the partition.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        fault supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 20} {
  fault supplies "[expr {$open_pins - 20}] more supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fault supplies "net $net_name is missing"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fault supplies "check_power_grid on $net_name: $message"
  }
}

# VERDICT
puts ""
puts [format "CI CHECKS: %d constraint, %d macro, %d supply faults" \
  [llength [lsearch -all $faults constraints:*]] [llength [lsearch -all $faults macros:*]] \
  [llength [lsearch -all $faults supplies:*]]]
if {[llength $faults]} {
  puts "CI CHECKS: FAIL"
  exit 1
}
puts "CI CHECKS: PASS"
