set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

source $::env(FLOW_DIR)/top_clock_procs.tcl

# REGISTER SIDE
# The register branch and the tree below it: every buffer whose output can
# feed another branch, with fewer loads than the fanout limit.
proc register_side {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *_trunk_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} continue
    if {[input_loads [$output getNet]] < $::env(CTS_CLUSTER_SIZE)} {
      lappend drivers $output
    }
    lappend drivers {*}[register_side [$output getNet]]
  }
  return $drivers
}

# Hangs an input pin on the register side's driver that brings a figure,
# measured in place with its wire, nearest to a target. The twenty drivers
# whose own arrival plus an offset comes nearest are tried.
proc best_feed {input clock offset target measure} {
  set ranked {}
  foreach driver [register_side [[ord::get_db_block] findNet ${clock}_root]] {
    set arrival [rise_arrival [iterm_name $driver]]
    lappend ranked [list [expr {abs($arrival + $offset - $target)}] $driver]
  }
  if {[llength $ranked] == 0} {
    utl::error FLW 975 "No branch of the $clock register side has room for [iterm_name $input]."
  }
  set best ""
  foreach item [lrange [lsort -real -index 0 $ranked] 0 19] {
    set driver [lindex $item 1]
    $input connect [$driver getNet]
    estimate_parasitics -placement
    set value [{*}$measure]
    set error [expr {abs($value - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $driver
      set best_error $error
      set best_value $value
    }
    $input disconnect
  }
  $input connect [$best getNet]
  return [list $best $best_value]
}

# Arrivals are compared without the derates until the constraints are read
# again, because the view's insertion delay has none.
unset_timing_derate

# BALANCE WITH THE PARTITIONS
# Delay cells go at the head of the register side while the top's registers
# are early, or at the head of the trunk while they are late, until the two
# means come no closer. Both heads sit beside the root buffer, so that the
# whole register side moves as one.
set ::delay_cells 0
proc balance {clock} {
  set block [ord::get_db_block]
  set branch_start [$block findInst ${clock}_branch_0]
  set trunk_start [$block findInst ${clock}_trunk_0]
  set last ""
  set last_gap 0
  for {set added 0} {$added < $::env(TOP_TRUNK_DELAY_LIMIT)} {incr added} {
    estimate_parasitics -placement
    set gap [expr {[mean [partition_arrivals $clock $::env(TOP_PARTITION_SLOW_LIB)]] - [mean [own_arrivals $clock]]}]
    if {$last ne "" && abs($gap) >= abs($last_gap)} {
      undo_delay $last
      incr ::delay_cells -1
      incr added -1
      break
    }
    set name ${clock}_delay_$::delay_cells
    incr ::delay_cells
    if {$gap > 0} {
      set last [delay_ahead $branch_start $name]
      set branch_start $last
    } else {
      set last [delay_ahead $trunk_start $name]
      set trunk_start $last
    }
    set last_gap $gap
  }
  estimate_parasitics -placement
  return $added
}

hold_trunk 0
foreach clock {clk ring_clk} {
  set added [balance $clock]
  set partitions [lsort -real [partition_arrivals $clock $::env(TOP_PARTITION_SLOW_LIB)]]
  set own [own_arrivals $clock]
  puts [format "Clock trunk %s: %d delay cells, partitions' registers at %.3f to %.3f ns (insertion %.3f ns in the view), %d of the top's own at %.3f ns on average, %.3f to %.3f ns" \
    $clock $added [lindex $partitions 0] [lindex $partitions end] \
    [view_insertion $::env(TOP_PARTITION_SLOW_LIB) $clock 0] \
    [llength $own] [mean $own] [lindex $own 0] [lindex $own end]]
}

# SRAM CLOCK BRANCHES
# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# register side about SRAM_CLOCK_EARLY_NS ahead of the registers' mean.
set early $::env(SRAM_CLOCK_EARLY_NS)
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set target [expr {[mean [own_arrivals clk]] - $early}]
puts [format "SRAM clocks: registers of clk at %.3f ns on average, SRAMs aimed at %.3f ns" [mean [own_arrivals clk]] $target]

set macros {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name ne "clk"} {
    utl::error FLW 974 "$inst_name/$pin_name was on $net_name, not on the clk port."
  }
  dict lappend macros $inst_name $pin_name
}

set index 0
dict for {inst_name pin_names} $macros {
  set macro [$block findInst $inst_name]
  set box [$macro getBBox]

  # Beside the pins, clear of the macro's keep-out.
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
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $clearance}]
  } else {
    set x [expr {[$box xMax] + $clearance}]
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
  lassign [best_feed [$buffer findITerm A] clk 0.15 $target [list rise_arrival $probe]] driver arrival
  puts [format "SRAM clocks: %s from %s at %.3f ns" $inst_name [iterm_name $driver] $arrival]
  incr index
}
hold_trunk 1
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS
# The constraints place port delays around the registers' mean clock arrival,
# which exists only once the tree is built. They are read again here, and
# timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports $::env(PORT_BUFFER_CELL)
detailed_placement
check_placement -verbose

unset_timing_derate
foreach clock {clk ring_clk} {
  set own [own_arrivals $clock]
  set partitions [lsort -real [partition_arrivals $clock $::env(TOP_PARTITION_SLOW_LIB)]]
  puts [format "Clock trunk %s after repair: partitions' registers at %.3f to %.3f ns, the top's own at %.3f ns on average, %.3f to %.3f ns" \
    $clock [lindex $partitions 0] [lindex $partitions end] [mean $own] [lindex $own 0] [lindex $own end]]
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  puts [format "SRAM clocks: %s/%s at %.3f ns after repair" $inst_name $pin_name [rise_arrival $inst_name/$pin_name]]
}
read_sdc $::env(FLOW_SDC)
