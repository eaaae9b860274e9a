# TARGETS
# From the specification: partition utilization at the floorplan, channels
# between partitions, scan chains and their balance, and routing layers.
set target_utilization_pct   52.0
set utilization_tolerance    1.0
set max_channel_um           40.0
set chain_count              6
set chain_balance            0.10
set lockup_cell              sg13g2_dllrq_1
set signal_layers            {Metal1 Metal5}
set partition_supply_layer   TopMetal1
set top_supply_layer         TopMetal2
set um_tolerance             0.005

# REPORTING
# Each check collects its faults and prints one verdict line, then at most
# twenty of the faults. An error inside a check is a fault of that check.
set failed_checks {}

proc fault {text} {
  lappend ::faults $text
}

proc check {name body} {
  set ::faults {}
  set ::summary ""
  if {[catch {uplevel #0 $body} message]} {
    fault "could not be checked: $message"
  }
  set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
  puts [format "%-4s %-12s %s" $verdict $name $::summary]
  foreach text [lrange $::faults 0 19] {
    puts "       $text"
  }
  if {[llength $::faults] > 20} {
    puts "       ... [expr {[llength $::faults] - 20}] more"
  }
  if {[llength $::faults]} {
    lappend ::failed_checks $name
  }
}

# A level that is not built, or an input that cannot be read, ends the run
# as a failure of its own.
proc stop {name text} {
  puts [format "%-4s %-12s %s" FAIL $name $text]
  lappend ::failed_checks $name
  finish $::level
}

proc finish {level} {
  if {[llength $::failed_checks]} {
    puts "FLOORPLAN CHECKS $level: FAIL ([join $::failed_checks {, }])"
    exit 1
  }
  puts "FLOORPLAN CHECKS $level: PASS"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is not given"
  }
  return [string trim $::env($name)]
}

# GEOMETRY
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "(%.2f %.2f) to (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
  return [expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}]
}

proc bus_bits {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Edge of the die that a port's pin touches: north, south, west, east, or
# a list when it touches more than one or none.
proc port_edge {bterm} {
  set box [$bterm getBBox]
  set edges {}
  if {[$box yMax] == [$::die yMax]} {lappend edges north}
  if {[$box yMin] == [$::die yMin]} {lappend edges south}
  if {[$box xMin] == [$::die xMin]} {lappend edges west}
  if {[$box xMax] == [$::die xMax]} {lappend edges east}
  if {[llength $edges] == 0} {
    return "none"
  }
  return [join $edges /]
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# Side of an instance that its signal pins face: the side whose half holds
# at least nine in ten of them, or "mixed".
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set counts {north 0 south 0 east 0 west 0}
  set total 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    dict incr counts [expr {$y > $middle_y ? "north" : "south"}]
    dict incr counts [expr {$x > $middle_x ? "east" : "west"}]
    incr total
  }
  if {$total == 0} {
    return "none"
  }
  set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  if {[dict get $counts $best] < 0.9 * $total} {
    return "mixed"
  }
  return $best
}

# INPUTS
proc read_design {def_file} {
  if {![file readable $def_file]} {
    error "$def_file is missing"
  }
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  if {[catch {read_def $def_file} message]} {
    error "$def_file could not be read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$def_file holds no design"
  }

  # The counts that the DEF declares must all have been read. Special nets
  # are counted with the others, once each.
  set file [open $def_file]
  set text [read $file]
  close $file
  foreach section {COMPONENTS PINS NETS SPECIALNETS} {
    if {![regexp -line "^$section (\\d+) ;" $text -> declared($section)]} {
      error "$def_file has no $section section"
    }
  }
  set insts [llength [$block getInsts]]
  set bterms [llength [$block getBTerms]]
  set nets [llength [$block getNets]]
  if {$insts != $declared(COMPONENTS) || $bterms != $declared(PINS) ||
      $nets < $declared(NETS) || $nets > $declared(NETS) + $declared(SPECIALNETS)} {
    error "$def_file declares $declared(COMPONENTS) components, $declared(PINS) pins and $declared(NETS) nets, but $insts, $bterms and $nets were read"
  }
  return $block
}

if {[catch {setting CHECK_LEVEL} level] || [catch {setting CHECK_DEF} def_file] || [catch {setting CHECK_LEFS} lefs]} {
  set level ""
  stop inputs "CHECK_LEVEL, CHECK_DEF and CHECK_LEFS must be given"
}
puts "Floorplan checks of $level on $def_file"
if {$level ni {tmu_channel decorah_tmu decorah_tmu_2p}} {
  stop level "$level is not a level of this design"
}
if {![file exists $def_file]} {
  stop built "$level is not built: $def_file is missing"
}

