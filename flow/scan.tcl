# FLOP TWINS
set ::scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc scan_twin {master_name} {
  if {[dict exists $::scan_twins $master_name]} {
    return [dict get $::scan_twins $master_name]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] >= 0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "Port $name is missing from the netlist."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# Walks from a clock pin back through clock gates, buffers and inverters to a
# port. The domain is the port name, with a mark for an inverted clock.
proc clock_domain {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]/inverted" : [$bterm getName]}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [[[$driver getInst] getMaster] getName]
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp_* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return "net:[[$iterm getNet] getName]"
}

# SYNCHRONIZER FIRST STAGES
# A flop is taken as a first stage if the logic before its data pin reads a
# flop of another domain, if its data is constant and its reset comes from a
# port (the first stage of a reset synchronizer), or if its data comes
# straight from a port that also clears flops (a reset pin sampled at a clock
# edge). Data registers that capture held values from the other domain are
# caught as well, which only keeps them off the ends of the chains too.
proc input_port_of {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $cell]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc driven_by_port {net} {
  return [expr {[input_port_of $net] ne ""}]
}

# Whether a port's net, through buffers, reaches a flop's reset pin.
proc clears_flops {bterm} {
  set queue [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[[$load getMTerm] getName] eq "RESET_B"} {
          return 1
        }
        set cell [[[$load getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
          set output [[$load getInst] findITerm X]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set queue $next
  }
  return 0
}

proc fanin_domains {net domain_of} {
  set domains {}
  set queue [list $net]
  set visited {}
  while {[llength $queue] && [dict size $visited] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[dict exists $domain_of [$source getName]]} {
      dict set domains [dict get $domain_of [$source getName]] 1
      continue
    }
    if {[[$source getMaster] isBlock] || [[$source getMaster] isSequential]} continue
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [dict keys $domains]
}

# The flop whose D pin a first stage's Q drives, or none.
proc second_stage {inst} {
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [$load getInst] ne $inst} {
      return [$load getInst]
    }
  }
  return ""
}

proc follow_second_stages {group first_stages} {
  set moved {}
  foreach flop $group {
    if {[dict exists $first_stages [$flop getName]]} {
      set second [second_stage $flop]
      if {$second ne "" && [lsearch -exact $group $second] >= 0} {
        dict set moved [$second getName] $flop
      }
    }
  }
  set placed {}
  foreach flop $group {
    set name [$flop getName]
    if {[dict exists $first_stages $name] && [lsearch -exact [dict values $moved] $flop] >= 0} continue
    if {[dict exists $moved $name]} {
      lappend placed [dict get $moved $name]
    }
    lappend placed $flop
  }
  return $placed
}

proc is_first_stage {inst domain_of} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set own [dict get $domain_of [$inst getName]]
  foreach domain [fanin_domains $data $domain_of] {
    if {$domain ne $own} {
      return 1
    }
  }
  set driver [net_driver $data]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set reset [$inst findITerm RESET_B]
    return [expr {$reset ne "NULL" && [driven_by_port [$reset getNet]]}]
  }
  set port [input_port_of $data]
  return [expr {$port ne "" && [clears_flops $port]}]
}

# SWAP
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "Scan swap: $swapped flops replaced by their scan twins"
  if {$swapped == 0} {
    utl::error FLW 902 "No flop was swapped for a scan flop."
  }
}

# STITCH
# Flops are ordered along a serpentine of vertical strips, which keeps
# neighbours close, and cut into chains of equal length. Inside a chain the
# flops are grouped by clock domain, and every change of domain passes a
# lockup latch.
proc serpentine_order {flops strip_width} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set strip [expr {int($x / $strip_width)}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_data_net {block flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Nets take names of their own: a netlist may not give a wire and an
# instance the same name.
proc add_lockup_latch {block launch next_name index} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] "scan_lockup_$index"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$index"]
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$index"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect [scan_data_net $block $launch]
  set out [odb::dbNet_create $block "scan_lockup_out_$index"]
  [$latch findITerm Q] connect $out
  lassign [$launch getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $out
}

proc remove_dangling_drivers {block net} {
  # Removes the tie cells and buffers that drove a scan output before it was
  # stitched, once nothing reads them.
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {incr loads}
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq ""} return
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $cell] && ![string match sg13g2_buf_* $cell]} return
    set upstream "NULL"
    if {[string match sg13g2_buf_* $cell]} {
      set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_count $::env(SCAN_CHAIN_COUNT)

  set flops {}
  set domain_of {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      dict set domain_of [$inst getName] [clock_domain [$inst findITerm CLK]]
    }
  }
  set first_stages {}
  foreach flop $flops {
    if {[is_first_stage $flop $domain_of]} {
      dict set first_stages [$flop getName] 1
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    utl::error FLW 903 "Only $total scan flops for $chain_count chains."
  }

  # The domain with the most flops times the scan ports.
  set counts {}
  dict for {name domain} $domain_of {
    dict incr counts $domain
  }
  set port_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]

  set die [$block getDieArea]
  set strip_width [expr {[$die dx] / (2 * $chain_count)}]
  set ordered [serpentine_order $flops $strip_width]

  set file [open $::env(SCAN_CHAIN_FILE) w]
  set lockups 0
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # Group by domain. The ports' domain opens and closes the chain, and the
    # others sit between its two halves.
    set groups {}
    foreach flop $members {
      dict lappend groups [dict get $domain_of [$flop getName]] $flop
    }
    # A synchronizer's first stage goes straight before the flop that its Q
    # drives, so that its Q feeds that one flop and nothing else, in shift
    # too.
    dict for {domain group} $groups {
      dict set groups $domain [follow_second_stages $group $first_stages]
    }
    set main {}
    if {[dict exists $groups $port_domain]} {
      set main [dict get $groups $port_domain]
    }
    set half [expr {[llength $main] / 2}]
    set sequence [lrange $main 0 [expr {$half - 1}]]
    dict for {domain group} $groups {
      if {$domain ne $port_domain} {
        lappend sequence {*}$group
      }
    }
    lappend sequence {*}[lrange $main $half end]
    set last [expr {[llength $sequence] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![dict exists $first_stages [[lindex $sequence $i] getName]]} break
    }
    if {$i < 0} {
      utl::error FLW 904 "Scan chain $chain holds only synchronizer first stages."
    }
    if {$i != $last} {
      set keeper [lindex $sequence $i]
      set sequence [lreplace $sequence $i $i]
      lappend sequence $keeper
    }

    # Wire the chain from scan_in to scan_out.
    set data [port_net $block "scan_in\[$chain\]"]
    set previous ""
    puts $file "chain $chain length [llength $sequence]"
    foreach flop $sequence {
      if {$previous ne "" && [dict get $domain_of [$previous getName]] ne [dict get $domain_of [$flop getName]]} {
        set data [add_lockup_latch $block $previous [$flop getName] $lockups]
        puts $file "  lockup scan_lockup_$lockups"
        incr lockups
      }
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      $scan_input connect $data
      puts $file "  [dict get $domain_of [$flop getName]] [string map {\\ {}} [$flop getName]]"
      set data [scan_data_net $block $flop]
      set previous $flop
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $data
    if {$old_net ne "NULL"} {
      remove_dangling_drivers $block $old_net
    }
    puts "Scan chain $chain: [llength $sequence] flops, ends on [$previous getName]"
  }
  close $file

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts [format "Scan: %d flops in %d chains of %d to %d, %d lockup latches, %d flops kept off the chain ends" \
    $total $chain_count $shortest $longest $lockups [dict size $first_stages]]
}
