set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {int(floor($value / $grid)) * $grid}]
}

proc place_sram {inst x y orientation} {
  upvar dbu dbu grid grid
  log_cmd place_macro -macro_name [$inst getName] \
    -location [list [expr {[snap $x $grid] / double($dbu)}] [expr {[snap $y $grid] / double($dbu)}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Edge of the master that holds its signal pins, as drawn (R0).
proc pin_edge {master} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] < [$master getHeight] - [$box yMax]} {
      incr low
    } else {
      incr high
    }
  }
  return [expr {$low >= $high ? "south" : "north"}]
}

# Orientation that turns the pins towards one edge, flipping about the x axis.
proc facing {inst direction} {
  return [expr {[pin_edge [$inst getMaster]] eq $direction ? "R0" : "MX"}]
}

# SRAMS
# All three stand against the west edge of the core.
set rise  [find_macro $block u_hist_rise.*]
set fall  [find_macro $block u_hist_fall.*]
set table [find_macro $block u_table.*]

set core [$block getCoreArea]
set west [$core xMin]
set north [$core yMax]
set band [expr {round($::env(MACRO_BANK_BAND_UM) * $dbu)}]
set gap [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]

# Rise bank at the north edge, pins down into the band of update logic.
set rise_y [expr {$north - [[$rise getMaster] getHeight]}]
place_sram $rise $west $rise_y [facing $rise south]

# Fall bank below the band, mirrored so that its pins face the same band.
set fall_y [expr {$rise_y - $band - [[$fall getMaster] getHeight]}]
place_sram $fall $west $fall_y [facing $fall north]

# Table below the fall bank, pins down towards the grader. The two pinless
# edges face each other across one halo, which holds no rows.
set table_y [expr {$fall_y - $gap - [[$table getMaster] getHeight]}]
place_sram $table $west $table_y [facing $table south]

foreach inst [list $rise $fall $table] {
  set box [$inst getBBox]
  puts [format "Macro %-28s %-4s (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