foreach lef $lefs {
  if {![file readable $lef]} {
    stop inputs "LEF $lef is missing"
  }
  read_lef $lef
}

# UTILIZATION
# Cells and macros over the core, at the floorplan, where the scan flops are
# already swapped in. The core is the rows' extent, as the DEF gives it.
if {$level eq "tmu_channel"} {
  check utilization {
    set block [read_design [setting CHECK_FLOORPLAN_DEF]]
    if {[$block getName] ne $level} {
      error "the floorplan DEF holds [$block getName], not $level"
    }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    if {$core_area <= 0} {
      error "the floorplan has no rows"
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set summary [format "%.2f%% at the floorplan (target %.0f%% +- %.0f): cells %.0f um2, macros %.0f um2, core %.0f um2" \
      $utilization $target_utilization_pct $utilization_tolerance $cell_area $macro_area $core_area]
    if {abs($utilization - $target_utilization_pct) > $utilization_tolerance} {
      fault [format "utilization %.2f%% is outside %.0f%% +- %.0f" $utilization $target_utilization_pct $utilization_tolerance]
    }
  }
} else {
  puts [format "%-4s %-12s %s" "--" utilization "not a target of the top: its logic, buffer and spine are uncapped"]
}

# PLACED DESIGN
if {[catch {read_design $def_file} block]} {
  stop inputs $block
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$block getName] ne $level} {
  stop inputs "$def_file holds [$block getName], not $level"
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc find_macro {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "macro $name is missing"
  }
  return $inst
}

# KEEP-OUTS
# Every SRAM has a placement blockage over its halo, and no standard cell
# lies inside the halo of any macro. Cells are judged from detailed placement
# on: global placement only spreads them and may leave some in a soft halo.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set legal [expr {$stage ni {floorplan globalplace}}]
proc halo_check {inst halo_x halo_y blocked} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $::dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $::dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $::dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $::dbu)}]

  if {$blocked} {
    # Only the part of the halo inside the die needs a blockage.
    set need_x0 [expr {max($x0, [$::die xMin])}]
    set need_y0 [expr {max($y0, [$::die yMin])}]
    set need_x1 [expr {min($x1, [$::die xMax])}]
    set need_y1 [expr {min($y1, [$::die yMax])}]
    set covered 0
    foreach blockage [$::block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= $need_x0 && [$area yMin] <= $need_y0 && [$area xMax] >= $need_x1 && [$area yMax] >= $need_y1} {
        set covered 1
      }
    }
    if {!$covered} {
      fault [format "no placement blockage covers the %.1f x %.1f um halo of %s" $halo_x $halo_y [$inst getName]]
    }
  }

  if {!$::legal} return
  set inside 0
  foreach cell $::cells {
    if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
    set area [$cell getBBox]
    if {[overlaps $x0 $y0 $x1 $y1 [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
      incr inside
      if {$inside <= 5} {
        fault "[$cell getName] lies inside the halo of [$inst getName], at [box_um $area]"
      }
    }
  }
  if {$inside > 5} {
    fault "[expr {$inside - 5}] more cells lie inside the halo of [$inst getName]"
  }
  incr ::cells_inside $inside
}

proc cells_inside_text {} {
  if {!$::legal} {
    return "cells not judged at $::stage"
  }
  return "$::cells_inside cells inside them"
}

if {$level eq "tmu_channel"} {
  check keep-outs {
    lassign [setting MACRO_PLACE_HALO] halo_x halo_y
    if {$halo_y eq ""} {
      error "MACRO_PLACE_HALO is not an x and a y halo"
    }
    if {[llength $macros] != 3} {
      fault "[llength $macros] macros, where the plan has three SRAMs"
    }
    set cells_inside 0
    foreach inst $macros {
      halo_check $inst $halo_x $halo_y 1
    }
    set summary [format "%d SRAMs with %.0f x %.0f um halos (MACRO_PLACE_HALO), %s" \
      [llength $macros] $halo_x $halo_y [cells_inside_text]]
  }
} else {
  check keep-outs {
    set sram_halo [setting TOP_SRAM_HALO_UM]
    set row_halo_x [setting MACRO_ROWS_HALO_X]
    set row_halo_y [setting MACRO_ROWS_HALO_Y]
    set srams 0
    set partitions 0
    set cells_inside 0
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "tmu_channel"} {
        halo_check $inst $row_halo_x $row_halo_y 0
        incr partitions
      } else {
        halo_check $inst $sram_halo $sram_halo 1
        incr srams
      }
    }
    set summary [format "%d SRAMs with %.0f um halos, %d partitions with %.2f x %.2f um, %s" \
      $srams $sram_halo $partitions $row_halo_x $row_halo_y [cells_inside_text]]
  }
}

