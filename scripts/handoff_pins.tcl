proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "HANDOFF PINS: FAIL (setting $name is not given)"
    exit 2
  }
  return [string trim $::env($name)]
}

set level      [setting HANDOFF_LEVEL]
set lefs       [setting HANDOFF_LEFS]
set def        [setting HANDOFF_DEF]
set order_file [setting HANDOFF_PIN_ORDER]
set table      [setting HANDOFF_TABLE]
set tolerance  0.005 ;# um

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "HANDOFF PINS $::level: $text"
}

proc stop {text} {
  puts "HANDOFF PINS $::level: FAIL ($text)"
  exit 1
}

foreach file [concat $lefs [list $def $order_file]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

# PIN ORDER FILE
# One line a pin, as the pin scripts write it: edge, index, port, x in um, layer.
set listed {}
set channel [open $order_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(north|south|east|west) (\d+) (\S+) (-?[0-9.]+) (\S+)$} $line -> edge index name x layer]} {
    fault "[file tail $order_file] line $number is not understood: $line"
    continue
  }
  if {[dict exists $listed $name]} {
    fault "[file tail $order_file] lists $name twice"
  }
  dict set listed $name [list $edge $index $x $layer]
}
close $channel
if {![dict size $listed]} {
  stop "[file tail $order_file] lists no pin"
}

# LAYOUT
foreach lef $lefs {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# A pin on the die's lower edge is on the south edge, and so on. A pin that
# touches no edge is a fault of its own.
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [join [lsort -unique $layers] /]
  if {$layers eq ""} {
    fault "port $name has no pin in [file tail $def]"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    fault "port $name at ([um $x], [um $y]) is on no edge of the die"
    continue
  }
  dict set placed $name [list $edge [um $x] [um $y] $layers]
}

# AGREEMENT
dict for {name pin} $listed {
  if {![dict exists $placed $name]} {
    fault "[file tail $order_file] lists $name, which [file tail $def] has no pin for"
    continue
  }
  lassign $pin edge index x layer
  lassign [dict get $placed $name] placed_edge placed_x placed_y placed_layer
  if {$edge ne $placed_edge || abs($x - $placed_x) > $tolerance || $layer ne $placed_layer} {
    fault "$name is at $x on $edge $layer in [file tail $order_file], at $placed_x on $placed_edge $placed_layer in [file tail $def]"
  }
}
dict for {name pin} $placed {
  if {![dict exists $listed $name]} {
    fault "[file tail $def] has pin $name, which [file tail $order_file] leaves out"
  }
}

# The indices of each edge must run west to east (south to north on the
# side edges), which is the order the table is written in.
set edges {south north west east}
set rows {}
foreach edge $edges {
  set on_edge {}
  dict for {name pin} $placed {
    lassign $pin placed_edge x y layer
    if {$placed_edge ne $edge} continue
    lappend on_edge [list $name $x $y $layer [expr {$edge in {south north} ? $x : $y}]]
  }
  set index 0
  foreach pin [lsort -real -index 4 $on_edge] {
    lassign $pin name x y layer
    if {[dict exists $listed $name] && [lindex [dict get $listed $name] 1] != $index} {
      fault "$name is number [lindex [dict get $listed $name] 1] on the $edge edge in [file tail $order_file], number $index in [file tail $def]"
    }
    lappend rows [list $edge $index $name $x $y $layer]
    incr index
  }
}

if {[llength $faults]} {
  stop "[llength $faults] differences between [file tail $order_file] and [file tail $def]"
}

# TABLE
set channel [open $table w]
puts $channel "# $level pins, read from the final DEF and equal to the pin scripts' order"
foreach line [split [setting HANDOFF_HEADER] \n] {
  puts $channel "# $line"
}
puts $channel [format "# Die from (%s, %s) to (%s, %s) um. x and y are the centre of each pin in um." \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $channel "# Each edge runs west to east, or south to north on the west and east edges."
puts $channel [format "%-6s %5s  %-24s %10s %10s  %s" edge index port x_um y_um layer]
foreach row $rows {
  puts $channel [format "%-6s %5d  %-24s %10s %10s  %s" {*}$row]
}
close $channel

set counts [lmap edge $edges {
  set count [llength [lsearch -all -index 0 $rows $edge]]
  if {!$count} continue
  list $edge $count
}]
puts "HANDOFF PINS $level: PASS ([llength $rows] pins, [join [lmap pair $counts {join $pair " "}] ", "])"
exit 0
