# SRAM CLOCK BRANCHES
# Each SRAM gets a buffer of its own beside its clock pins. The buffer's input
# goes to the branch of the register tree whose arrival, tried in place, comes
# nearest to the registers' mean arrival less SRAM_CLOCK_EARLY_NS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early $::env(SRAM_CLOCK_EARLY_NS)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set max_fanout $::env(CTS_CLUSTER_SIZE)

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Buffers and inverters of the tree between the clock port and the first
# clock gate, with the clock's polarity at their outputs (1 for inverted).
proc tree_drivers {net inverted} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
      set polarity $inverted
      set output [$inst findITerm X]
    } elseif {[string match sg13g2_inv_* $cell]} {
      set polarity [expr {!$inverted}]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} continue
    lappend drivers [list $output $polarity]
    lappend drivers {*}[tree_drivers [$output getNet] $polarity]
  }
  return $drivers
}

set register_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$mean - $early}]
puts [format "SRAM clocks: registers of clk at %.3f ns on average, SRAMs aimed at %.3f ns" $mean $target]

# Only branches that carry the clock the right way up.
set candidates {}
foreach entry [tree_drivers [[$block findBTerm clk] getNet] 0] {
  lassign $entry driver inverted
  if {!$inverted && [input_loads [$driver getNet]] < $max_fanout} {
    lappend candidates [list [rise_arrival [iterm_name $driver]] $driver]
  }
}

set macros {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name ne [[[$block findBTerm clk] getNet] getName]} {
    utl::error FLW 932 "$inst_name/$pin_name was on $net_name, not on the clk port."
  }
  dict lappend macros $inst_name $pin_name
}

set index 0
dict for {inst_name pin_names} $macros {
  set macro [$block findInst $inst_name]
  set box [$macro getBBox]

  # Beside the pins, clear of the macro's halo.
  set x 0
  set y 0
  foreach pin_name $pin_names {
    set pin_box [[$macro findITerm $pin_name] getBBox]
    incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pin_names]}]
  set y [expr {$y / [llength $pin_names]}]
  set clearance [expr {round(($::env(SRAM_CLOCK_HALO_UM) + 2) * $dbu)}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $clearance}]
  } else {
    set y [expr {[$box yMax] + $clearance}]
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "sram_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $branch
  }
  global_connect
  set probe "$inst_name/[lindex $pin_names 0]"

  # The twenty branches nearest in arrival are tried in place, wire included.
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate arrival driver
    if {[input_loads [$driver getNet]] >= $max_fanout} continue
    lappend ranked [list [expr {abs($arrival + 0.15 - $target)}] $driver]
  }
  if {[llength $ranked] == 0} {
    utl::error FLW 933 "No branch of the clk tree has room for the clock of $inst_name."
  }
  set best ""
  set best_error 0
  foreach item [lrange [lsort -real -index 0 $ranked] 0 19] {
    set driver [lindex $item 1]
    set feed [$buffer findITerm A]
    $feed connect [$driver getNet]
    estimate_parasitics -placement
    set arrival [rise_arrival $probe]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $driver
      set best_error $error
      set best_arrival $arrival
    }
    $feed disconnect
  }
  [$buffer findITerm A] connect [$best getNet]
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "SRAM clocks: %s from %s at %.3f ns" $inst_name [iterm_name $best] $best_arrival]
  incr index
}
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS
# The constraints place port delays around the registers' mean clock arrival,
# which exists only once the tree is built. They are read again here, and
# timing is repaired against them, which the flow's own step would do before.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports $::env(PORT_BUFFER_CELL)
detailed_placement
check_placement -verbose

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  puts [format "SRAM clocks: %s/%s at %.3f ns after repair" $inst_name $pin_name [rise_arrival $inst_name/$pin_name]]
}