# PINS
# Every port on its edge, the south edge in the fixed order west to east with
# the most significant bit of each bus westmost, and the written pin order
# true of the layout.
if {$level eq "tmu_channel"} {
  set south_order [concat [bus_bits sample 127 0] [bus_bits vector 15 0] [bus_bits fail 3 0]]
  set north_ports [concat clk ring_clk rst_n ring_rst_n [bus_bits ring_in 8 0] [bus_bits ring_out 8 0] \
    [bus_bits rec_data 31 0] rec_valid [bus_bits bist_cmd 14 0] [bus_bits bist_fail 2 0] [bus_bits chan_id 1 0] \
    scan_en test_mode mbist_mode [bus_bits scan_in 5 0] [bus_bits scan_out 5 0]]
} else {
  proc channel_south {index} {
    return [concat [bus_bits ch${index}_sample 127 0] [bus_bits ch${index}_vector 15 0] [bus_bits ch${index}_fail 3 0]]
  }
  set south_order [concat [channel_south 0] [channel_south 1] [bus_bits ret_data 127 0] ret_valid ret_ready \
    [channel_south 2] [channel_south 3]]
  set north_ports [concat clk ring_clk rst_n ring_rst_n [bus_bits ring_in 8 0] [bus_bits ring_out 8 0] \
    scan_en test_mode [bus_bits scan_in 5 0] [bus_bits scan_out 5 0]]
  foreach index {0 1 2 3} {
    lappend north_ports {*}[bus_bits ch${index}_scan_in 5 0] {*}[bus_bits ch${index}_scan_out 5 0]
  }
  lappend north_ports mbist_mode mbist_done mbist_fail
}

check pins {
  set expected {}
  foreach name $south_order {
    dict set expected $name south
  }
  foreach name $north_ports {
    dict set expected $name north
  }
  set south {}
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $expected $name]} {
      fault "port $name is not a port of $level"
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
      fault "port $name has no pin"
      continue
    }
    set edge [port_edge $bterm]
    dict set placed $name [list $edge [um [centre_x [$bterm getBBox]]] [join [pin_layers $bterm] /]]
    if {$edge ne [dict get $expected $name]} {
      fault "port $name is on the $edge edge, not the [dict get $expected $name]"
    }
    if {$edge eq "south"} {
      lappend south [list $name [centre_x [$bterm getBBox]]]
    }
  }
  dict for {name edge} $expected {
    if {![dict exists $placed $name]} {
      fault "port $name is missing"
    }
  }

  # The order is compared only where the south edge holds the right ports,
  # which the edge faults above already judge otherwise.
  set south_names [lmap pin [lsort -real -index 1 $south] {lindex $pin 0}]
  if {[lsort $south_names] eq [lsort $south_order] && $south_names ne $south_order} {
    for {set i 0} {$i < [llength $south_order]} {incr i} {
      if {[lindex $south_names $i] ne [lindex $south_order $i]} break
    }
    fault "south pins leave the fixed order at position $i: [lindex $south_names $i] where [lindex $south_order $i] belongs"
  }

  # The pin order file, one line a pin: edge, index, port, x in um, layer.
  set order_file [setting CHECK_PIN_ORDER]
  if {![file readable $order_file]} {
    error "pin order file $order_file is missing"
  }
  set file [open $order_file]
  set listed 0
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(north|south) (\d+) (\S+) (-?[0-9.]+) (\S+)$} $line -> edge index name x layer]} {
      fault "pin order file line $line_number is not understood: $line"
      continue
    }
    incr listed
    if {![dict exists $placed $name]} {
      fault "pin order file lists $name, which has no pin"
      continue
    }
    lassign [dict get $placed $name] placed_edge placed_x placed_layer
    if {$edge ne $placed_edge || abs($x - $placed_x) > $um_tolerance || $layer ne $placed_layer} {
      fault [format "pin order file has %s %s at %.3f on %s, the layout %s at %.3f on %s" \
        $name $edge $x $layer $placed_edge $placed_x $placed_layer]
    }
  }
  close $file
  if {$listed != [dict size $placed]} {
    fault "pin order file lists $listed pins, the layout has [dict size $placed]"
  }
  set north 0
  dict for {name pin} $placed {
    if {[lindex $pin 0] eq "north"} {
      incr north
    }
  }
  set summary [format "%d ports, %d on the south edge and %d on the north, against the fixed order and %d lines of the pin order file" \
    [dict size $placed] [llength $south] $north $listed]
}

