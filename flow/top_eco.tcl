source $::env(FLOW_DIR)/top_legalize.tcl
source $::env(FLOW_DIR)/top_clock_procs.tcl

# DESIGN
# Both corners in one session: setup is repaired at the slow one, hold at
# both. The routed wires are extracted once, and changed nets are estimated
# from their global routes until they are routed again.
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

set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc summary {label} {
  puts [format "ECO %-7s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

proc write_reports {file} {
  report_checks -path_delay min -group_path_count 20 -format end > $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# The top's registers' mean less the partitions', without derates, as the
# views' insertion delays have none.
proc clock_gaps {} {
  unset_timing_derate
  set gaps {}
  foreach clock {clk ring_clk} {
    dict set gaps $clock [expr {[mean [own_arrivals $clock]] - [mean [partition_arrivals $clock $::env(TOP_PARTITION_SLOW_LIB)]]}]
  }
  read_sdc $::env(FLOW_SDC)
  return $gaps
}

# Each instance's cell, place and pin connections, to find the nets that an
# edit touched.
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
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

extract $reports/eco_before.spef
summary before
write_reports $reports/eco_before.rpt

remove_fillers
set before [snapshot $block]
global_route -start_incremental

# CLOCK BALANCE
# The tree was balanced on the placement's wire estimates, and the routed
# register trees came out about 0.1 ns faster against the trunks. Delay
# cells go at the head of the register side while the top's registers are
# early, one for each delay cell's own delay in the gap, or come off it
# (else go at the trunk's head) while they are late.
hold_trunk 0
unset_timing_derate
foreach clock {clk ring_clk} {
  set gap [dict get [clock_gaps] $clock]
  unset_timing_derate
  set head [branch_head $clock register]
  set cell_delay 0.0
  foreach delay [$block getInsts] {
    if {[string match ${clock}_delay_* [$delay getName]]} {
      set cell_delay [expr {[rise_arrival [$delay getName]/X] - [rise_arrival [$delay getName]/A]}]
      break
    }
  }
  if {$cell_delay <= 0} {
    utl::error FLW 991 "No delay cell on the $clock register side to measure."
  }
  set cells [expr {round(-$gap / $cell_delay)}]
  for {set k 0} {$k < abs($cells)} {incr k} {
    if {$cells > 0} {
      set head [delay_ahead $head ${clock}_eco_delay_$k]
    } elseif {[string match ${clock}_*delay_* [$head getName]]} {
      set follower ""
      foreach iterm [[[$head findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set follower [$iterm getInst]
        }
      }
      undo_delay $head
      set head $follower
    } else {
      delay_ahead [branch_head $clock trunk] ${clock}_eco_delay_$k
    }
  }
  puts [format "ECO clocks %s: the top's registers %+.3f ns against the partitions' on the routed wires, %d delay cells of %.3f ns" \
    $clock $gap $cells $cell_delay]
}
read_sdc $::env(FLOW_SDC)
hold_trunk 1

# REPAIR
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

# Hold cells can slow an edge past a limit, so slew is repaired once more,
# then any hold that this cost.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports $::env(PORT_BUFFER_CELL)

# PLACEMENT
# Only new and resized cells move: the others are held while the rows are
# legalized, so that few routed nets are touched.
set moved [snapshot $block]
set held {}
dict for {name entry} $moved {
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

# ROUTING
# Wires of every net whose pins changed or moved are removed, and those nets
# are routed again from their new guides, with the access vias inside the
# pins as in the detailed route stage.
set rerouted 0
foreach name [touched_nets $before [snapshot $block]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO nets routed again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::env(TOP_ROUTE_PIN_ARGS)
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::env(TOP_ROUTE_PIN_ARGS)
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)

extract $reports/eco_after.spef
summary after
write_reports $reports/eco_after.rpt
dict for {clock gap} [clock_gaps] {
  puts [format "ECO clocks %s: the top's registers %+.3f ns against the partitions' after the balance" $clock $gap]
}
