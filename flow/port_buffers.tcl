# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic. Timing
# repair can take out the buffer that placement gave a port with few loads
# (ring_rst_n lost its own after the tree), and none can be put next to a
# register under dont_touch (a scan chain that starts or ends on an SRAM
# capture register). A port found bare gets a buffer of its own, wired here
# and kept by dont_touch. Antenna diodes on a port net do not count.
proc port_buffer_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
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
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$input} {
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

    # The port keeps the old net on the side of the pin; the logic moves to
    # the new one.
    set index [llength $added]
    set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
    set inner [odb::dbNet_create $block "port_buffer_net_$index"]
    if {$input} {
      foreach iterm $pins {
        # A register under dont_touch (an SRAM capture register that starts
        # a scan chain) lets go of its pin only while the hold is lifted.
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $inner
        $load setDoNotTouch $held
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }

    # Beside the pin, inside the core; legalized with the rest.
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend added [$bterm getName]
  }
  global_connect
  puts "Port buffers added: [llength $added] [join $added]"
  return $added
}
