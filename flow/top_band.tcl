set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc bus_bits {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# BAND ROWS
set band_top [expr {[$core yMin] + $::env(TOP_BAND_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $band_top} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
if {[llength $rows] == 0} {
  utl::error FLW 961 "No rows in the south band."
}
set site_width [[[lindex $rows 0] getSite] getWidth]

set buffer_master [$db findMaster $::env(TOP_BAND_BUFFER)]
set diode_master [$db findMaster $::env(TOP_BAND_DIODE)]
set pair_width [expr {[$buffer_master getWidth] + [$diode_master getWidth]}]

# BUFFERS AND DIODES
# Every south channel port gets a buffer of its own, and the net that touches
# the partition pin gets an antenna diode, because the partition's abstract
# carries no antenna figures. Each pair sits in the band right below its
# partition pin, in the row where it lands closest, and is fixed there.
set row_free {}
set row_pairs {}
foreach row $rows {
  lappend row_free [[$row getBBox] xMin]
  lappend row_pairs {}
}
set buffers 0
set worst_offset 0
foreach index {0 1 2 3} {
  set inst [$block findInst u_ch$index]
  set ports [concat [bus_bits ch${index}_sample 127 0] [bus_bits ch${index}_vector 15 0] \
    [bus_bits ch${index}_fail 3 0]]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        set pin $iterm
      }
    }
    if {$pin eq "" || [llength [$net getITerms]] != 1} {
      utl::error FLW 962 "Port $port does not go straight to [$inst getName]."
    }
    set name [string map {[ _ ] {}} $port]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(TOP_BAND_BUFFER) \
      -buffer_name band_buf_$name -net_name band_$name]
    set buffer [$block findInst [get_full_name $buffer]]
    set partition_net [$pin getNet]

    set diode [odb::dbInst_create $block $diode_master band_diode_$name]
    [$diode findITerm A] connect $partition_net

    set box [$pin getBBox]
    set target [expr {([$box xMin] + [$box xMax]) / 2 - [$buffer_master getWidth] / 2}]
    set best ""
    foreach row $rows free $row_free position [lsearch -all $rows *] {
      set x [expr {max($free, int(floor(double($target) / $site_width)) * $site_width)}]
      if {$x + $pair_width > [[$row getBBox] xMax]} continue
      if {$best eq "" || abs($x - $target) < abs([lindex $best 1] - $target)} {
        set best [list $position $x $row]
      }
    }
    if {$best eq ""} {
      utl::error FLW 963 "No room in the band for the buffer of $port."
    }
    lassign $best position x row
    set y [[$row getBBox] yMin]
    foreach cell [list $buffer $diode] offset [list 0 [$buffer_master getWidth]] {
      $cell setOrient [$row getOrient]
      $cell setLocation [expr {$x + $offset}] $y
      $cell setPlacementStatus FIRM
      $cell setDoNotTouch 1
    }
    $net setDoNotTouch 1
    $partition_net setDoNotTouch 1
    lset row_free $position [expr {$x + $pair_width}]
    lset row_pairs $position [concat [lindex $row_pairs $position] [list $x [expr {$x + $pair_width}]]]
    set worst_offset [expr {max($worst_offset, abs($x - $target))}]
    incr buffers
  }
}
global_connect

# KEEP-OUT
# The band under the partitions and channels holds only these pairs, so hard
# blockages cover every stretch of its rows between them. Under the spine it
# stays open for the output stage and the return stream's port buffers.
set west [[$block findInst u_ch1] getBBox]
set east [[$block findInst u_ch2] getBBox]
set blockages 0
foreach row $rows pairs $row_pairs {
  set box [$row getBBox]
  foreach {span_min span_max} [list [$box xMin] [$west xMax] [$east xMin] [$box xMax]] {
    set free $span_min
    foreach {pair_min pair_max} [concat $pairs [list $span_max $span_max]] {
      if {$pair_max <= $span_min || $pair_min >= $span_max + 1} continue
      if {$pair_min > $free} {
        odb::dbBlockage_create $block $free [$box yMin] [expr {min($pair_min, $span_max)}] [$box yMax]
        incr blockages
      }
      set free [expr {max($free, $pair_max)}]
    }
  }
}

puts [format "Band: %d buffers and %d diodes in %d rows, at most %.2f um beside their partition pins, %d blockages" \
  $buffers $buffers [llength $rows] [expr {double($worst_offset) / $dbu}] $blockages]
