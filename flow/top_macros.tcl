set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

proc place_fixed {inst x y orientation} {
  upvar dbu dbu
  log_cmd place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc report_macro {inst} {
  upvar dbu dbu
  set box [$inst getBBox]
  puts [format "Macro %-28s %-5s (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Mean position of a macro's signal pins, to see which way its pin edge faces.
proc pin_centre {inst} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# The pin edge must face the given side, whatever the orientation means.
proc expect_facing {inst side} {
  set box [$inst getBBox]
  lassign [pin_centre $inst] pin_x pin_y
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set faces [dict get {east {$pin_x > $middle_x} west {$pin_x < $middle_x} \
    north {$pin_y > $middle_y} south {$pin_y < $middle_y}} $side]
  if {![expr $faces]} {
    utl::error FLW 944 "Pins of [$inst getName] do not face $side."
  }
}

# PARTITIONS
# All in R0 just above the band rows, u_ch0 to u_ch3 from west to east. p0 stands at
# the core's west edge and p3 at its east edge; each channel is the largest
# width on the site grid that keeps within the specification's 40 um.
set partitions {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_ch$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tmu_channel"} {
    utl::error FLW 941 "Partition u_ch$index is missing."
  }
  lappend partitions $inst
}
set core [$block getCoreArea]
set partition_width [[[lindex $partitions 0] getMaster] getWidth]
set channel [expr {round($::env(TOP_CHANNEL_UM) * $dbu)}]
set gap [expr {round($::env(TOP_MACRO_GAP_UM) * $dbu)}]
set row_y [expr {[$core yMin] + $::env(TOP_BAND_ROWS) * $row_height + $gap}]

set x0 [$core xMin]
set x1 [snap_down [expr {$x0 + $partition_width + $channel}] $site_width]
set x3 [snap_down [expr {[$core xMax] - $partition_width}] $site_width]
set x2 [snap_up [expr {$x3 - $channel - $partition_width}] $site_width]
foreach inst $partitions x [list $x0 $x1 $x2 $x3] {
  place_fixed $inst $x $row_y R0
  report_macro $inst
}
set spine_west [expr {$x1 + $partition_width}]
set spine_east $x2
puts [format "Channels %.2f and %.2f um, spine %.2f um" \
  [um [expr {$x1 - $x0 - $partition_width}]] [um [expr {$x3 - $x2 - $partition_width}]] \
  [um [expr {$spine_east - $spine_west}]]]

# BUFFER SRAMS
set centre [expr {($spine_west + $spine_east) / 2}]
set column [expr {round($::env(TOP_COLUMN_UM) * $dbu)}]
set south [expr {$row_y + round($::env(TOP_OUTPUT_STAGE_UM) * $dbu)}]

# A level with other buffer SRAMs places them in a script of its own, which
# leaves them in buffer_srams.
if {[info exists ::env(TOP_SRAM_PLACEMENT_TCL)]} {
  source $::env(TOP_SRAM_PLACEMENT_TCL)
} else {
  # The high half stands west of the centre column and the low half east, so
  # their read data lines up with ret_data[127:64] and ret_data[63:0] below.
  # Both leave room for the output stage between the band and their south ends.
  set high [$block findInst u_buffer.u_ram_high.u_macro]
  set low [$block findInst u_buffer.u_ram_low.u_macro]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 942 "The return buffer SRAMs u_buffer.u_ram_high.u_macro and u_buffer.u_ram_low.u_macro are missing."
  }
  set sram [$high getMaster]
  set sram_long [$sram getWidth]
  set sram_short [$sram getHeight]

  if {$::env(TOP_SRAM_ARRANGEMENT) eq "turned"} {
    # Lying on their sides, the pin edge of R90 faces east and that of R270 west.
    set high_x [snap_down [expr {$centre - $column / 2 - $sram_short}] $site_width]
    set low_x [snap_up [expr {$centre + $column / 2}] $site_width]
    set y [expr {[snap_up $south $row_height] + $gap}]
    place_fixed $high $high_x $y R90
    place_fixed $low $low_x $y R270
    set facing {{high east} {low west}}
  } elseif {$::env(TOP_SRAM_ARRANGEMENT) eq "upright"} {
    # Upright and stacked: MX faces the pins of the lower one north, R0 those
    # of the upper one south, across the column.
    set x [snap_down [expr {$centre - $sram_long / 2}] $site_width]
    set low_y [expr {[snap_up $south $row_height] + $gap}]
    set high_y [expr {[snap_up [expr {$low_y + $sram_short + $column}] $row_height] + $gap}]
    place_fixed $low $x $low_y MX
    place_fixed $high $x $high_y R0
    set facing {{high south} {low north}}
  } else {
    utl::error FLW 943 "TOP_SRAM_ARRANGEMENT is $::env(TOP_SRAM_ARRANGEMENT), not turned or upright."
  }

  # The pin edges must face the column.
  foreach pair $facing {
    lassign $pair name side
    expect_facing [set $name] $side
    report_macro [set $name]
  }
  set buffer_srams [list $high $low]
}

# SRAM KEEP-OUTS
# The tap step cuts the rows beside the SRAMs, but above and below them only
# those within a few microns, to spare the band. Hard placement blockages give
# their ends the full halo.
set halo [expr {round($::env(TOP_SRAM_HALO_UM) * $dbu)}]
foreach inst $buffer_srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# OUTPUT STAGE
# Between the band and the SRAMs' south ends, beside the return pins, so that
# ret_data leaves its entries through a select at the pins and ret_ready
# reaches the stage's pointers over a short path. The placer keeps every other
# cell out of a region, so the band rows under the spine stay outside it for
# the port buffers of the return stream, and cells that repairs add inside it
# join it before each legalization (region_join.tcl). The select's cells have
# no name of u_output after synthesis, so they join the region as the logic
# that drives ret_data and ret_valid back to the registers. Outside the group
# they were free of the region, and the output stage overflowed at global
# route by up to 271 tracks.
set band_top [expr {[$core yMin] + $::env(TOP_BAND_ROWS) * $row_height}]
set sram_south [expr {[tcl::mathfunc::min {*}[lmap inst $buffer_srams {[$inst getBBox] yMin}]] - $halo}]
set region [odb::dbRegion_create $block output_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $spine_west $band_top $spine_east $sram_south
set group [odb::dbGroup_create $region output_stage]
foreach inst [$block getInsts] {
  if {[string match u_output.* [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  utl::error FLW 945 "No cell of u_output for the output stage."
}

proc sequential {inst} {
  set cell [[$inst getMaster] getName]
  foreach pattern {sg13g2_*df* sg13g2_dll* sg13g2_dlh* sg13g2_*lgcp* sg13g2_sighold} {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

set queue {}
foreach bterm [$block getBTerms] {
  if {[string match ret_data* [$bterm getName]] || [$bterm getName] eq "ret_valid"} {
    lappend queue [$bterm getNet]
  }
}
# The combinational cells that drive the given nets, back to registers and
# macros, join the group; the count of cells joined is returned.
proc join_driving_logic {group queue} {
  set joined 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [sequential $inst] || [$inst getGroup] ne "NULL"} continue
      $group addInst $inst
      incr joined
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $joined
}

set select [join_driving_logic $group $queue]
if {$select == 0} {
  utl::error FLW 951 "No logic drives ret_data from the output stage's registers."
}
puts [format "Region output_stage %d cells, %d of them the output select, in (%.2f %.2f) to (%.2f %.2f)" [llength [$group getInsts]] $select \
  [um $spine_west] [um $band_top] [um $spine_east] [um $sram_south]]
