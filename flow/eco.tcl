# DESIGN
# Both corners in one session: setup is repaired at the slow one, hold at
# both. The routed wires are extracted once, and new or changed nets are
# estimated from their global routes until they are routed again.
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

extract $reports/eco_before.spef

proc summary {label} {
  puts [format "ECO %-7s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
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

summary before
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_before.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.rpt

# REPAIR
remove_fillers
set before [snapshot $block]
global_route -start_incremental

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

# Hold repair can slow an edge past a limit, most often at an SRAM input,
# whose limit is 0.6 ns: slew is repaired once more, then any hold that this
# cost.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# SRAM INPUTS
# The SRAMs' inputs allow 0.6 ns of slew at the slow corner and 0.38 ns at
# the fast one, and sign-off read a 310 um write data net at 0.81 ns where
# this timer read 0.56 ns. An input whose driver stands over
# SRAM_INPUT_REACH_UM away, or whose slew here passes SRAM_INPUT_SLEW_NS,
# gets a buffer beside its pin, clear of the halo.
proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(($::env(SRAM_CLOCK_HALO_UM) + 2) * $dbu)}]
set sram_inputs 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    set driver [net_driver_pin [$iterm getNet]]
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    set pin [get_pins [list [$macro getName]/[[$iterm getMTerm] getName]]]
    set slew [get_property $pin slew_max]
    if {$reach <= $::env(SRAM_INPUT_REACH_UM) && ($slew eq "" || $slew <= $::env(SRAM_INPUT_SLEW_NS))} continue
    set y [expr {$y < $middle ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
    insert_buffer -buffer_cell $::env(SRAM_INPUT_BUFFER) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_input -net_name sram_input_net
    puts [format "ECO SRAM input %s, driver %.0f um away, %.3f ns, gets a buffer" [get_full_name $pin] $reach $slew]
    incr sram_inputs
  }
}
puts "ECO SRAM inputs buffered: $sram_inputs"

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
# Wires of every net whose pins changed or moved are removed, and the router
# routes those nets again from their new guides.
set touched [touched_nets $before [snapshot $block]]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO nets routed again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)

extract $reports/eco_after.spef
summary after
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_after.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/eco_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_after.rpt
