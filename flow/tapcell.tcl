# KEEP-OUTS
# Rows inside the halo of a macro are removed, and so is any piece of row
# narrower than the least width that may stand beside a macro.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(MACRO_ROW_MIN_UM)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set narrowest ""
foreach row [$block getRows] {
  set width [expr {double([[$row getBBox] dx]) / $dbu}]
  if {$narrowest eq "" || $width < $narrowest} {
    set narrowest $width
  }
}
puts [format "Rows after cutting: %d, narrowest %.2f um" [llength [$block getRows]] $narrowest]