# Top only: each channel port lies under its partition pin, as the abstract
# in the top gives it, and the abstract has the pins of the partition's own
# placed DEF. CHECK_PARTITION_DEF=none leaves the partition's DEF out.
proc partition_def_pins {def_file} {
  set file [open $def_file]
  set text [read $file]
  close $file
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
    error "$def_file has no DIEAREA"
  }
  if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "$def_file has no UNITS"
  }
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> declared section]} {
    error "$def_file has no PINS section"
  }
  set pins {}
  foreach statement [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end] {
    if {![regexp {^(\S+) } $statement -> name]} {
      error "$def_file has a pin statement that is not understood"
    }
    if {[regexp {USE (POWER|GROUND)} $statement]} continue
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer rx0 ry0 rx1 ry1] ||
        ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;} $statement -> px py orient]} {
      error "pin $name in $def_file is not understood"
    }
    if {$orient ne "N"} {
      error "pin $name in $def_file is turned ($orient), which this check does not read"
    }
    set scale [expr {double($::dbu) / $units}]
    dict set pins [string map {\\ {}} $name] [list [expr {($px - $x0 + ($rx0 + $rx1) / 2.0) * $scale}] \
      [expr {($py - $y0 + ($ry0 + $ry1) / 2.0) * $scale}] $layer]
  }
  if {[dict size $pins] == 0} {
    error "$def_file has no signal pins"
  }
  set width [expr {($x1 - $x0) * double($::dbu) / $units}]
  set height [expr {($y1 - $y0) * double($::dbu) / $units}]
  return [list $width $height $pins]
}

if {$level in {decorah_tmu decorah_tmu_2p}} {
  check pins-under {
    set compared 0
    set partition_master ""
    foreach index {0 1 2 3} {
      set inst [find_macro u_ch$index]
      set partition_master [$inst getMaster]
      set bottom [[$inst getBBox] yMin]
      foreach port [channel_south $index] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} continue
        set pin [$inst findITerm [string range $port 4 end]]
        if {$pin eq "NULL"} {
          fault "partition pin [string range $port 4 end] of u_ch$index is missing"
          continue
        }
        if {[[$pin getBBox] yMin] != $bottom} {
          fault "partition pin [$pin getName] is not on the south edge of u_ch$index"
        }
        set offset [expr {[centre_x [$bterm getBBox]] - [centre_x [$pin getBBox]]}]
        if {abs($offset) > $um_tolerance * $dbu} {
          fault [format "port %s is %.3f um off its partition pin" $port [um $offset]]
        }
        incr compared
      }
    }
    set summary "$compared channel ports under the partition pins of the abstract"

    set partition_def [setting CHECK_PARTITION_DEF]
    if {$partition_def eq "none"} {
      append summary "; the abstract is not compared with a placed tmu_channel (CHECK_PARTITION_DEF=none)"
    } elseif {![file exists $partition_def]} {
      fault "tmu_channel is not built: $partition_def is missing, so the abstract cannot be compared with it"
    } else {
      lassign [partition_def_pins $partition_def] width height pins
      if {abs($width - [$partition_master getWidth]) > 0.5 || abs($height - [$partition_master getHeight]) > 0.5} {
        fault [format "the abstract is %.2f x %.2f um, the placed tmu_channel %.2f x %.2f um" \
          [um [$partition_master getWidth]] [um [$partition_master getHeight]] [um $width] [um $height]]
      }
      set differing 0
      dict for {name pin} $pins {
        lassign $pin x y layer
        set mterm [$partition_master findMTerm $name]
        if {$mterm eq "NULL"} {
          fault "the abstract has no pin $name"
          continue
        }
        set box [$mterm getBBox]
        set dx [expr {[centre_x $box] - $x}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $y}]
        if {abs($dx) > $um_tolerance * $dbu || abs($dy) > $um_tolerance * $dbu} {
          incr differing
          if {$differing <= 5} {
            fault [format "pin %s is at (%.3f %.3f) in the abstract, at (%.3f %.3f) in the placed tmu_channel" \
              $name [um [centre_x $box]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] [um $x] [um $y]]
          }
        }
      }
      if {$differing > 5} {
        fault "[expr {$differing - 5}] more pins of the abstract differ from the placed tmu_channel"
      }
      append summary "; abstract compared with the [dict size $pins] signal pins of $partition_def"
    }
  }
}

