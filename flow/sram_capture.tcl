# SRAM CAPTURE REGISTERS
# Each SRAM read data pin drives one capture register and nothing else, and
# the register stands at the pin: the read access leaves about 1.5 ns of the
# cycle for wire and skew. Left to the placer, 110 of the 176 registers went
# over 50 um from their pins and repair put a buffer on 127 of the nets.
# Every register is set in the first free place of the nearest rows beyond
# the macro's halo, across from its pin, and held there. Register and net are
# kept by dont_touch, so no repair puts a cell between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth $::env(SRAM_CAPTURE_ROWS)

proc capture_register {iterm} {
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    utl::error FLW 941 "$name drives [llength $loads] pins, not one register."
  }
  return [[lindex $loads 0] getInst]
}

# Rows beyond the halo on the side of the pins, nearest first, that reach x.
proc facing_rows {block macro south x} {
  set box [$macro getBBox]
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] > $x || [$rbox xMax] <= $x} continue
    if {$south && [$rbox yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$rbox yMax]}] $row]
    } elseif {!$south && [$rbox yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$rbox yMin] - [$box yMax]}] $row]
    }
  }
  return [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
}

set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]

  set pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }

  # Each row remembers where its last register ends.
  set ends {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y iterm
    set register [capture_register $iterm]
    set width [[$register getMaster] getWidth]
    set rows [lrange [facing_rows $block $macro [expr {$y < $middle}] $x] 0 [expr {$depth - 1}]]
    if {[llength $rows] == 0} {
      utl::error FLW 942 "No row faces [$macro getName] at x = [expr {double($x) / $dbu}] um."
    }
    set chosen ""
    foreach row $rows {
      set site [[$row getSite] getWidth]
      set rbox [$row getBBox]
      set left [expr {[$rbox xMin] + (($x - $width / 2 - [$rbox xMin]) / $site) * $site}]
      set left [expr {max($left, [$rbox xMin])}]
      set end [expr {[dict exists $ends [$row getName]] ? [dict get $ends [$row getName]] : [$rbox xMin]}]
      if {$left >= $end && $left + $width <= [$rbox xMax]} {
        set chosen $row
        break
      }
    }
    if {$chosen eq ""} {
      # All rows are taken at the pin: the register goes next to the nearest.
      set chosen [lindex $rows 0]
      set site [[$chosen getSite] getWidth]
      set left [dict get $ends [$chosen getName]]
    }
    $register setOrient [$chosen getOrient]
    $register setLocation $left [[$chosen getBBox] yMin]
    $register setPlacementStatus LOCKED
    dict set ends [$chosen getName] [expr {$left + $width}]
    $register setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
    incr placed
  }
}
puts "SRAM capture registers placed at their pins: $placed"
