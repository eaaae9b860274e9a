set block [ord::get_db_block]

source $::env(FLOW_DIR)/top_clock_procs.tcl
source $::env(FLOW_DIR)/post_cts_procs.tcl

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
      # The undone cell leaves the register side's list too, or the balance
      # after the SRAM branches would look for a cell that is gone.
      set undone [$last getName]
      undo_delay $last
      if {[info exists ::register_delays($clock)]} {
        set ::register_delays($clock) [lsearch -all -inline -not -exact $::register_delays($clock) $undone]
      }
      incr ::delay_cells -1
      incr added -1
      break
    }
    set name ${clock}_delay_$::delay_cells
    incr ::delay_cells
    if {$gap > 0} {
      set last [delay_ahead $branch_start $name]
      set branch_start $last
      lappend ::register_delays($clock) $name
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
# register side about its class's SRAM_CLOCK_EARLY_NS ahead of the registers'
# mean.
puts [format "SRAM clocks: registers of clk at %.3f ns on average" [mean [own_arrivals clk]]]

# Branches of the register side, other SRAMs' own buffers aside. The
# parasitics are estimated again before each aim, because a tried branch
# leaves its own estimate behind and moved the registers' mean by 0.3 ns.
proc sram_feed_candidates {} {
  set candidates {}
  foreach driver [register_side [[ord::get_db_block] findNet clk_root]] {
    if {[string match sram_clock_buffer_* [[$driver getInst] getName]]} continue
    lappend candidates [list [rise_arrival [iterm_name $driver]] $driver]
  }
  return $candidates
}

# Buffers left or right of turned SRAMs, above or below upright ones
set index 0
dict for {inst_name pin_names} [sram_clock_macros clk] {
  set macro [$block findInst $inst_name]
  set axis [expr {[$macro getOrient] in {R90 R270 MXR90 MYR90} ? "x" : "y"}]
  set buffer [sram_clock_buffer $macro $pin_names $index $axis]
  estimate_parasitics -placement
  set candidates [sram_feed_candidates]
  set target [expr {[mean [own_arrivals clk]] - [sram_class_value SRAM_CLOCK_EARLY_NS [sram_master $inst_name]]}]
  set probe "$inst_name/[lindex $pin_names 0]"
  lassign [best_feed [$buffer findITerm A] $candidates 0.15 $target [list rise_arrival $probe]] driver arrival
  puts [format "SRAM clocks: %s from %s at %.3f ns, aimed at %.3f ns" $inst_name [iterm_name $driver] $arrival $target]
  incr index
}
hold_trunk 1
estimate_parasitics -placement
detailed_placement

repair_port_budgets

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

# SRAM BRANCHES AGAIN
# Repair moves the top's own registers, and the SRAMs with them, so each SRAM
# buffer is fed again from the branch nearest its aim after repair.
hold_trunk 0
set index 0
dict for {inst_name pin_names} [sram_clock_macros clk] {
  set input [[$block findInst sram_clock_buffer_$index] findITerm A]
  $input disconnect
  estimate_parasitics -placement
  set candidates [sram_feed_candidates]
  set target [expr {[mean [own_arrivals clk]] - [sram_class_value SRAM_CLOCK_EARLY_NS [sram_master $inst_name]]}]
  set probe "$inst_name/[lindex $pin_names 0]"
  lassign [best_feed $input $candidates 0.15 $target [list rise_arrival $probe]] driver arrival
  puts [format "SRAM clocks: %s from %s at %.3f ns after repair, aimed at %.3f ns" $inst_name [iterm_name $driver] $arrival $target]
  incr index
}

# BALANCE AGAIN
# The SRAM buffers load the head of the register side through long wires, and
# the top's registers came out 0.35 to 0.6 ns after the partitions' in the
# 6.0 ns builds, which flat timing of the return stream's outputs could not
# afford. The register side's own delay cells come out again, newest first,
# until the two means lie within 0.05 ns. Delaying the partitions' trunk
# instead cost the partitions' ring to core paths their hold in shift, where
# both clock pins carry the scan clock.
set removed 0
while {[info exists ::register_delays(clk)] && [llength $::register_delays(clk)] > 0} {
  estimate_parasitics -placement
  set gap [expr {[mean [partition_arrivals clk $::env(TOP_PARTITION_SLOW_LIB)]] - [mean [own_arrivals clk]]}]
  if {$gap >= -0.05} break
  undo_delay [$block findInst [lindex $::register_delays(clk) end]]
  set ::register_delays(clk) [lrange $::register_delays(clk) 0 end-1]
  incr removed
}
estimate_parasitics -placement
set partitions [lsort -real [partition_arrivals clk $::env(TOP_PARTITION_SLOW_LIB)]]
set own [own_arrivals clk]
puts [format "Clock trunk clk balanced again: %d delay cells removed, partitions' registers at %.3f to %.3f ns, the top's own at %.3f ns on average" \
  $removed [lindex $partitions 0] [lindex $partitions end] [mean $own]]
hold_trunk 1
read_sdc $::env(FLOW_SDC)

# The window is checked on derated arrivals, as in the partition and sign-off.
check_sram_offsets [mean [own_arrivals clk]] 0.05
