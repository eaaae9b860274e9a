source $::env(FLOW_DIR)/region_legalize.tcl

# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set db [ord::get_db]
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::core [$block getCoreArea]

# SRAM CLOCK PINS
# Held out of the tree while it is built, so that it does not balance them
# with the registers; top_post_cts.tcl hangs each SRAM on an earlier branch.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "tmu_channel"} continue
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held out of the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] == 0} {
  utl::error FLW 971 "No SRAM clock pin found."
}

# TRUNK CELLS
set ::trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set ::step [expr {$::env(TOP_TRUNK_STEP_UM) * $::dbu}]
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmu_channel"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set ::trunk_cells {}

proc path_length {path} {
  set length 0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc point_at {path distance} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$piece == 0} continue
    if {$distance <= $piece} {
      set share [expr {double($distance) / $piece}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $piece}]
  }
  return [lrange $path end-1 end]
}

# Points spaced evenly along a path of straight pieces, the last at its end.
proc path_points {path count} {
  set length [path_length $path]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    lappend points {*}[point_at $path [expr {double($length) * $k / $count}]]
  }
  return $points
}

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $name
  return $output
}

# Buffers evenly along a path from the driver of a net; returns the last
# buffer's output.
proc chain {name path count input} {
  set net $input
  set index 0
  foreach {x y} [path_points $path $count] {
    set net [trunk_buffer ${name}_$index $x $y $net]
    incr index
  }
  return $net
}

# Centre of a group of pins: a pin's own place, or the middle between the
# centres of the group's two halves.
proc group_centre {pins} {
  if {[llength $pins] == 1} {
    return [lindex $pins 0 1]
  }
  set half [expr {[llength $pins] / 2}]
  return [expr {([group_centre [lrange $pins 0 $half-1]] + [group_centre [lrange $pins $half end]]) / 2}]
}

# BALANCED TRUNK
# From a point at the centre of a group, both halves get chains of the same
# length and the same number of buffers, down to a buffer right above each
# partition pin. Because the partitions and their pins repeat at one pitch
# and the halves mirror each other, every pin sees the same wire and cells,
# at every corner.
proc grow {name net x y pins line} {
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  set groups [list [lrange $pins 0 $half-1] [lrange $pins $half end]]
  set count 1
  foreach group $groups {
    set length [expr {abs([group_centre $group] - $x)}]
    set count [expr {max($count, int(ceil($length / $::step)))}]
  }
  foreach group $groups side {w e} {
    set centre [group_centre $group]
    set end [chain ${name}$side [list $x $line $centre $line] $count $net]
    grow ${name}$side $end $centre $line $group $line
  }
}

proc build_trunk {clock line} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

  # Partition pins, west to east.
  set pins {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "tmu_channel"} continue
    set box [$iterm getBBox]
    lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[llength $pins] != 4} {
    utl::error FLW 972 "$clock reaches [llength $pins] partition pins, not 4."
  }
  set pins [lsort -integer -index 1 $pins]
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }

  # The root buffer stands at the port, and every sink of the top's own stays
  # on the port's net until the register branch takes it over.
  set root_y [expr {[$::core yMax] - 2 * $::row_height}]
  set root_x $port_x
  set root [odb::dbNet_create $block ${clock}_root]
  $root setSigType CLOCK
  set sinks {}
  foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
  }
  set inst [odb::dbInst_create $block $::trunk_master ${clock}_root_buffer]
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $port_net
  [$inst findITerm X] connect $root
  lappend ::trunk_cells ${clock}_root_buffer

  # From the root to the centre of the four pins, then balanced.
  set centre [group_centre $pins]
  set length [path_length [list $root_x $root_y $root_x $line $centre $line]]
  set count [expr {max(1, int(ceil($length / $::step)))}]
  set net [chain ${clock}_trunk [list $root_x $root_y $root_x $line $centre $line] $count $root]
  grow ${clock}_trunk_ $net $centre $line $pins $line

  # REGISTER BRANCH
  # A chain from the root to the middle of the top's own sinks, whose last
  # buffer drives them; the tree is built below it, and top_post_cts.tcl
  # adds delay ahead of it until the registers meet the partitions' mean.
  set xs 0
  set ys 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set sink_x [expr {$xs / [llength $sinks]}]
  set sink_y [expr {$ys / [llength $sinks]}]
  set path [list $root_x $root_y $root_x $sink_y $sink_x $sink_y]
  set count [expr {max(1, int(ceil([path_length $path] / $::step)))}]
  set net [chain ${clock}_branch $path $count $root]
  set registers [odb::dbNet_create $block ${clock}_registers]
  $registers setSigType CLOCK
  set driver [[$net getFirstOutput] getInst]
  [$driver findITerm X] disconnect
  [$driver findITerm X] connect $registers
  odb::dbNet_destroy $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $registers
  }

  puts [format "Clock trunk %s: root at (%.1f %.1f), centre of the partition pins at %.1f, %d sinks of the top from (%.1f %.1f)" \
    $clock [expr {double($root_x) / $::dbu}] [expr {double($root_y) / $::dbu}] [expr {double($centre) / $::dbu}] \
    [llength $sinks] [expr {double($sink_x) / $::dbu}] [expr {double($sink_y) / $::dbu}]]
  return $registers
}

# Nets behind the top's clock gates get trees of their own.
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm GCLK]
    if {$output eq "NULL" || $output eq $iterm || [$output getNet] eq "NULL"} continue
    lappend nets [[$output getNet] getName]
    lappend nets {*}[gated_nets [$output getNet]]
  }
  return $nets
}

# The clk trunk runs two rows into the strip above the partitions, and the
# ring_clk trunk two rows further north.
set line [expr {$partition_top + round($::env(TOP_MACRO_GAP_UM) * $::dbu) + 2 * $::row_height}]
set register_nets {}
set gated {}
foreach clock {clk ring_clk} {
  set registers [build_trunk $clock $line]
  lappend register_nets [$registers getName]
  lappend gated {*}[gated_nets $registers]
  set line [expr {$line + 2 * $::row_height}]
}
global_connect
foreach name $::trunk_cells {
  set_dont_touch [get_cells $name]
}
foreach net [$block getNets] {
  if {[regexp {^(clk|ring_clk)_(trunk_.*|branch_.*|root)$} [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts "Clock trunk: [llength $::trunk_cells] buffers, [llength $gated] gated nets"
detailed_placement

# GATED TREES FIRST
# The trees behind the top's clock gates are built here, and the flow's own
# run then builds the register branches' trees with the time behind each
# gate counted as the gate's insertion delay. Built in one run, the gated
# registers came out up to 0.55 ns later than the free ones.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $register_nets]]
