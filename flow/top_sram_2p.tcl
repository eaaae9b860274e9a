# LANES
# Lane n holds ret_data bits 32n+31 to 32n, so lanes 3 and 2 stand west of
# lanes 1 and 0.
set lanes {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_buffer.u_lane$index.u_macro]
  if {$inst eq "NULL"} {
    utl::error FLW 986 "The return buffer SRAM u_buffer.u_lane$index.u_macro is missing."
  }
  lappend lanes $inst
}
lassign $lanes lane0 lane1 lane2 lane3
set sram [$lane0 getMaster]
set sram_long [$sram getWidth]
set sram_short [$sram getHeight]
set sram_channel [expr {round($::env(TOP_SRAM_CHANNEL_UM) * $dbu)}]
set halo [expr {round($::env(TOP_SRAM_HALO_UM) * $dbu)}]
set bottom [expr {[snap_up $south $row_height] + $gap}]

if {$::env(TOP_SRAM_ARRANGEMENT) eq "turned"} {
  # TURNED
  # Two on each side of the centre column. The inner ones face the column,
  # the outer ones a channel against the inner one's back.
  set x2 [snap_down [expr {$centre - $column / 2 - $sram_short}] $site_width]
  set x3 [snap_down [expr {$x2 - $sram_channel - $sram_short}] $site_width]
  set x1 [snap_up [expr {$centre + $column / 2}] $site_width]
  set x0 [snap_up [expr {$x1 + $sram_short + $sram_channel}] $site_width]
  place_fixed $lane3 $x3 $bottom R90
  place_fixed $lane2 $x2 $bottom R90
  place_fixed $lane1 $x1 $bottom R270
  place_fixed $lane0 $x0 $bottom R270
  set facing [list $lane3 east $lane2 east $lane1 west $lane0 west]

  # PIN COLUMNS ON THE METAL2 TRACKS
  # The SRAM's LEF leaves the 0.26 um behind each pin empty, but its GDS
  # carries the pin's lead on through it. On the site grid the west macros'
  # pin centres lie 0.04 um east of a Metal2 track, so the router's access
  # stubs ended 0.01 um past the pins, and some came within 0.19 um of the
  # next lead (M2.b in the merged GDS, which the router cannot see). These two
  # macros move west until a track runs through their pin centres. The east
  # macros' pin edges lie on a track, and their stubs end 0.16 um short of
  # the leads.
  set metal2_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
  set track_xs [$metal2_tracks getGridX]
  set track_origin [lindex $track_xs 0]
  set track_pitch [expr {[lindex $track_xs 1] - $track_origin}]
  foreach inst [list $lane3 $lane2] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set shift [expr {($pin_x - $track_origin) % $track_pitch}]
    $inst setPlacementStatus PLACED
    place_fixed $inst [expr {[[$inst getBBox] xMin] - $shift}] $bottom R90
    puts [format "Pin column of %s at x = %.3f um, %.3f um west of its site-grid place" \
      [$inst getName] [um [expr {$pin_x - $shift}]] [um $shift]]
  }
} elseif {$::env(TOP_SRAM_ARRANGEMENT) eq "upright"} {
  # UPRIGHT
  # Stacked in two pairs across the spine's middle, lanes 0 and 1 to the
  # south. In each pair the lower one (MX) faces north and the upper one
  # (R0) south, across a channel for their capture registers and collars.
  # The spine's lanes beside them carry every net that must pass.
  set x [snap_down [expr {$centre - $sram_long / 2}] $site_width]
  set y $bottom
  set facing {}
  foreach {lower upper} [list $lane0 $lane1 $lane2 $lane3] {
    place_fixed $lower $x $y MX
    set y [expr {[snap_up [expr {$y + $sram_short + $sram_channel}] $row_height] + $gap}]
    place_fixed $upper $x $y R0
    set y [expr {[snap_up [expr {$y + $sram_short + 2 * $halo}] $row_height] + $gap}]
    lappend facing $lower north $upper south
  }
} else {
  utl::error FLW 987 "TOP_SRAM_ARRANGEMENT is $::env(TOP_SRAM_ARRANGEMENT), not turned or upright."
}

# Every SRAM and its keep-out must lie inside the spine.
set core_box [$block getCoreArea]
foreach {inst side} $facing {
  expect_facing $inst $side
  report_macro $inst
  set box [$inst getBBox]
  if {[$box xMin] - $halo < $spine_west || [$box xMax] + $halo > $spine_east || [$box yMax] + $halo > [$core_box yMax]} {
    utl::error FLW 988 "[$inst getName] and its keep-out do not fit in the spine."
  }
}
set buffer_srams $lanes
