set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmu_channel"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 931 "Expected four tmu_channel instances, found [llength $partitions]."
}
set partition [[lindex $partitions 0] getMaster]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]

# SITE GRID
set site ""
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# OUTLINE
# Height from the south up: band rows, partition row and strip. Width from
# the west: four partitions, two channels and the spine. The 3:1 ratio sets
# the width from the height, and the spine takes what the row leaves; where
# that is narrower than the spine needs, the height grows instead.
set margin_x [up $::env(TOP_CORE_MARGIN_UM) $site_width]
set margin_y [up $::env(TOP_CORE_MARGIN_UM) $row_height]
set band [expr {$::env(TOP_BAND_ROWS) * $row_height}]
set gap $::env(TOP_MACRO_GAP_UM)
set channel [expr {floor($::env(TOP_CHANNEL_UM) / $site_width) * $site_width}]
set aspect $::env(TOP_ASPECT)

set core_height [up [expr {$band + $gap + $partition_height + $::env(TOP_STRIP_UM)}] $row_height]
set row_width [expr {4 * $partition_width + 2 * $channel + $::env(TOP_SPINE_MIN_UM)}]
set least_height [up [expr {($row_width + 2 * $margin_x) / $aspect - 2 * $margin_y}] $row_height]
set core_height [expr {max($core_height, $least_height)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [up [expr {$aspect * $die_height - 2 * $margin_x}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]

set spine [expr {$core_width - 4 * $partition_width - 2 * $channel}]
set strip [expr {$core_height - $band - $gap - $partition_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "Outline from the partitions"
puts [format "  partition   %.2f x %.2f um, %s" $partition_width $partition_height \
  [lsearch -inline $::env(ADDITIONAL_LEFS) *tmu_channel.lef]]
puts [format "  band        %.2f um, %d rows" $band $::env(TOP_BAND_ROWS)]
puts [format "  strip       %.2f um" $strip]
puts [format "  channels    %.2f um" $channel]
puts [format "  spine       %.2f um" $spine]
puts [format "  core        %.2f x %.2f um" $core_width $core_height]
puts [format "  die         %.2f x %.2f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
