source $::env(FLOW_DIR)/route_layers.tcl

# SRAM EDGES
# The SRAMs draw wide Metal1 0.18 um inside their outline, and the router
# holds a wire only the plain spacing from their obstruction, where the deck
# asks 0.22 um next to a wide line (M1.e). A Metal1 blockage round each SRAM
# keeps wires that far off. Their pins are on Metal2, so access is not hurt.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set band [expr {round($::env(SRAM_METAL1_BAND_UM) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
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
