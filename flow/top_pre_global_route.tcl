source $::env(FLOW_DIR)/region_legalize.tcl
source $::env(FLOW_DIR)/route_layers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM EDGES
# The SRAMs draw wide Metal1 just inside their outline, where the deck asks
# more than the plain spacing of a router wire, so a Metal1 blockage round
# each keeps wires off. Their pins are on Metal2.
set metal1 [[$db getTech] findLayer Metal1]
set band [expr {round($::env(SRAM_METAL1_BAND_UM) * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $band}]
  set y0 [expr {[$box yMin] - $band}]
  set x1 [expr {[$box xMax] + $band}]
  set y1 [expr {[$box yMax] + $band}]
  odb::dbObstruction_create $block $metal1 $x0 $y0 $x1 [$box yMin]
  odb::dbObstruction_create $block $metal1 $x0 [$box yMax] $x1 $y1
  odb::dbObstruction_create $block $metal1 $x0 [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $metal1 [$box xMax] [$box yMin] $x1 [$box yMax]
}

# PARTITION EDGE ANTENNAS
# The router cannot see the gates and drivers inside a partition, so the nets
# across its edge may break the antenna rule in the GDS while the layout's own
# check passes. Every input pin of a partition, and every gate that a
# partition drives, gets a diode beside it, unless one stands on the same net
# within TOP_EDGE_DIODE_REACH_UM (the band's diodes at the south pins). The
# placer then legalizes them next to their pins.
set diode_master [$db findMaster $::env(TOP_BAND_DIODE)]
set reach [expr {round($::env(TOP_EDGE_DIODE_REACH_UM) * $dbu)}]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set protect {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmu_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend protect $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          lappend protect $load
        }
      }
    }
  }
}

set added 0
set covered 0
foreach iterm [lsort -unique $protect] {
  set net [$iterm getNet]
  lassign [centre [$iterm getBBox]] x y
  set near 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [centre [[$other getInst] getBBox]] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      set near 1
    }
  }
  if {$near} {
    incr covered
    continue
  }

  # A partition pin's diode goes just outside the partition's edge.
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + round($::env(TOP_MACRO_GAP_UM) * $dbu)}]
    } else {
      set y [expr {[$box yMin] - round($::env(TOP_MACRO_GAP_UM) * $dbu)}]
    }
  }
  set diode [odb::dbInst_create $block $diode_master edge_diode_$added]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  incr added
}
global_connect
puts "Edge diodes: $added added, $covered pins already beside one"
detailed_placement
check_placement
