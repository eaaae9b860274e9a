set case $::env(CASE)
set case_in $::env(CASE_IN)
set case_out $::env(CASE_OUT)

proc finish_text {text} {
  set file [open $::case_out w]
  puts -nonewline $file $text
  close $file
  exit 0
}

# TEXT CASES
# A pin order file that moves fail[0] one micron, one that lost the position
# of vector[0], and a DEF cut short.
if {$case eq "pin_file"} {
  set file [open $case_in]
  set text [read $file]
  close $file
  if {![regexp -line {^south (\d+) fail\[0\] ([0-9.]+) (\S+)$} $text line index x layer]} {
    error "fail\[0\] is not in $case_in"
  }
  finish_text [string map [list $line [format "south %d fail\[0\] %.3f %s" $index [expr {$x + 1.0}] $layer]] $text]
}
if {$case eq "pin_file_line"} {
  set file [open $case_in]
  set text [read $file]
  close $file
  if {![regexp -line {^south (\d+) vector\[0\] ([0-9.]+) (\S+)$} $text line index x layer]} {
    error "vector\[0\] is not in $case_in"
  }
  finish_text [string map [list $line "south $index vector\[0\] $layer"] $text]
}
if {$case eq "truncated"} {
  set file [open $case_in]
  set text [read $file]
  close $file
  finish_text [string range $text 0 [expr {[string length $text] / 2}]]
}

# DESIGN CASES
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $case_in
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is missing"
  }
  return $inst
}

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

set moved_pins {}

# Moves a port's pin to x (centre) on the given die edge, keeping its layer
# and size.
proc move_pin {name edge x} {
  set bterm [$::block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  set x0 [expr {$x - $width / 2}]
  if {$edge eq "south"} {
    set y0 [$::die yMin]
  } else {
    set y0 [expr {[$::die yMax] - $height}]
  }
  odb::dbBox_create $bpin $layer $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  $bpin setPlacementStatus FIRM
  dict set ::moved_pins $name [list $edge $x]
}

proc pin_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Turns an instance in place: its box stays where it was. A fixed macro is
# freed for the move and fixed again.
proc turn {inst orientation} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

proc shift {inst dx} {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + $dx}] [$box yMin]
  $inst setPlacementStatus $status
}

# Chain flops from the chain file, where names are written without escapes.
proc chain_members {chain} {
  set file [open $::env(CASE_CHAINS)]
  set members {}
  set current -1
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> current]} continue
    if {$current == $chain && [regexp {^\s+(\S+)\s+(\S+)$} $line -> domain name] && $domain ne "lockup"} {
      lappend members $name
    }
  }
  close $file
  set found {}
  set names {}
  foreach inst [$::block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  foreach name $members {
    if {![dict exists $names $name]} {
      error "chain flop $name is not in the design"
    }
    lappend found [dict get $names $name]
  }
  return $found
}

