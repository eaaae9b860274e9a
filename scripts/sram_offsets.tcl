proc fault {text} {
  puts "SRAM OFFSETS FAULT: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fault "setting $name is not given"
  }
  return [string trim $::env($name)]
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fault "input file $path is missing or empty"
  }
  return $path
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc pin_name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [sta::get_full_name $object]
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc bus_name {pin} {
  regsub {\[[0-9]+\]$} [get_property $pin name] {} base
  return $base
}

# PIN GROUPS
# Addresses, write data and masks of both ports share a row, and each enable
# has its own. BIST pins are rows of their own beside the functional ones.
proc pin_group {master base} {
  set bist [string match *_BIST_* $base]
  set bare [string map {_BIST_ _} $base]
  switch -glob -- $bare {
    *_CLK { return clock }
    *_DOUT { return "read data" }
    *_DLY - *_EN { return unchecked }
    *_ADDR { set label address }
    *_DIN { set label "write data" }
    *_BM { set label "bit mask" }
    *_MEN - *_WEN - *_REN { return $base }
    default { fault "pin $base of $master belongs to no pin group" }
  }
  return [expr {$bist ? "BIST $label" : $label}]
}

# An input without a path must be tied, held by the mode's case analysis, or
# have every check of that side switched off by such a constant (the
# functional pins in mbist, where A_MEN is held low).
proc untimed_state {pin side tied} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return [expr {[dict exists $tied [pin_name $pin]] ? "tied $value" : "held $value"}]
  }
  set role [expr {$side eq "max" ? "setup" : "hold"}]
  set conditions {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq $role} {
        lappend conditions [list [$edge is_disabled_constant] [$edge cond]]
      }
    }
    $edges finish
  }
  if {[llength $conditions] == 0 || 0 in [lmap condition $conditions { lindex $condition 0 }]} {
    fault "[pin_name $pin] has no $side path in $::env(OFFSETS_MODE) at $::env(OFFSETS_CORNER) and is not tied to a constant"
  }
  return "off, [join [lsort -unique [lmap condition $conditions { lindex $condition 1 }]] /] is 0"
}

