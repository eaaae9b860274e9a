source $::env(FLOW_DIR)/top_legalize.tcl

# The ECO routes with the router's stock pin access. Its routes here keep
# the vias inside the pins as the detailed route stage does, because that
# marker between two turned SRAM pins came back on the nets that it touched.
rename ::detailed_route ::eco_detailed_route
proc ::detailed_route {args} {
  ::eco_detailed_route {*}$args {*}$::env(TOP_ROUTE_PIN_ARGS)
}

source $::env(FLOW_DIR)/eco.tcl

# CLOCK BALANCE ON THE ROUTED WIRES
# The tree was balanced with the placement's wire estimates, and the routed
# register trees came out about 0.1 ns faster against the trunks. With the
# extracted wires, delay cells are added at the head of the register side
# while the top's registers are early, or taken off it (else added at the
# trunk's head) while they are late, one cell for each delay cell's own
# delay in the gap. The changed nets are then routed again.
source $::env(FLOW_DIR)/top_clock_procs.tcl
set block [ord::get_db_block]

proc clock_gap {clock} {
  return [expr {[mean [partition_arrivals $clock $::env(TOP_PARTITION_SLOW_LIB)]] - [mean [own_arrivals $clock]]}]
}

unset_timing_derate
remove_fillers
set before [snapshot $block]
global_route -start_incremental
hold_trunk 0

set changed 0
foreach clock {clk ring_clk} {
  set gap [clock_gap $clock]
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
  set cells [expr {round($gap / $cell_delay)}]
  for {set k 0} {$k < abs($cells)} {incr k} {
    if {$cells > 0} {
      set head [delay_ahead $head ${clock}_eco_delay_$k]
    } elseif {[string match ${clock}_*delay_* [$head getName]]} {
      set next [[[$head findITerm X] getNet] getITerms]
      set follower ""
      foreach iterm $next {
        if {[$iterm isInputSignal]} {
          set follower [$iterm getInst]
        }
      }
      undo_delay $head
      set head $follower
    } else {
      delay_ahead [branch_head $clock trunk] ${clock}_eco_delay_$k
    }
    incr changed
  }
  puts [format "ECO clocks %s: the top's registers %+.3f ns against the partitions' on the routed wires, %d delay cells of %.3f ns" \
    $clock [expr {-$gap}] $cells $cell_delay]
}
hold_trunk 1

if {$changed > 0} {
  # Only the new cells move.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set rerouted 0
  foreach name [touched_nets $before [snapshot $block]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "ECO clock nets routed again: $rerouted"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
} else {
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)

read_sdc $::env(FLOW_SDC)
extract $reports/eco_balanced.spef
unset_timing_derate
foreach clock {clk ring_clk} {
  puts [format "ECO clocks %s: the top's registers %+.3f ns against the partitions' after the balance" \
    $clock [expr {-[clock_gap $clock]}]]
}
read_sdc $::env(FLOW_SDC)
summary balance
