source $::env(FLOW_DIR)/eco_procs.tcl

read_routed_design
eco_report before

remove_fillers
set before [snapshot]
global_route -start_incremental

repair_slew_and_timing

# SRAM INPUTS
# The SRAMs' inputs allow 0.6 ns of slew at the slow corner and 0.38 ns at
# the fast one, and sign-off read a 310 um write data net at 0.81 ns where
# this timer read 0.56 ns. An input whose driver stands over
# SRAM_INPUT_REACH_UM away, or whose slew here passes SRAM_INPUT_SLEW_NS,
# gets a buffer beside its pin, clear of the halo.
proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(($::env(SRAM_CLOCK_HALO_UM) + 2) * $dbu)}]
set sram_inputs 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    set driver [net_driver_pin [$iterm getNet]]
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    set pin [get_pins [list [$macro getName]/[[$iterm getMTerm] getName]]]
    set slew [get_property $pin slew_max]
    if {$reach <= $::env(SRAM_INPUT_REACH_UM) && ($slew eq "" || $slew <= $::env(SRAM_INPUT_SLEW_NS))} continue
    set y [expr {$y < $middle ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
    insert_buffer -buffer_cell $::env(SRAM_INPUT_BUFFER) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_input -net_name sram_input_net
    puts [format "ECO SRAM input %s, driver %.0f um away, %.3f ns, gets a buffer" [get_full_name $pin] $reach $slew]
    incr sram_inputs
  }
}
puts "ECO SRAM inputs buffered: $sram_inputs"

source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports $::env(PORT_BUFFER_CELL)

legalize_new_cells $before
route_touched_nets $before

fill_and_write
eco_report after
