source $::env(FLOW_DIR)/top_legalize.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

# NETLIST NAMES
# An escaped identifier of the netlist keeps its brackets in the database as
# \[ and \], a plain one (a port's bit) keeps them bare.
proc db_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string trim [string range $name 1 end]]]
  }
  return [string trim $name]
}

proc read_netlist {path} {
  set cells {}
  set drivers {}
  set inputs {}
  set master_db [ord::get_db]
  set name ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*input\s+(\[(\d+):(\d+)\])?\s*(\S+);} $line all range high low port]} {
      if {$range eq ""} {
        dict set inputs $port 1
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set inputs "$port\[$bit\]" 1
        }
      }
    } elseif {[regexp {^\s*(sg13g2_\w+|RM_\w+|tmu_channel)\s+(\S+)\s*\($} $line all master instance]} {
      set name [db_name $instance]
      set master_obj [$master_db findMaster $master]
      if {$master_obj eq "NULL"} {
        utl::error FLW 960 "ECO netlist: no master $master for $name."
      }
      set pins {}
    } elseif {$name ne "" && [regexp {^\s*\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $line all pin net]} {
      set net [db_name $net]
      dict set pins $pin $net
      set mterm [$master_obj findMTerm $pin]
      if {$mterm eq "NULL"} {
        utl::error FLW 967 "ECO netlist: $master has no pin $pin."
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set drivers $net [list $name $pin]
      }
    }
    if {$name ne "" && [regexp {\)\s*;\s*$} $line]} {
      dict set cells $name [list $master $pins]
      set name ""
    }
  }
  close $file
  if {[dict size $cells] == 0} {
    utl::error FLW 968 "ECO netlist: no cells read from $path."
  }
  puts "ECO netlist: [dict size $cells] cells, [dict size $inputs] input bits"
  return [list $cells $drivers $inputs]
}

# Registers, clock gates and macros end a cone: each has a clock pin or is a
# block.
proc is_boundary {master} {
  set master_obj [[ord::get_db] findMaster $master]
  if {[$master_obj getType] ne "CORE"} {
    return 1
  }
  foreach pin {CLK GATE} {
    if {[$master_obj findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc is_register {master} {
  set master_obj [[ord::get_db] findMaster $master]
  return [expr {[$master_obj getType] eq "CORE" && [$master_obj findMTerm CLK] ne "NULL"}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "ECO: [$inst getName] has no pin $pin."
  }
  return [$iterm getNet]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# An input port's net that only feeds its port buffer is followed to the
# buffer's output, so the port keeps a single load.
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 962 "ECO: no port $port in the database."
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [pin_net [[lindex $loads 0] getInst] X]
  }
  return $net
}

# CONES
# Every cell between a changed register's inputs and the registers, macros
# and ports that feed them, in the patched copy's netlist.
proc cone_cells {cells drivers inputs registers} {
  set cone {}
  set boundary {}
  set pending {}
  foreach register $registers {
    dict for {pin net} [lindex [dict get $cells $register] 1] {
      if {$pin ni {CLK RESET_B Q Q_N}} {
        lappend pending $net
      }
    }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![dict exists $drivers $net]} {
      if {![dict exists $inputs $net]} {
        utl::error FLW 969 "ECO netlist: $net has no driver and is no input port."
      }
      dict set boundary $net port
      continue
    }
    lassign [dict get $drivers $net] driver pin
    set master [lindex [dict get $cells $driver] 0]
    if {[is_boundary $master]} {
      dict set boundary $net [list $driver $pin]
      continue
    }
    dict set cone $driver 1
    dict for {input input_net} [lindex [dict get $cells $driver] 1] {
      set mterm [[[ord::get_db] findMaster $master] findMTerm $input]
      if {[$mterm getIoType] eq "INPUT"} {
        lappend pending $input_net
      }
    }
  }
  return [list [dict keys $cone] $boundary]
}

# The database's net for a signal at a cone's edge: a port, or an output of
# a register or macro that keeps its name.
proc boundary_net {net source new_nets} {
  set block [ord::get_db_block]
  if {[dict exists $new_nets $net]} {
    return [dict get $new_nets $net]
  }
  if {$source eq "port"} {
    return [port_net $net]
  }
  lassign $source driver pin
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "ECO: $driver, which drives $net, is not in the database."
  }
  set db_net [pin_net $inst $pin]
  if {$db_net eq "NULL"} {
    set db_net [odb::dbNet_create $block "eco1_[string map {\\ {} [ _ ] _ . _ $ _} $driver]_$pin"]
    [$inst findITerm $pin] connect $db_net
  }
  return $db_net
}

# SPARE RESET NETS
# A new register joins the reset net of the given tree nearest its place that
# still has room under the fanout limit.
proc tree_nets {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set upper [pin_net [$driver getInst] A]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match sg13g2_buf_* [[[$upper_driver getInst] getMaster] getName]]} break
    set net $upper
    set driver $upper_driver
  }
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [pin_net [$iterm getInst] X]
      }
    }
  }
  return $nets
}