# MACROS
# Partition: the three SRAMs against the west edge of the core, north to
# south rise, fall, table, with their signal pins facing the logic they
# serve. Top: the partitions in a row along the south, u_ch0 to u_ch3 west to
# east, and the buffer SRAMs turned with their pin edges facing the centre
# column of the spine.
proc expect_macro {inst orientations side} {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $orientations} {
    fault "$name is in [$inst getOrient], not [join $orientations { or }]"
  }
  if {$side eq ""} {
    return [$inst getOrient]
  }
  set facing [pin_side $inst]
  if {$facing ne $side} {
    fault "signal pins of $name face $facing, not $side"
  }
  return "[$inst getOrient] facing $facing"
}

if {$level eq "tmu_channel"} {
  check macros {
    set rise [find_macro u_hist_rise.u_ram.u_macro]
    set fall [find_macro u_hist_fall.u_ram.u_macro]
    set table [find_macro u_table.u_ram.u_macro]
    set placed [list "rise [expect_macro $rise R0 south]" "fall [expect_macro $fall MX north]" \
      "table [expect_macro $table R0 south]"]
    set wests {}
    foreach inst [list $rise $fall $table] {
      lappend wests [format %.2f [um [[$inst getBBox] xMin]]]
      if {[[$inst getBBox] xMin] != [$core xMin]} {
        fault [format "%s stands at x = %.2f um, not at the core's west edge %.2f um" \
          [$inst getName] [um [[$inst getBBox] xMin]] [um [$core xMin]]]
      }
    }
    if {!([[$rise getBBox] yMin] >= [[$fall getBBox] yMax] && [[$fall getBBox] yMin] >= [[$table getBBox] yMax])} {
      fault "the SRAMs are not rise, fall, table from north to south"
    }
    set summary [format "north to south %s, west sides at x = %s um (core edge %.2f)" \
      [join $placed {, }] [join $wests /] [um [$core xMin]]]
  }
} else {
  check macros {
    set partitions {}
    set orientations {}
    foreach index {0 1 2 3} {
      set inst [find_macro u_ch$index]
      lappend orientations [expect_macro $inst R0 ""]
      lappend partitions $inst
    }
    set row [[[lindex $partitions 0] getBBox] yMin]
    set previous ""
    foreach inst $partitions {
      if {[[$inst getBBox] yMin] != $row} {
        fault "[$inst getName] is not in the row of u_ch0"
      }
      if {$previous ne "" && [[$inst getBBox] xMin] < [[$previous getBBox] xMax]} {
        fault "[$inst getName] is not east of [$previous getName]"
      }
      set previous $inst
    }
    set centre [expr {([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) / 2.0}]

    set turned {R90 R270 MXR90 MYR90}
    if {$level eq "decorah_tmu"} {
      set high [find_macro u_buffer.u_ram_high.u_macro]
      set low [find_macro u_buffer.u_ram_low.u_macro]
      set high_placed [expect_macro $high $turned east]
      set low_placed [expect_macro $low $turned west]
      if {[[$high getBBox] xMax] > $centre} {
        fault "u_buffer.u_ram_high.u_macro is not west of the centre column"
      }
      if {[[$low getBBox] xMin] < $centre} {
        fault "u_buffer.u_ram_low.u_macro is not east of the centre column"
      }
      set summary [format "partitions %s west to east; buffer SRAMs high %s and low %s about the column at x = %.2f um" \
        [join $orientations /] $high_placed $low_placed [um $centre]]
    } else {
      # Lanes 3 and 2 west of the column and 1 and 0 east of it, the inner
      # ones facing it and the outer ones facing the same way, into the
      # channel against the inner one's back.
      set lanes {}
      set previous ""
      foreach {index side} {3 east 2 east 1 west 0 west} {
        set inst [find_macro u_buffer.u_lane$index.u_macro]
        lappend lanes "lane $index [expect_macro $inst $turned $side]"
        set box [$inst getBBox]
        if {$side eq "east" ? [$box xMax] > $centre : [$box xMin] < $centre} {
          fault "[$inst getName] is not [expr {$side eq "east" ? "west" : "east"}] of the centre column"
        }
        if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
          fault "[$inst getName] is not east of [$previous getName]"
        }
        set previous $inst
      }
      set summary [format "partitions %s west to east; buffer SRAMs %s about the column at x = %.2f um" \
        [join $orientations /] [join $lanes {, }] [um $centre]]
    }
  }

  check channels {
    set widths {}
    foreach {west east} {u_ch0 u_ch1 u_ch2 u_ch3} {
      set width [expr {[[[find_macro $east] getBBox] xMin] - [[[find_macro $west] getBBox] xMax]}]
      lappend widths [format %.2f [um $width]]
      if {$width < 0 || [um $width] > $max_channel_um} {
        fault [format "channel between %s and %s is %.2f um, not 0 to %.0f um" $west $east [um $width] $max_channel_um]
      }
    }
    if {[setting TOP_CHANNEL_UM] > $max_channel_um} {
      fault "TOP_CHANNEL_UM is [setting TOP_CHANNEL_UM], over $max_channel_um um"
    }
    set summary "[join $widths { and }] um between u_ch0 and u_ch1 and between u_ch2 and u_ch3 (at most $max_channel_um um)"
  }
}

