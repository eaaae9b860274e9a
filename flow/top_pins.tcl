set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_south [expr {double([$die yMin]) / $dbu}]
set die_north [expr {double([$die yMax]) / $dbu}]
set track 0.48

proc bus_bits {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc channel_ports {index} {
  return [concat [bus_bits ch${index}_sample 127 0] [bus_bits ch${index}_vector 15 0] \
    [bus_bits ch${index}_fail 3 0]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 951 "Port $name is not in the netlist."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 952 "Port $name is not connected."
  }
  return $net
}

# The partition pin that a top port connects to straight, with its centre
# and layer.
proc partition_pin {block port inst} {
  set net [port_net $block $port]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} continue
    set box [$iterm getBBox]
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
      }
    }
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMin] [$box yMax] $layer]
  }
  utl::error FLW 953 "Port $port does not reach [$inst getName] without a cell between."
}

set ::placed {}
proc place_port {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend ::placed $name
}

# SOUTH EDGE, CHANNELS
# Each channel port lies under its partition pin, on the same layer and
# track, so that the band buffer and diode sit on a straight wire.
set south_layer ""
foreach index {0 1 2 3} {
  set inst [$block findInst u_ch$index]
  set partition_south [[$inst getBBox] yMin]
  foreach port [channel_ports $index] {
    lassign [partition_pin $block $port $inst] iterm x y_min y_max layer
    if {$y_min != $partition_south} {
      utl::error FLW 954 "[$iterm getName] is not on the south edge of [$inst getName]."
    }
    place_port $port $layer [expr {$x / $dbu}] $die_south
    set south_layer $layer
  }
}

# SOUTH EDGE, RETURN STREAM
# Centred under the spine's centre column, where the output stage stands.
set west_partition [$block findInst u_ch1]
set east_partition [$block findInst u_ch2]
set spine_centre [expr {([[$west_partition getBBox] xMax] + [[$east_partition getBBox] xMin]) / 2.0 / $dbu}]
set return_ports [concat [bus_bits ret_data 127 0] ret_valid ret_ready]
set pitch $::env(TOP_RETURN_PIN_PITCH_UM)
set first [expr {round(($spine_centre - $pitch * ([llength $return_ports] - 1) / 2.0) / $track) * $track}]
foreach port $return_ports {
  port_net $block $port
  place_port $port $south_layer $first $die_south
  set first [expr {$first + $pitch}]
}

# NORTH EDGE, CHANNEL SCAN
# Each partition's chain ends come straight down through the strip.
foreach index {0 1 2 3} {
  set inst [$block findInst u_ch$index]
  set partition_north [[$inst getBBox] yMax]
  foreach port [concat [bus_bits ch${index}_scan_in 5 0] [bus_bits ch${index}_scan_out 5 0]] {
    lassign [partition_pin $block $port $inst] iterm x y_min y_max layer
    if {$y_max != $partition_north} {
      utl::error FLW 955 "[$iterm getName] is not on the north edge of [$inst getName]."
    }
    place_port $port $layer [expr {$x / $dbu}] $die_north
  }
}

# NORTH EDGE, TOP
# The clocks meet at the centre of the edge, with the resets, ring and scan
# controls west of them and the top's chains and MBIST status east.
set west_group [concat rst_n ring_rst_n [bus_bits ring_in 8 0] [bus_bits ring_out 8 0] scan_en test_mode]
set east_group [concat [bus_bits scan_in 5 0] [bus_bits scan_out 5 0] mbist_mode mbist_done mbist_fail]
set pitch $::env(TOP_NORTH_PIN_PITCH_UM)
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set x [expr {round(($centre - $pitch / 2.0) / $track) * $track}]
place_port clk Metal2 $x $die_north
place_port ring_clk Metal2 [expr {$x + $pitch}] $die_north
set x_west $x
foreach port [lreverse $west_group] {
  set x_west [expr {$x_west - $pitch}]
  place_port $port Metal2 $x_west $die_north
}
set x_east [expr {$x + $pitch}]
foreach port $east_group {
  set x_east [expr {$x_east + $pitch}]
  place_port $port Metal2 $x_east $die_north
}

# CHECKS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $::placed [$bterm getName]] < 0} {
    utl::error FLW 956 "Port [$bterm getName] has no place on an edge."
  }
}

# The south edge must read, west to east, exactly as the front-end and
# sequencer order gives it.
set south_order [concat [channel_ports 0] [channel_ports 1] $return_ports [channel_ports 2] [channel_ports 3]]
set edges {south {} north {}}
foreach name $::placed {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set edge [expr {[$box yMin] == [$die yMin] ? "south" : "north"}]
  dict lappend edges $edge [list $name $x $layer]
}
set south_placed [lsort -real -index 1 [dict get $edges south]]
if {[lmap pin $south_placed {lindex $pin 0}] ne $south_order} {
  utl::error FLW 957 "The south pins are not in the fixed order west to east."
}
foreach index {0 1 2 3} {
  set inst [$block findInst u_ch$index]
  foreach port [channel_ports $index] {
    lassign [partition_pin $block $port $inst] iterm x
    set box [[$block findBTerm $port] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) > 1} {
      utl::error FLW 958 "Port $port is not directly below [$iterm getName]."
    }
  }
}

set order [open $::env(PIN_ORDER_FILE) w]
puts $order "# edge index port x_um layer"
foreach edge {south north} {
  set index 0
  foreach pin [lsort -real -index 1 [dict get $edges $edge]] {
    lassign $pin name x layer
    puts $order [format "%s %d %s %.3f %s" $edge $index $name $x $layer]
    incr index
  }
}
close $order
puts [format "Pins: %d south, %d north, order in %s" [llength [dict get $edges south]] \
  [llength [dict get $edges north]] $::env(PIN_ORDER_FILE)]
