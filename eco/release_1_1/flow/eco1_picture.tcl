foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The window around the ECO's cells, which are highlighted among the
# released cells. Wires are hidden.
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset} {
  gui::set_display_controls $control visible false
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {$::env(PICTURE_MARGIN_UM) * $dbu}]
set box {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![string match buffer_fail_delay* [$inst getName]]} continue
  set bbox [$inst getBBox]
  if {$box eq ""} {
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
}
if {$box eq ""} {
  error "no ECO cell in $::env(PICTURE_DEF)"
}
lassign $box x0 y0 x1 y1
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
select -type Inst -name eco1_* -highlight 0
select -type Inst -name buffer_fail_delay* -highlight 0
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
