# DESIGN
# Both corners in one session: setup is repaired at the slow one, hold at
# both. The routed wires are extracted once, and new or changed nets are
# estimated from their global routes until they are routed again.
proc read_routed_design {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(ECO_IN)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FLOW_DIR)/route_layers.tcl
  file mkdir $::env(ECO_REPORTS)
}

# TIMING REPORTS
# The routed wires extracted, then the worst slacks and the worst paths.
proc eco_report {label} {
  set reports $::env(ECO_REPORTS)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/eco_$label.spef
  read_spef $reports/eco_$label.spef

  puts [format "ECO %-7s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_$label.rpt
  report_checks -path_delay max -group_path_count 20 -format end >> $reports/eco_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_$label.rpt
}

# EDIT TRACKING
# Each instance's cell, place and pin connections, to find the nets that an
# edit touched.
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

proc touched_nets {before after} {
  set nets {}
  dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    foreach {pin net} [lindex $entry 3] {
      dict set nets $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set nets $net 1
      }
    }
  }
  dict for {name entry} $before {
    if {[dict exists $after $name]} continue
    foreach {pin net} [lindex $entry 3] {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

# REPAIR
proc repair_slew_and_timing {} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  # Hold repair can leave a few ends behind. Each gets a delay cell ahead of
  # its pin, then the round is timed again.
  set delay_cell $::env(ECO_HOLD_DELAY_CELL)
  for {set round 0} {$round < 3} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0.0] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    if {[llength $ends] == 0} break
    foreach end [lsort -unique $ends] {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $end] \
        -buffer_name eco_hold_$round -net_name eco_hold_net_$round
    }
    puts "ECO hold round $round: [llength [lsort -unique $ends]] delay cells"
  }

  # Hold cells can slow an edge past a limit, most often at an SRAM input
  # (0.6 ns), so slew is repaired once more, then any hold that this cost.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# PLACEMENT
# Only new and resized cells move: the others are held while the rows are
# legalized, so that few routed nets are touched.
proc legalize_new_cells {before} {
  set block [ord::get_db_block]
  set held {}
  dict for {name entry} [snapshot] {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $entry 0 2]} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# ROUTING
# Wires of every net whose pins changed or moved are removed, and the router
# routes those nets again from their new guides. Further arguments go to
# each detailed route.
proc route_touched_nets {before args} {
  set block [ord::get_db_block]
  set reports $::env(ECO_REPORTS)
  set rerouted 0
  foreach name [touched_nets $before [snapshot]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "ECO nets routed again: $rerouted"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$args
  }
}

# FILL AND RESULTS
proc fill_and_write {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(ECO_OUT)
  write_sdc -no_timestamp $::env(ECO_SDC_OUT)
}