# SCAN CHAINS
# Traced from each scan_in to its scan_out through buffers and the inverter
# pairs that repair puts in: the scan input of a flop, the data input of a
# lockup latch or a scan output port is the next link, and it must see the
# data unchanged. A chain that changes clock passes a lockup latch opened by
# the clock that launched the data.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc repeater_kind {inst} {
  set cell [[$inst getMaster] getName]
  if {[string match {sg13g2_buf_*} $cell]} {
    return buffer
  }
  if {[string match {sg13g2_inv_*} $cell]} {
    return inverter
  }
  return ""
}

proc is_latch {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm GATE_N] ne "NULL" || ([$master findMTerm GATE] ne "NULL" && [$master findMTerm GCLK] eq "NULL")}]
}

# Input port that drives a net through repeaters, with the number of
# inversions on the way; "" where something else drives it. Clock gates are
# passed only where asked, for clock pins.
proc driving_port {net {through_gates 0}} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set kind [repeater_kind $inst]
    if {$through_gates && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$kind ne ""} {
      if {$kind eq "inverter"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_port {iterm} {
  return [lindex [driving_port [$iterm getNet] 1] 0]
}

# Next links of a chain after a net, each as kind, object and the number of
# inversions on the way.
proc scan_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [repeater_kind $inst]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "D" && [is_latch $inst]} {
        lappend found [list latch $inst $inversions]
      } elseif {$kind ne ""} {
        set output [expr {$kind eq "buffer" ? "X" : "Y"}]
        lappend queue [list [[$inst findITerm $output] getNet] [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

check chains {
  if {[setting SCAN_CHAIN_COUNT] != $chain_count} {
    fault "SCAN_CHAIN_COUNT is [setting SCAN_CHAIN_COUNT], not $chain_count"
  }
  set scan_flops {}
  set plain_flops 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      incr plain_flops
      if {$plain_flops <= 5} {
        fault "[$inst getName] ([$master getName]) is a flop without scan"
      }
    }
  }
  if {$plain_flops > 5} {
    fault "[expr {$plain_flops - 5}] more flops without scan"
  }

  # Scan enable reaches every scan flop from its port.
  set enable_nets {}
  set wrong_enable 0
  foreach name [dict keys $scan_flops] {
    set net [[[$block findInst $name] findITerm SCE] getNet]
    if {$net eq "NULL"} {
      set source ""
    } else {
      if {![dict exists $enable_nets [$net getName]]} {
        dict set enable_nets [$net getName] [driving_port $net]
      }
      set source [dict get $enable_nets [$net getName]]
    }
    if {[lindex $source 0] ne "scan_en" || [lindex $source 1] % 2} {
      incr wrong_enable
      if {$wrong_enable <= 5} {
        fault "scan enable of $name does not come from scan_en"
      }
    }
  }
  if {$wrong_enable > 5} {
    fault "[expr {$wrong_enable - 5}] more scan flops without scan_en"
  }

  set lengths {}
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      fault "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
      lappend lengths 0
      continue
    }
    set net [$in_port getNet]
    set length 0
    set launch ""
    set latches {}
    set ended 0
    while {!$ended} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        set from [expr {$launch eq "" ? "scan_in\[$chain\]" : [$launch getName]}]
        fault "chain $chain branches or breaks after $from ([llength $next] next links)"
        break
      }
      lassign [lindex $next 0] kind object inversions
      if {$inversions % 2} {
        set from [expr {$launch eq "" ? "scan_in\[$chain\]" : [$launch getName]}]
        fault "chain $chain inverts its data between $from and [$object getName]"
      }
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          fault "chain $chain ends on [$object getName]"
        }
        set ended 1
      } elseif {$kind eq "latch"} {
        if {[[$object getMaster] getName] ne $lockup_cell} {
          fault "chain $chain passes [$object getName], a [[$object getMaster] getName] and not $lockup_cell"
        }
        lappend latches $object
        set net [[$object findITerm Q] getNet]
      } else {
        set name [$object getName]
        if {[dict get $scan_flops $name]} {
          fault "chain $chain meets $name a second time"
          break
        }
        dict set scan_flops $name 1
        set domain [clock_port [$object findITerm CLK]]
        if {$domain eq ""} {
          fault "the clock of $name does not come from a clock port"
        }
        if {$launch ne ""} {
          set launch_domain [clock_port [$launch findITerm CLK]]
          if {$launch_domain ne $domain && [llength $latches] != 1} {
            fault "chain $chain passes from $launch_domain to $domain between [$launch getName] and $name through [llength $latches] lockup latches"
          }
          foreach latch $latches {
            if {[clock_port [$latch findITerm GATE_N]] ne $launch_domain} {
              fault "lockup latch [$latch getName] is not opened by $launch_domain, which launches into it"
            }
          }
        } elseif {[llength $latches]} {
          fault "chain $chain starts with a lockup latch"
        }
        incr lockups [llength $latches]
        set latches {}
        set launch $object
        incr length
        set net [[$object findITerm Q] getNet]
      }
    }
    lappend lengths $length
  }

  set unchained 0
  dict for {name on_chain} $scan_flops {
    if {!$on_chain} {
      incr unchained
      if {$unchained <= 5} {
        fault "scan flop $name is on no chain"
      }
    }
  }
  if {$unchained > 5} {
    fault "[expr {$unchained - 5}] more scan flops are on no chain"
  }

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest == 0 || $shortest < (1.0 - $chain_balance) * $longest} {
    fault [format "chains of %d to %d flops differ by more than %.0f%% of the longest" $shortest $longest [expr {100 * $chain_balance}]]
  }
  set summary [format "%d chains of %s flops (%d scan flops), %d lockup latches at the clock changes" \
    [llength $lengths] [join $lengths /] [dict size $scan_flops] $lockups]
}

