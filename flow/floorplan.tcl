source $::env(FLOW_DIR)/scan.tcl

# SYNTHESIZED AREA
# Flops are counted at the area of their scan twins, because the swap happens
# in this stage and the utilization target holds at the end of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / ($dbu * $dbu)}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# CORE OUTLINE
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
if {$site eq "NULL"} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_target [expr {($scan_area + $macro_area) / $utilization}]
set aspect $::env(CORE_ASPECT_WIDTH)
set core_width  [expr {ceil(sqrt($core_target * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]

# FROZEN OUTLINE
# Once the outline is frozen, CORE_OUTLINE_UM gives the core's width and
# height, and the synthesized area only sets the utilization reported.
if {[info exists ::env(CORE_OUTLINE_UM)] && [llength $::env(CORE_OUTLINE_UM)] == 2} {
  lassign $::env(CORE_OUTLINE_UM) core_width core_height
  puts [format "Core outline frozen at %.2f x %.2f um, %.2f x %.2f um from the synthesized area" \
    $core_width $core_height [expr {ceil(sqrt($core_target * $aspect) / $site_width) * $site_width}] \
    [expr {ceil($core_target / (ceil(sqrt($core_target * $aspect) / $site_width) * $site_width) / $row_height) * $row_height}]]
}

set margin_x [expr {ceil($::env(CORE_MARGIN_UM) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "Outline from the synthesized netlist"
puts [format "  cells as synthesized  %10.0f um2" $cell_area]
puts [format "  cells with scan flops %10.0f um2" $scan_area]
puts [format "  macros                %10.0f um2" $macro_area]
puts [format "  core %.2f x %.2f um = %.0f um2, width/height %.3f" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
puts [format "  die  %.2f x %.2f um" $die_width $die_height]
puts [format "  utilization at floorplan %.2f%% (synthesized cells alone %.2f%%)" \
  [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