# TIMING SESSION
# One mode and corner of one level, written as records to OFFSETS_TSV.
proc time_session {} {
  set level [setting OFFSETS_LEVEL]
  set mode [setting OFFSETS_MODE]
  set corner [setting OFFSETS_CORNER]
  set output [setting OFFSETS_TSV]
  set masters [setting OFFSETS_MASTERS]
  set register_cells [setting OFFSETS_REGISTER_CELLS]
  set period [setting SIGNOFF_CLK_NS]
  set libs [lmap lib [setting OFFSETS_LIBS] { input_file $lib }]
  set netlist [input_file [setting OFFSETS_NETLIST]]
  set spef [input_file [setting OFFSETS_SPEF]]
  set sdc [input_file [setting OFFSETS_SDC]]

  # DESIGN
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef

  # SRAM instances
  set instances {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] in $masters} {
      dict set instances [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  if {[dict size $instances] == 0} {
    fault "no instance of $masters in $netlist"
  }
  if {[info exists ::env(OFFSETS_INSTANCES)] && [string trim $::env(OFFSETS_INSTANCES)] ne ""} {
    set chosen {}
    foreach name $::env(OFFSETS_INSTANCES) {
      if {![dict exists $instances $name]} {
        fault "unknown SRAM instance $name in $level (found [dict keys $instances])"
      }
      dict set chosen $name [dict get $instances $name]
    }
    set instances $chosen
  }

  # Tie cells are seen before the constraints, so that a pin held only by
  # the mode's case analysis is told apart from a tied one.
  set tied {}
  dict for {name master} $instances {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        dict set tied [pin_name $pin] 1
      }
    }
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CLK_NS $period
  source $sdc

  set channel [open $output w]
  puts $channel [join [list session $level $mode $corner $period] \t]

  # REGISTERS' MEAN CLOCK ARRIVAL
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match $register_cells [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    fault "no register clock pin of clk on $register_cells cells"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $channel [join [list mean [format %.4f $mean] [llength $arrivals]] \t]

  # MACRO PINS
  dict for {name master} $instances {
    set groups {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      dict lappend groups [pin_group $master [bus_name $pin]] $pin
    }
    if {![dict exists $groups clock] || ![dict exists $groups "read data"]} {
      fault "$name has no clock or no read data pins"
    }

    foreach pin [dict get $groups clock] {
      puts $channel [join [list clock $name $master [get_property $pin name] [get_property $pin arrival_max_rise]] \t]
    }

    # Read data, with the worst path into each register it reaches. An
    # output that drives no load is left out.
    set read_pins {}
    foreach pin [dict get $groups "read data"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net]] == 0} {
        continue
      }
      if {[get_property $pin slack_max] eq "INF"} {
        fault "read data pin [pin_name $pin] drives a load but has no timing path"
      }
      lappend read_pins $pin
    }
    if {[llength $read_pins] == 0} {
      fault "$name drives no load from its read data"
    }
    foreach side {max min} {
      set worst [worst_end [sta::find_timing_paths -path_delay $side -through $read_pins -group_path_count 1000000 \
                              -endpoint_path_count 1]]
      if {$worst eq ""} {
        fault "no $side path from the read data of $name"
      }
      puts $channel [join [list path $name read "read data" $side [ns [$worst slack]] \
                             [pin_name [sta::get_property $worst startpoint]] [pin_name [$worst pin]]] \t]
    }

    # Inputs by pin group
    dict for {group pins} $groups {
      if {$group in {clock {read data}}} {
        continue
      }
      if {$group eq "unchecked"} {
        foreach pin $pins {
          if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
            fault "[pin_name $pin] has a timing check, but belongs to no pin group"
          }
        }
        continue
      }
      foreach side {max min} {
        set ends [sta::find_timing_paths -path_delay $side -to $pins -group_path_count 1000000 \
                    -endpoint_path_count 1]
        set timed {}
        foreach end $ends {
          dict set timed [pin_name [$end pin]] 1
        }
        set worst [worst_end $ends]
        set states {}
        foreach pin $pins {
          if {![dict exists $timed [pin_name $pin]]} {
            dict set states [untimed_state $pin $side $tied] 1
          }
        }
        if {$worst eq ""} {
          puts $channel [join [list constant $name input $group $side [join [dict keys $states] ", "]] \t]
        } else {
          puts $channel [join [list path $name input $group $side [ns [$worst slack]] [pin_name [$worst pin]] \
                                 [pin_name [sta::get_property $worst startpoint]]] \t]
        }
      }
    }
  }
  puts $channel end
  close $channel
  puts [format "SRAM OFFSETS %s %s %s: %d instances, registers' mean %.4f ns, in %s" \
          $level $mode $corner [dict size $instances] $mean $output]
}

# SUMMARY
# Reads every session's records back and derives each macro's window.
proc read_records {file} {
  if {![file isfile $file]} {
    fault "no session output $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set shapes {
    session {5 {}} mean {3 {1}} clock {5 {4}} path {8 {5}} constant {6 {}} end {1 {}}
  }
  set records {}
  set number 0
  foreach line $lines {
    incr number
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {![dict exists $shapes $kind] || [llength $fields] != [lindex [dict get $shapes $kind] 0]} {
      fault "unparsed line $number of $file: $line"
    }
    foreach index [lindex [dict get $shapes $kind] 1] {
      if {![string is double -strict [lindex $fields $index]]} {
        fault "unparsed number on line $number of $file: $line"
      }
    }
    lappend records $fields
  }
  if {[lindex $records end] ne "end" || [lindex $records 0 0] ne "session"} {
    fault "$file is incomplete"
  }
  return $records
}

# TABLES
# Columns padded to their widest cell. The reStructuredText table is a simple
# table, with every cell on one line.
proc column_widths {headings rows} {
  set widths [lmap heading $headings { string length $heading }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  return $widths
}

proc padded {row widths} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format %-*s $width $cell]
  }
  return [string trimright [join $cells "  "]]
}

proc text_table {headings rows} {
  set widths [column_widths $headings $rows]
  return [join [lmap row [concat [list $headings] $rows] { padded $row $widths }] \n]
}