# ROUTING LAYERS
# Signals from Metal1 to Metal5 in the flow's settings. A partition's supply
# pins are its TopMetal1 straps; the top's grid reaches TopMetal2, where its
# supply pins are.
check layers {
  lassign $signal_layers lowest highest
  if {[setting MIN_ROUTING_LAYER] ne $lowest || [setting MAX_ROUTING_LAYER] ne $highest} {
    fault "signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not $lowest to $highest"
  }
  set supply_layer [expr {$level eq "tmu_channel" ? $partition_supply_layer : $top_supply_layer}]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fault "supply pin $name is missing"
      continue
    }
    set layers [pin_layers $bterm]
    if {$layers ne [list $supply_layer]} {
      fault "supply pin $name is on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}], not $supply_layer alone"
    }
    if {$level in {decorah_tmu decorah_tmu_2p}} {
      set straps 0
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
          foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $top_supply_layer} {
              incr straps
            }
          }
        }
      }
      if {$straps == 0} {
        fault "$name has no straps on $top_supply_layer"
      }
    }
  }
  set summary [format "signals %s to %s (MIN_ and MAX_ROUTING_LAYER), VDD pins on %s, VSS pins on %s" \
    [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER] [join [pin_layers [$block findBTerm VDD]] /] \
    [join [pin_layers [$block findBTerm VSS]] /]]
  if {$level in {decorah_tmu decorah_tmu_2p}} {
    append summary ", straps on $top_supply_layer"
  }
}

finish $level
