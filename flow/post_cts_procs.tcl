proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# SRAM CLOCK BRANCHES
# Clock pins of each SRAM, every one of which must still be on the clock net.
proc sram_clock_macros {clock_net} {
  set macros {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$net_name ne $clock_net} {
      utl::error FLW 932 "$inst_name/$pin_name was on $net_name, not on the clk port."
    }
    dict lappend macros $inst_name $pin_name
  }
  return $macros
}

# A buffer beside the SRAM's clock pins, moved off the macro along the axis
# (x or y) to the nearer edge and clear of the halo, drives those pins on a
# branch net of its own.
proc sram_clock_buffer {macro pin_names index axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$macro getBBox]
  set x 0
  set y 0
  foreach pin_name $pin_names {
    set pin_box [[$macro findITerm $pin_name] getBBox]
    incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pin_names]}]
  set y [expr {$y / [llength $pin_names]}]
  set clearance [expr {round(($::env(SRAM_CLOCK_HALO_UM) + 2) * $dbu)}]
  if {$axis eq "x"} {
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $clearance : [$box xMax] + $clearance}]
  } else {
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
  }

  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "sram_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $branch
  }
  global_connect
  return $buffer
}

# Hangs an input pin on the tree driver that brings a figure, measured in
# place with its wire, nearest to a target. Candidates are pairs of arrival
# and driver, and the twenty with room whose arrival plus an offset comes
# nearest are tried.
proc best_feed {input candidates offset target measure} {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate arrival driver
    if {[input_loads [$driver getNet]] >= $::env(CTS_CLUSTER_SIZE)} continue
    lappend ranked [list [expr {abs($arrival + $offset - $target)}] $driver]
  }
  if {[llength $ranked] == 0} {
    utl::error FLW 933 "No branch of the clock tree has room for [iterm_name $input]."
  }
  set best ""
  foreach item [lrange [lsort -real -index 0 $ranked] 0 19] {
    set driver [lindex $item 1]
    $input connect [$driver getNet]
    estimate_parasitics -placement
    set value [{*}$measure]
    set error [expr {abs($value - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $driver
      set best_error $error
      set best_value $value
    }
    $input disconnect
  }
  $input connect [$best getNet]
  return [list $best $best_value]
}

# PORT BUDGETS
# The constraints place port delays around the registers' mean clock arrival,
# which exists only once the tree is built. They are read again here, and
# timing is repaired against them, which the flow's own step would do before.
proc repair_port_budgets {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  repair_timing_helper

  source $::env(FLOW_DIR)/port_buffers.tcl
  buffer_bare_ports $::env(PORT_BUFFER_CELL)
  detailed_placement
  check_placement -verbose
}

# SRAM CLOCK OFFSETS
# SRAM_CLOCK_EARLY_NS gives each macro master its offset (MASTER=NS), and
# SRAM_CLOCK_WINDOW_NS its window (MASTER=LOW:HIGH), both in ns.
proc sram_class_value {variable master} {
  foreach pair $::env($variable) {
    lassign [split $pair =] name value
    if {$name eq $master} {
      return $value
    }
  }
  utl::error FLW 947 "$variable has no entry for $master."
}

proc sram_master {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
}

# Each macro's offset, the registers' mean late arrival less its own, must
# lie inside its class's window by the guard on either side.
proc check_sram_offsets {mean guard} {
  set misses 0
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set master [sram_master $inst_name]
    lassign [split [sram_class_value SRAM_CLOCK_WINDOW_NS $master] :] low high
    set offset [expr {$mean - [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]}]
    set verdict inside
    if {$offset < $low + $guard || $offset > $high - $guard} {
      set verdict OUTSIDE
      incr misses
    }
    puts [format "SRAM offset: %s/%s %.3f ns, window %.2f to %.2f ns, %s" $inst_name $pin_name $offset $low $high $verdict]
  }
  if {$misses > 0} {
    utl::error FLW 948 "$misses SRAM clock pins lie outside their window less $guard ns."
  }
}
