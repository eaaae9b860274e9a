# Cells that repairs placed inside a placement region join its group, or the
# legalizer would push them out of it, up to 200 um away.
set block [ord::get_db_block]
set regions [$block getRegions]
if {[llength $regions] == 0} {
  utl::error FLW 946 "The level has no placement region."
}
foreach region $regions {
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "Region [$region getName]: $joined cells joined, [llength [$group getInsts]] in all"
}