proc rst_table {headings rows} {
  set widths [column_widths $headings $rows]
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule [padded $headings $widths] $rule]
  foreach row $rows {
    lappend lines [padded $row $widths]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc by_rank {order first second} {
  set ranks [lmap row [list $first $second] {
    set rank [lsearch -exact $order [lindex $row 1]]
    expr {$rank < 0 ? [llength $order] : $rank}
  }]
  return [expr {[lindex $ranks 0] - [lindex $ranks 1]}]
}

proc write_summary {folder sessions} {
  set modes {}
  set means {}
  set masters {}
  set clocks {}
  set rows {}
  set results {}
  foreach session $sessions {
    lassign [split $session :] mode corner
    if {$mode ni $modes} {
      lappend modes $mode
    }
    foreach record [read_records $folder/${mode}_$corner.tsv] {
      set fields [lrange $record 1 end]
      switch -- [lindex $record 0] {
        session {
          lassign $fields level - - period
        }
        mean {
          dict set means $mode $corner $fields
        }
        clock {
          lassign $fields name master pin arrival
          dict set masters $name $master
          dict set clocks $name $mode $corner $pin $arrival
        }
        path - constant {
          lassign $fields name check group side
          if {![dict exists $rows $name] || [list $check $group] ni [dict get $rows $name]} {
            dict lappend rows $name [list $check $group]
          }
          dict set results $name $check $group $side $mode $corner [list [lindex $record 0] {*}[lrange $fields 4 end]]
        }
      }
    }
  }
  foreach mode $modes {
    foreach corner {slow fast} {
      if {![dict exists $means $mode $corner]} {
        fault "no $corner corner session in $mode"
      }
    }
  }
  set first [lindex $modes 0]

  set text {}
  set rst {}
  set overview {}
  dict for {name master} $masters {
    # OFFSETS
    # Taken at the A port's clock pin. The macro's other clock pins share its
    # net, and their spread is printed.
    set offsets {}
    set ratios {}
    foreach mode $modes {
      foreach corner {slow fast} {
        set pins [dict get $clocks $name $mode $corner]
        set reference [expr {[dict exists $pins A_CLK] ? "A_CLK" : [lindex [dict keys $pins] 0]}]
        lassign [dict get $means $mode $corner] mean count
        set arrival [dict get $pins $reference]
        set spread [expr {[tcl::mathfunc::max {*}[dict values $pins]] - [tcl::mathfunc::min {*}[dict values $pins]]}]
        dict set offsets $mode $corner [expr {$mean - $arrival}]
        dict set lines $mode $corner [format "%s at %.3f ns, registers' mean %.3f ns over %d clock pins, t %.3f ns" \
                                        $reference $arrival $mean $count [expr {$mean - $arrival}]]
        dict set spreads $mode $corner $spread
      }
      if {[dict get $offsets $mode slow] <= 0} {
        fault "$name has no positive offset in $mode ([format %.3f [dict get $offsets $mode slow]] ns)"
      }
      dict set ratios $mode [expr {[dict get $offsets $mode fast] / [dict get $offsets $mode slow]}]
    }
    set offset [dict get $offsets $first slow]
    lappend text "$name ($master)"
    lappend text "  slow, $first: [dict get $lines $first slow]"
    lappend text "  fast, $first: [dict get $lines $first fast], fast/slow [format %.3f [dict get $ratios $first]]"
    lappend text [format "  clock pins of the macro within %.1f ps of each other" \
                    [expr {1000 * max([dict get $spreads $first slow], [dict get $spreads $first fast])}]]

    # ROWS
    # Each row at its tightest over the modes. Fast-corner slacks are scaled
    # to the slow corner by the macro's own fast/slow offset ratio.
    set table {}
    set low ""
    set high ""
    set order {{read data} address {write data} {bit mask} A_MEN A_WEN A_REN B_MEN B_WEN B_REN
               {BIST address} {BIST write data} {BIST bit mask} A_BIST_MEN A_BIST_WEN A_BIST_REN
               B_BIST_MEN B_BIST_WEN B_BIST_REN}
    foreach row [lsort -command [list by_rank $order] [dict get $rows $name]] {
      lassign $row check group
      if {$check eq "read"} {
        set cases {{max slow setup low} {min fast hold high}}
      } else {
        set cases {{max slow setup high} {min slow hold low} {min fast hold low}}
      }
      set group_rows {}
      set states {}
      foreach case $cases {
        lassign $case side corner label kind
        set best ""
        set constants {}
        foreach mode $modes {
          if {![dict exists $results $name $check $group $side $mode $corner]} {
            fault "$name $group: no $side result in $mode at $corner"
          }
          set result [dict get $results $name $check $group $side $mode $corner]
          if {[lindex $result 0] eq "constant"} {
            dict lappend constants [lindex $result 1] $mode
            continue
          }
          lassign $result - slack pin other
          set scale [expr {$corner eq "fast" ? [dict get $ratios $mode] : 1.0}]
          set t [dict get $offsets $mode slow]
          set bound [expr {$kind eq "low" ? $t - $slack / $scale : $t + $slack / $scale}]
          if {$best ne "" && abs($bound - [lindex $best 0]) < 0.0005} {
            lset best 4 [concat [lindex $best 4] $mode]
          } elseif {$best eq "" || ($kind eq "low" ? $bound > [lindex $best 0] : $bound < [lindex $best 0])} {
            set best [list $bound $slack $pin $other $mode]
          }
        }
        set title "$group $label $corner"
        set state [join [lmap {value held_modes} $constants { string cat "$value in [join $held_modes {, }]" }] "; "]
        dict set states $state 1
        if {$best eq ""} {
          lappend group_rows [list $title - $state - "" ""]
          continue
        }
        lassign $best bound slack pin other chosen
        set sign [expr {$kind eq "low" ? ">=" : "<="}]
        lappend group_rows [list $title [join $chosen ", "] [format %+.3f $slack] [format "%s %.3f" $sign $bound] \
                              [lindex [split $pin /] end] $other]
        if {$kind eq "low" && ($low eq "" || $bound > [lindex $low 0])} {
          set low [list $bound $title]
        }
        if {$kind eq "high" && ($high eq "" || $bound < [lindex $high 0])} {
          set high [list $bound $title]
        }
      }
      # A group held at one state in every check takes a single row
      if {[lsearch -exact -index 1 -not $group_rows -] < 0 && [dict size $states] == 1} {
        set group_rows [list [list $group - [lindex $group_rows 0 2] - "" ""]]
      }
      lappend table {*}$group_rows
    }
    if {$low eq "" || $high eq ""} {
      fault "$name has no bound from below or from above"
    }

    # WINDOW
    lassign $low bottom bottom_row
    lassign $high top top_row
    set margin [expr {min($offset - $bottom, $top - $offset)}]
    if {$bottom > $top} {
      set window none
      set window_text [format "none (%.3f ns from below, %.3f ns from above)" $bottom $top]
    } else {
      set window [format "%.3f to %.3f" $bottom $top]
      set window_text "$window ns"
    }
    set headings {Check Mode "Slack ns" "Bound ns" Pin "Start or end"}
    foreach line [split [text_table $headings $table] \n] {
      lappend text "  $line"
    }
    lappend text "  window $window_text, set by $bottom_row below and $top_row above"
    if {$margin >= 0} {
      lappend text [format "  t %.3f ns lies %.3f ns inside the window" $offset $margin]
    } else {
      lappend text [format "  t %.3f ns lies %.3f ns beyond its nearer bound" $offset [expr {-$margin}]]
    }
    lappend text ""

    # SPECIFICATION TABLES
    lappend overview [list "``$name``" [format %.3f $offset] [format %.3f [dict get $offsets $first fast]] $window \
                        [format %+.3f $margin] "$bottom_row; $top_row"]
    set rst_rows {}
    foreach row $table {
      lassign $row title mode slack bound pin other
      if {$bound eq "-"} {
        lappend rst_rows [list $title $slack - -]
      } else {
        lappend rst_rows [list $title $slack $bound "``$pin``, ``$other``"]
      }
    }
    set heading "``$name``, ``$master``"
    lappend rst $heading [string repeat . [string length $heading]] ""
    lappend rst [rst_table {Check "Slack ns" "Bound ns" "Worst path (macro pin, other end)"} $rst_rows] ""
  }

  set heading "SRAM clock offsets of $level at $period ns, modes [join $modes {, }]"
  set summary [rst_table {Instance "t slow ns" "t fast ns" "Window ns" "Margin ns" "Binding rows (below; above)"} $overview]
  set channel [open $folder/summary.rst w]
  puts $channel "$heading\n[string repeat ~ [string length $heading]]\n\n$summary\n\n[string trimright [join $rst \n]]"
  close $channel
  set channel [open $folder/summary.txt w]
  puts $channel "$heading\n\n[string trimright [join $text \n]]"
  close $channel
  puts "$heading\n\n[string trimright [join $text \n]]"
}

if {$argc > 0} {
  write_summary [lindex $argv 0] [lrange $argv 1 end]
} else {
  time_session
}
exit 0
