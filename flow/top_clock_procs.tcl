proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Clock pins of the top's own registers and latches, without the SRAMs and
# partitions.
proc own_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# PARTITION INSERTION DELAY
# The clock tree delay inside a partition, as a timing view gives it
# (max_clock_tree_path of the rising edge), at the slew seen at the pin.
proc view_insertion {lib_file pin slew} {
  if {![info exists ::view_text($lib_file)]} {
    set file [open $lib_file]
    set ::view_text($lib_file) [read $file]
    close $file
  }
  set text $::view_text($lib_file)
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0} {
    utl::error FLW 973 "No max_clock_tree_path for pin $pin in $lib_file."
  }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]*)"\)} $text -> index
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Arrival at each partition's registers: the pin's arrival plus the view's
# insertion delay.
proc partition_arrivals {clock lib_file} {
  set arrivals {}
  foreach index {0 1 2 3} {
    set pin [get_pins u_ch$index/$clock]
    set insertion [view_insertion $lib_file $clock [get_property $pin slew_max_rise]]
    lappend arrivals [expr {[get_property $pin arrival_max_rise] + $insertion}]
  }
  return $arrivals
}


# A buffer of the delay cell ahead of a trunk buffer, at its place.
proc delay_ahead {inst name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_TRUNK_DELAY_CELL)]
  set input [$inst findITerm A]
  set net [$input getNet]
  set delay [odb::dbInst_create $block $master $name]
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $output
  $input connect $output
  global_connect
  return $delay
}

proc undo_delay {delay} {
  set block [ord::get_db_block]
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $delay
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Trunk cells and nets, kept by dont_touch from the tree builder and from
# repair, are freed while delay cells and SRAM branches are put in.
proc hold_trunk {hold} {
  set block [ord::get_db_block]
  set pattern {^((clk|ring_clk)_(root_buffer|trunk_.*|branch_.*|(eco_)?delay_.*|root)|sram_clock_(buffer_)?[0-9]+)$}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      if {$hold} {
        set_dont_touch [get_cells [$inst getName]]
      } else {
        unset_dont_touch [get_cells [$inst getName]]
      }
    }
  }
  foreach net [$block getNets] {
    if {[regexp $pattern [$net getName]]} {
      if {$hold} {
        set_dont_touch [get_nets [$net getName]]
      } else {
        unset_dont_touch [get_nets [$net getName]]
      }
    }
  }
}

# The first cell of the register side, or of the trunk, below the root.
proc branch_head {clock side} {
  set block [ord::get_db_block]
  set root [$block findNet ${clock}_root]
  if {$side eq "trunk"} {
    set inst [$block findInst ${clock}_trunk_0]
  } else {
    set inst [[[$block findNet ${clock}_registers] getFirstOutput] getInst]
  }
  while {[[$inst findITerm A] getNet] ne $root} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}
