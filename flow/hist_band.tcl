# HISTOGRAM BAND
# Both banks' pins face the band between the two histogram macros, where
# their read data registers stand. The flow's macro placement blocks every
# narrow channel between macros for the global placer, with soft blockages of
# zero density, and this band is one of them. The placer then set the
# increment logic of both banks about 400 um south of the band, below the
# table, and the read data crossed that distance twice on its way to B_DIN.
# The blockages that lie in the band are removed, since the band exists for
# that logic; those over the macros' halos stay.
set block [ord::get_db_block]

set rise_macro [$block findInst u_hist_rise.u_ram.u_macro]
set fall_macro [$block findInst u_hist_fall.u_ram.u_macro]
if {$rise_macro eq "NULL" || $fall_macro eq "NULL"} {
  utl::error FLW 949 "The histogram macros are missing."
}
set band_south [[$fall_macro getBBox] yMax]
set band_north [[$rise_macro getBBox] yMin]
set band_east [expr {max([[$rise_macro getBBox] xMax], [[$fall_macro getBBox] xMax])}]

set cleared 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMin] >= $band_south && [$box yMax] <= $band_north && [$box xMin] < $band_east} {
    odb::dbBlockage_destroy $blockage
    incr cleared
  }
}
if {$cleared == 0} {
  utl::error FLW 950 "No soft blockage found in the band between the histogram macros."
}
puts "Histogram band: $cleared soft blockages removed"
