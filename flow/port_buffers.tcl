# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic. Timing
# repair can take out the buffer that placement gave a port with few loads
# (ring_rst_n lost its own after the tree), so a port found bare gets one
# again, kept by dont_touch. Antenna diodes on a port net do not count.
proc port_buffer_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set bare [expr {[llength $pins] != 1 || ![port_buffer_cell [[lindex $pins 0] getInst]]}]
    } else {
      set bare 1
      foreach iterm $pins {
        if {[$iterm isOutputSignal] && [port_buffer_cell [$iterm getInst]]} {
          set bare 0
        }
      }
    }
    if {!$bare} continue
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    lappend added [$bterm getName]
  }
  puts "Port buffers added: [llength $added] [join $added]"
  return $added
}
