# SRAM CAPTURE REGISTERS
# Each read data pin of the buffer SRAMs drives one capture register and
# nothing else, and the register stands at the pin, since the read access
# leaves about 1.5 ns of the cycle for wire and skew. Left to the placer, 48
# of the 128 registers went over 50 um from their pins and repair put a
# buffer on three of the nets. The SRAMs lie on their sides, so every
# register goes into the row at its pin's height, just beyond the keep-out
# on the pin edge, and is held there. The net is kept by dont_touch, so no
# repair puts a cell between them; the register itself stays free, because
# the tree builder must reconnect its clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(TOP_SRAM_HALO_UM) * $dbu)}]

proc capture_register {iterm} {
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    utl::error FLW 981 "$name drives [llength $loads] pins, not one register."
  }
  return [[lindex $loads 0] getInst]
}

# Upright SRAMs have their pins on the north or south edge. Their registers
# go into the rows just beyond the keep-out on that edge, packed west to east
# in pin order, each in the row where it lands nearest its pin. Returns the
# count and the longest distance.
proc place_beyond_edge {macro pins north halo} {
  set block [ord::get_db_block]
  set box [$macro getBBox]
  set start [expr {$north ? [$box yMax] + $halo : [$box yMin] - $halo}]
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
    if {$north ? ([$rbox yMin] >= $start && [$rbox yMin] < $start + $halo) \
               : ([$rbox yMax] <= $start && [$rbox yMax] > $start - $halo)} {
      lappend rows $row
    }
  }
  if {[llength $rows] == 0} {
    utl::error FLW 984 "No row beyond the pin edge of [$macro getName]."
  }
  set free {}
  foreach row $rows {
    lappend free [[$row getBBox] xMin]
  }
  set worst 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y iterm
    set register [capture_register $iterm]
    set width [[$register getMaster] getWidth]
    set best ""
    foreach row $rows row_free $free position [lsearch -all $rows *] {
      set rbox [$row getBBox]
      set site [[$row getSite] getWidth]
      set left [expr {max($row_free, [$rbox xMin] + (($x - $width / 2 - [$rbox xMin]) / $site) * $site)}]
      if {$left + $width > [$rbox xMax]} continue
      set distance [expr {abs($left + $width / 2 - $x) + abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $left $position]
      }
    }
    if {$best eq ""} {
      utl::error FLW 985 "No room beyond [$macro getName] for the register of [[$iterm getMTerm] getName]."
    }
    lassign $best distance row left position
    $register setOrient [$row getOrient]
    $register setLocation $left [[$row getBBox] yMin]
    $register setPlacementStatus LOCKED
    lset free $position [expr {$left + $width}]
    [$iterm getNet] setDoNotTouch 1
    set worst [expr {max($worst, $distance)}]
  }
  return [list [llength $pins] $worst]
}

set placed 0
set worst 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]

  # Rows on the side of the pins, each with where its last register ends.
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
  if {[$macro getOrient] in {R0 MX MY R180}} {
    lassign [place_beyond_edge $macro $pins [expr {[lindex $pins 0 1] > ([$box yMin] + [$box yMax]) / 2}] $halo] \
      count distance
    incr placed $count
    set worst [expr {max($worst, $distance)}]
    continue
  }
  set east [expr {[lindex $pins 0 0] > $middle}]
  set start [expr {$east ? [$box xMax] + $halo : [$box xMin] - $halo}]
  set reach [expr {round($::env(TOP_SRAM_HALO_UM) * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {$east ? ([$rbox xMax] > $start && [$rbox xMin] < $start + $reach) \
              : ([$rbox xMin] < $start && [$rbox xMax] > $start - $reach)} {
      lappend rows $row
    }
  }
  if {[llength $rows] == 0} {
    utl::error FLW 982 "No row beside the pins of [$macro getName]."
  }
  set ends {}

  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin x y iterm
    set register [capture_register $iterm]
    set width [[$register getMaster] getWidth]

    # The nearest row in height with room left beside the keep-out.
    set best ""
    foreach row $rows {
      set rbox [$row getBBox]
      set site [[$row getSite] getWidth]
      set taken [expr {[dict exists $ends [$row getName]] ? [dict get $ends [$row getName]] : 0}]
      if {$east} {
        set edge [expr {max($start, [$rbox xMin])}]
        set left [expr {[$rbox xMin] + (($edge - [$rbox xMin] + $site - 1) / $site) * $site + $taken}]
        set fits [expr {$left + $width <= [$rbox xMax]}]
      } else {
        set edge [expr {min($start, [$rbox xMax])}]
        set left [expr {[$rbox xMin] + (($edge - $width - [$rbox xMin]) / $site) * $site - $taken}]
        set fits [expr {$left >= [$rbox xMin]}]
      }
      set distance [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y)}]
      if {$fits && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $row $left]
      }
    }
    if {$best eq ""} {
      utl::error FLW 983 "No room beside [$macro getName] for the register of [[$iterm getMTerm] getName]."
    }
    lassign $best distance row left
    $register setOrient [$row getOrient]
    $register setLocation $left [[$row getBBox] yMin]
    $register setPlacementStatus LOCKED
    set taken [expr {[dict exists $ends [$row getName]] ? [dict get $ends [$row getName]] : 0}]
    dict set ends [$row getName] [expr {$taken + $width}]
    [$iterm getNet] setDoNotTouch 1
    set reach [expr {abs($left + $width / 2 - $x) + $distance}]
    set worst [expr {max($worst, $reach)}]
    incr placed
  }
}
puts [format "SRAM capture registers placed at their pins: %d, at most %.1f um from their pin" \
  $placed [expr {double($worst) / $dbu}]]
