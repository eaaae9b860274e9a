source $::env(FLOW_DIR)/post_cts_procs.tcl

# SRAM CLOCK BRANCHES
# Each SRAM gets a buffer of its own beside its clock pins. The buffer's input
# goes to the branch of the register tree whose arrival, tried in place, comes
# nearest to the registers' mean arrival less its class's SRAM_CLOCK_EARLY_NS.
set block [ord::get_db_block]

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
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
puts [format "SRAM clocks: registers of clk at %.3f ns on average" $mean]

# Only branches that carry the clock the right way up, with their arrivals
# before any SRAM loads them.
set clock_net [[$block findBTerm clk] getNet]
set candidates {}
foreach entry [tree_drivers $clock_net 0] {
  lassign $entry driver inverted
  if {!$inverted && [input_loads [$driver getNet]] < $::env(CTS_CLUSTER_SIZE)} {
    lappend candidates [list [rise_arrival [iterm_name $driver]] $driver]
  }
}

# Buffers above or below the SRAMs
set index 0
dict for {inst_name pin_names} [sram_clock_macros [$clock_net getName]] {
  set buffer [sram_clock_buffer [$block findInst $inst_name] $pin_names $index y]
  set target [expr {$mean - [sram_class_value SRAM_CLOCK_EARLY_NS [sram_master $inst_name]]}]
  set probe "$inst_name/[lindex $pin_names 0]"
  lassign [best_feed [$buffer findITerm A] $candidates 0.15 $target [list rise_arrival $probe]] driver arrival
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "SRAM clocks: %s from %s at %.3f ns, aimed at %.3f ns" $inst_name [iterm_name $driver] $arrival $target]
  incr index
}
estimate_parasitics -placement
detailed_placement

repair_port_budgets

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  puts [format "SRAM clocks: %s/%s at %.3f ns after repair" $inst_name $pin_name [rise_arrival $inst_name/$pin_name]]
}

set register_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
check_sram_offsets [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}] 0.05
