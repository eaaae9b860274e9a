# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from the one core
# supply, as do the partitions.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 under the top's own rows, TopMetal1 straps over them, and
# TopMetal2 straps across the whole die, which are the top's supply pins.
# TopMetal2 is dense because the partitions draw their current through it:
# 48% of the die, inside the kit's density limits for that layer. A strap
# stays under 5.0 um wide, since beside a wider TopMetal2 line the kit asks
# 5.0 um of space over any run of 50 um (TM2.bR), which a pair at a 20 um
# pitch can't give. Its first pair is centred on the band, whose rails under
# the partitions reach TopMetal2 only through short TopMetal1 stubs. The
# offset places a strap's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set band [expr {$::env(TOP_BAND_ROWS) * $row_height}]
set top2_width 4.8
set top2_spacing 3.0
set top2_offset [expr {($band - $top2_width - $top2_spacing) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch 20.0 -offset $top2_offset \
  -spacing $top2_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are TopMetal1 straps; the top's TopMetal2 straps cross
# them and only need the vias. The top's own TopMetal1 straps must stay off
# them, and an abstract that leaves that layer open between the pins would
# let them through, so a routing obstruction covers each partition there.
set top1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmu_channel"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
define_pdn_grid -name partition -macro -cells tmu_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# BUFFER SRAMS
# Their supply pins run on Metal4 along the macro's short side: across the
# spine when the SRAMs are turned, where TopMetal1 straps cross them through
# stacked vias, and up the spine when they stand upright, where Metal5 straps
# cross them first.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
if {$::env(TOP_SRAM_ARRANGEMENT) eq "turned"} {
  add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -pitch 22.8 -offset 4.0 -spacing 9.2
  add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
} else {
  add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 15.12 -offset 2.0 -spacing 5.76
  add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -pitch 22.8 -offset 4.0 -spacing 9.2
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