switch $case {
  utilization {
    # Cells for ten more points of the core, as if synthesis had grown.
    set core [$block getCoreArea]
    set master [$db findMaster sg13g2_buf_16]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    set count [expr {int(ceil(0.10 * $core_area / $cell_area))}]
    for {set i 0} {$i < $count} {incr i} {
      odb::dbInst_create $block $master case_extra_$i
    }
  }
  halo_cell {
    # A placed cell moved 5 um beside the macro, inside its halo.
    set macro [find $::env(CASE_MACRO)]
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} break
    }
    $inst setLocation [expr {[$box xMax] + [micron 5]}] [expr {[$box yMin] + [micron 10]}]
  }
  halo_blockage {
    # The blockage over the table's halo is taken away.
    set box [[find u_table.u_ram.u_macro] getBBox]
    set removed 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] < [$box xMin] && [$area xMax] > [$box xMax] && [$area yMin] < [$box yMin] && [$area yMax] > [$box yMax]} {
        odb::dbBlockage_destroy $blockage
        incr removed
      }
    }
    if {$removed == 0} {
      error "no blockage covers the table"
    }
  }
  pin_side {
    # rec_valid from the north edge to the south edge, east of fail[0].
    move_pin rec_valid south [expr {[pin_x {fail[0]}] + [micron 2.88]}]
  }
  pin_order {
    # Two neighbouring south pins swapped.
    set x10 [pin_x {sample[10]}]
    set x11 [pin_x {sample[11]}]
    move_pin {sample[10]} south $x11
    move_pin {sample[11]} south $x10
  }
  table_orient {
    turn [find u_table.u_ram.u_macro] MX
  }
  fall_west {
    # The fall bank 5 um off the core's west edge, towards the die edge, so
    # that its halo takes in no new cells.
    shift [find u_hist_fall.u_ram.u_macro] [micron -5]
  }
  chain_short {
    # scan_out[2] taken from the 300th flop of chain 2; the rest of the
    # chain is cut off.
    set members [chain_members 2]
    if {[llength $members] < 400} {
      error "chain 2 has only [llength $members] flops"
    }
    set last [lindex $members 299]
    set cut [lindex $members 300]
    set port [$block findBTerm {scan_out[2]}]
    $port disconnect
    $port connect [[$last findITerm Q] getNet]
    [$cut findITerm SCD] disconnect
  }
  lockup_bypass {
    # The first lockup latch is taken out and its loads moved to its input.
    set latch [find scan_lockup_0]
    set input [[$latch findITerm D] getNet]
    set output [[$latch findITerm Q] getNet]
    set moved 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
        incr moved
      }
    }
    if {$moved == 0} {
      error "scan_lockup_0 drives nothing"
    }
    odb::dbInst_destroy $latch
  }
  supply_layer {
    # VDD's pins on the layer below their own.
    set bterm [$block findBTerm VDD]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set tech [$db getTech]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set lower [$tech findRoutingLayer [expr {[[$tech findLayer $layer] getRoutingLevel] - 1}]]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $lower $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
    }
  }
  sram_turn {
    # The high buffer SRAM turned the other way, pins away from the column.
    turn [find u_buffer.u_ram_high.u_macro] R270
  }
  lane_turn {
    # The derivative's lane 2 turned the other way, pins away from the column.
    set lane [find u_buffer.u_lane2.u_macro]
    turn $lane [expr {[$lane getOrient] eq "R90" ? "R270" : "R90"}]
  }
  channel_wide {
    # u_ch0 5 um west, off the core edge, with its south pins, so that only
    # the channel to u_ch1 is wrong.
    shift [find u_ch0] [micron -5]
    foreach bterm [$block getBTerms] {
      if {[regexp {^ch0_(sample|vector|fail)\[} [$bterm getName]]} {
        move_pin [$bterm getName] south [expr {[pin_x [$bterm getName]] - [micron 5]}]
      }
    }
  }
  pin_shift {
    # One channel port moved by half a pitch, still in order.
    set x [pin_x {ch1_sample[5]}]
    move_pin {ch1_sample[5]} south [expr {$x + [micron 1.92]}]
  }
  partition_pin {
    # A south pin of the partition moved, so the top's abstract is stale.
    set x [pin_x {sample[0]}]
    move_pin {sample[0]} south [expr {$x + [micron 5.0]}]
  }
  default {
    error "unknown case $case"
  }
}

write_def $case_out

# The pin order file follows the moved pins, so that the layout alone is
# wrong.
if {[info exists ::env(CASE_PIN_ORDER)] && $::env(CASE_PIN_ORDER) ne ""} {
  set file [open $::env(CASE_PIN_ORDER)]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set file [open $case_out.pins w]
  foreach line $lines {
    if {[regexp {^(north|south) (\d+) (\S+) (\S+) (\S+)$} $line -> edge index name x layer] && [dict exists $moved_pins $name]} {
      lassign [dict get $moved_pins $name] edge x
      set line [format "%s %d %s %.3f %s" $edge $index $name [expr {double($x) / $dbu}] $layer]
    }
    puts $file $line
  }
  close $file
}
