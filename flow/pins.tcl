set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set track [expr {0.48}]

proc bus_bits {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# SOUTH EDGE
# West to east as written: sample[127] at the west end down to sample[0],
# then vector[15] to vector[0], then fail[3] to fail[0]. Neighbouring strobes
# stay neighbours, and the top's pins lie directly below at the same pitch.
set south [concat [bus_bits sample 127 0] [bus_bits vector 15 0] [bus_bits fail 3 0]]

# NORTH EDGE
# Records and MBIST towards the west, clocks and resets in the middle, ring,
# static controls and scan towards the east.
set north [concat [bus_bits rec_data 31 0] rec_valid [bus_bits bist_fail 2 0] [bus_bits bist_cmd 14 0] \
  clk ring_clk rst_n ring_rst_n [bus_bits ring_in 8 0] [bus_bits ring_out 8 0] \
  [bus_bits chan_id 1 0] mbist_mode test_mode scan_en [bus_bits scan_in 5 0] [bus_bits scan_out 5 0]]

set placed [concat $south $north]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 921 "Port [$bterm getName] has no place on an edge."
  }
}
foreach name $placed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 922 "Port $name is not in the netlist."
  }
}

# SPANS
# South pins spread over the core width. North pins sit in the column east of
# the SRAMs, where the north ports reach the logic without crossing a macro.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set macro_east $core_west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_east [expr {max($macro_east, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set column_west [expr {$macro_east + [lindex $::env(MACRO_PLACE_HALO) 0]}]

proc edge_pitch {span count track} {
  return [expr {floor($span / $count / $track) * $track}]
}

set south_pitch [edge_pitch [expr {$core_east - $core_west}] [llength $south] $track]
set north_pitch [edge_pitch [expr {$core_east - $column_west}] [llength $north] $track]
if {$north_pitch < 2 * $track} {
  utl::error FLW 923 "North column of [expr {$core_east - $column_west}] um is too narrow for [llength $north] pins."
}

# PLACEMENT
set order [open $::env(PIN_ORDER_FILE) w]
puts $order "# edge index port x_um layer"

proc place_edge {names edge first_x pitch y order} {
  set index 0
  foreach name $names {
    set x [expr {$first_x + $index * $pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -force_to_die_boundary
    puts $order [format "%s %d %s %.3f Metal2" $edge $index $name $x]
    incr index
  }
}

set south_width [expr {([llength $south] - 1) * $south_pitch}]
set south_first [expr {round((($core_west + $core_east - $south_width) / 2) / $track) * $track}]
place_edge $south south $south_first $south_pitch [expr {double([$die yMin]) / $dbu}] $order

set north_width [expr {([llength $north] - 1) * $north_pitch}]
set north_first [expr {round((($column_west + $core_east - $north_width) / 2) / $track) * $track}]
place_edge $north north $north_first $north_pitch [expr {double([$die yMax]) / $dbu}] $order
close $order

puts [format "Pins: %d south at %.2f um pitch from x = %.2f, %d north at %.2f um pitch from x = %.2f" \
  [llength $south] $south_pitch $south_first [llength $north] $north_pitch $north_first]
