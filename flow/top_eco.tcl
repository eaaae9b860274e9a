source $::env(FLOW_DIR)/region_legalize.tcl
source $::env(FLOW_DIR)/top_clock_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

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

read_routed_design
eco_report before

remove_fillers
set before [snapshot]
global_route -start_incremental

# CLOCK BALANCE
# The tree was balanced on the placement's wire estimates, and the routed
# register trees came out about 0.1 ns faster against the trunks. Delay
# cells go at the head of the register side while the top's registers are
# early, one for each delay cell's own delay in the gap, or come off it
# (else go at the trunk's head) while they are late.
set block [ord::get_db_block]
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

repair_slew_and_timing

source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports $::env(PORT_BUFFER_CELL)

legalize_new_cells $before

# The access vias stay inside the pins, as in the detailed route stage.
route_touched_nets $before {*}$::env(TOP_ROUTE_PIN_ARGS)

fill_and_write
eco_report after
dict for {clock gap} [clock_gaps] {
  puts [format "ECO clocks %s: the top's registers %+.3f ns against the partitions' after the balance" $clock $gap]
}