proc nearest_spare {nets pin_name x y} {
  set best ""
  set best_distance 1e12
  foreach net $nets {
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin_name} {
        incr sinks
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr sum_x $inst_x
        incr sum_y $inst_y
      }
    }
    if {$sinks == 0 || [load_count $net] >= $::env(ECO_MAX_FANOUT)} continue
    set distance [expr {abs($sum_x / $sinks - $x) + abs($sum_y / $sinks - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "ECO: no $pin_name net with room near ($x, $y)."
  }
  return $best
}

# DEAD GATES
# Gates left without a load once the old cones are cut off are removed,
# back to the registers, macros and ports.
proc sweep {nets} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net isSpecial] || [load_count $net] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_boundary [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
          lappend nets $input_net
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# ROUTING
# A net is routed again when its pins changed or one of its cells moved.
proc net_pins {state} {
  set nets {}
  dict for {name entry} $state {
    foreach {pin net} [lindex $entry 3] {
      dict lappend nets $net "$name/$pin"
    }
  }
  return $nets
}

proc changed_nets {before after} {
  set pins_before [net_pins $before]
  set changed {}
  dict for {net pins} [net_pins $after] {
    if {![dict exists $pins_before $net] || [lsort [dict get $pins_before $net]] ne [lsort $pins]} {
      dict set changed $net 1
    }
  }
  dict for {name entry} $after {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]} {
      foreach {pin net} [lindex $entry 3] {
        dict set changed $net 1
      }
    }
  }
  return [dict keys $changed]
}

proc route_changed_nets {before args} {
  set block [ord::get_db_block]
  set reports $::env(ECO_REPORTS)
  set nets [changed_nets $before [snapshot]]
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO nets routed again: [llength $nets] ([join $nets {, }])"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1 {*}$args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1 {*}$args
  }
}

# START
# The scan chains and the pin order stay those of the released top.
foreach {file copy} [list scan_chains.txt $::env(SCAN_CHAIN_FILE) pin_order.txt $::env(PIN_ORDER_FILE)] {
  file copy -force [file join [file dirname $::env(ECO_IN)] $file] $copy
}
read_routed_design
eco_report before
set block [ord::get_db_block]
set before [snapshot]
global_route -start_incremental

lassign [read_netlist $::env(ECO_NETLIST)] cells drivers inputs
set registers {}
set new_registers {}
foreach name [dict keys $cells] {
  set master [lindex [dict get $cells $name] 0]
  if {![is_register $master]} continue
  foreach changed $::env(ECO_REGISTERS) {
    if {[string match "${changed}\$*" $name]} {
      lappend registers $name
    }
  }
  if {[$block findInst $name] eq "NULL"} {
    lappend new_registers $name
  }
}
if {[llength $registers] != [llength $::env(ECO_REGISTERS)]} {
  utl::error FLW 965 "ECO: changed registers $::env(ECO_REGISTERS) matched $registers in the netlist."
}
foreach name $registers {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 966 "ECO: changed register $name is not in the database."
  }
}
puts "ECO registers changed: $registers"
puts "ECO registers added: $new_registers"

lassign [cone_cells $cells $drivers $inputs [concat $registers $new_registers]] cone boundary
puts "ECO cone: [llength $cone] cells, [dict size $boundary] signals at its edge"

# NEW CELLS
# Registers keep their names, cone cells and internal nets take eco1_ names.
set new_nets {}
set reference [$block findInst [lindex $registers 0]]
foreach name $new_registers {
  set master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} [lindex [dict get $cells $name] 1] {
    if {$pin in {Q Q_N}} {
      set db_net [odb::dbNet_create $block "eco1_[string map {\\ {} [ _ ] _ . _ $ _} $net]"]
      [$inst findITerm $pin] connect $db_net
      dict set new_nets $net $db_net
    }
  }
}
set index 0
set cone_names {}
foreach name $cone {
  set master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
  set inst [odb::dbInst_create $block $master eco1_cell_$index]
  dict set cone_names $name $inst
  incr index
}
set index 0
foreach name $cone {
  dict for {pin net} [lindex [dict get $cells $name] 1] {
    set mterm [[[dict get $cone_names $name] getMaster] findMTerm $pin]
    if {[$mterm getIoType] eq "OUTPUT" && ![dict exists $new_nets $net]} {
      dict set new_nets $net [odb::dbNet_create $block eco1_net_$index]
      incr index
    }
  }
}
foreach name $cone {
  dict for {pin net} [lindex [dict get $cells $name] 1] {
    set source [expr {[dict exists $boundary $net] ? [dict get $boundary $net] : "port"}]
    [[dict get $cone_names $name] findITerm $pin] connect [boundary_net $net $source $new_nets]
  }
}

# REGISTER INPUTS
# Changed registers take their new data input, and new ones their data from
# the cone with clock and reset from the reference register's trees.
set cut_nets {}
foreach name [concat $registers $new_registers] {
  set inst [$block findInst $name]
  dict for {pin net} [lindex [dict get $cells $name] 1] {
    if {$pin in {CLK RESET_B Q Q_N}} continue
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend cut_nets [$iterm getNet]
      $iterm disconnect
    }
    set source [expr {[dict exists $boundary $net] ? [dict get $boundary $net] : "port"}]
    $iterm connect [boundary_net $net $source $new_nets]
  }
}

# PLACES
# Each new cell goes to the mean place of the placed cells on its nets, in a
# few rounds so that cells between new ones follow, and the reference
# register stands in for the new registers' clock and reset.
set new_insts [concat [lmap name $new_registers {$block findInst $name}] [dict values $cone_names]]
lassign [$reference getLocation] reference_x reference_y
foreach inst $new_insts {
  $inst setLocation $reference_x $reference_y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] other_x other_y
        incr sum_x $other_x
        incr sum_y $other_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# CLOCK LEAF
# The changed register's leaf is full at the fanout limit, and the leaves
# with room run about 0.6 ns early, on the SRAMs' side of the tree. The new
# registers get a leaf buffer of their own, of the same cell on the same
# parent net as the changed register's leaf buffer.
set leaf [pin_net $reference CLK]
set leaf_buffer [[$leaf getFirstOutput] getInst]
set parent [pin_net $leaf_buffer A]
if {[load_count $parent] >= $::env(ECO_MAX_FANOUT)} {
  utl::error FLW 970 "ECO: the clock net [$parent getName] above [$leaf_buffer getName] has no room for a leaf buffer."
}
set clock_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco1_clock_leaf]
set clock_net [odb::dbNet_create $block eco1_clock_leaf_net]
$clock_net setSigType [$leaf getSigType]
[$clock_buffer findITerm A] connect $parent
[$clock_buffer findITerm X] connect $clock_net
set sum_x 0
set sum_y 0
foreach name $new_registers {
  lassign [[$block findInst $name] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
$clock_buffer setLocation [expr {$sum_x / [llength $new_registers]}] [expr {$sum_y / [llength $new_registers]}]
$clock_buffer setPlacementStatus PLACED
lappend new_insts $clock_buffer

set reset_nets [tree_nets [pin_net $reference RESET_B]]
foreach name $new_registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm RESET_B] connect [nearest_spare $reset_nets RESET_B $x $y]
  puts "ECO register $name at ($x, $y): clock [$clock_net getName] from [$parent getName], reset [[[$inst findITerm RESET_B] getNet] getName]"
}
global_connect

set removed [sweep $cut_nets]
puts "ECO cells removed: [llength $removed] ([join $removed {, }])"

# HOLD
# A new register fed straight from the other one on the new leaf misses the
# flow's hold margin, so each data pin of a new or changed register below
# that margin gets a delay cell ahead of it.
set hold_index 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $::env(HOLD_SLACK_MARGIN)] {
  set end [get_property $path endpoint]
  set register [get_property [get_cells -of_objects $end] full_name]
  if {$register ni [concat $registers $new_registers] && [string map {\\ {}} $register] ni [string map {\\ {}} [concat $registers $new_registers]]} continue
  puts [format "ECO hold: %s at %.3f ns gets a delay cell" [get_full_name $end] [get_property $path slack]]
  insert_buffer -buffer_cell $::env(ECO_HOLD_DELAY_CELL) -load_pins $end \
    -buffer_name eco1_hold_$hold_index -net_name eco1_hold_net_$hold_index
  incr hold_index
}
foreach inst [$block getInsts] {
  if {[string match eco1_hold_* [$inst getName]]} {
    lappend new_insts $inst
  }
}

# LEGALIZE
# Fill cells come out only in a window around the new cells, the rest of the
# layout stays locked while the new cells are legalized, and the window is
# filled again after routing.
set window [expr {round($::env(ECO_FILL_WINDOW_UM) * [$block getDbUnitsPerMicron])}]
set fillers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach new $new_insts {
    lassign [$new getLocation] new_x new_y
    if {abs($x - $new_x) < $window && abs($y - $new_y) < $window} {
      odb::dbInst_destroy $inst
      incr fillers
      break
    }
  }
}
puts "ECO fill cells taken out: $fillers"
legalize_new_cells $before
foreach inst $new_insts {
  puts "ECO placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# ROUTE AND FILL
route_changed_nets $before {*}$::env(TOP_ROUTE_PIN_ARGS)
fill_and_write
file copy -force $::env(ECO_SDC_OUT) [file join [file dirname $::env(ECO_SDC_OUT)] 5_route.sdc]
eco_report after

set added 0
set after [snapshot]
dict for {name entry} $after {
  if {![dict exists $before $name] && ![string match sg13g2_fill_* [lindex $entry 0]]} {
    incr added
  }
}
puts "ECO cells added: $added, removed: [llength $removed]"
