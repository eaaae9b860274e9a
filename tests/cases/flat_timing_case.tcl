if {$argc != 3} {
  puts "usage: tclsh flat_timing_case.tcl CASE INPUT OUTPUT"
  exit 2
}
lassign $argv case input output
file mkdir [file dirname $output]

proc lines {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return [split $text \n]
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

switch $case {
  truncated_netlist -
  truncated_spef {
    # The file stops at 60% of its lines, inside a module or a net.
    set all [lines $input]
    write_lines $output [lrange $all 0 [expr {[llength $all] * 6 / 10}]]
  }
  spef_hierarchy {
    # Every name of the file is moved under u_ch9, as if the block's SPEF had
    # been written from a top with a channel of that name.
    set out {}
    set in_map 0
    foreach line [lines $input] {
      if {[string match {\*NAME_MAP*} $line]} {
        set in_map 1
      } elseif {$in_map && [regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
        set in_map 0
      }
      if {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        set line "$index u_ch9/$name"
      }
      lappend out $line
    }
    write_lines $output $out
  }
  spef_design {
    # The design line names the top, as a top's SPEF given for the block would.
    set out {}
    foreach line [lines $input] {
      if {[regexp {^\*DESIGN } $line]} {
        set line {*DESIGN "decorah_tmu"}
      }
      lappend out $line
    }
    write_lines $output $out
  }
  tight_sdc {
    # The good constraints with 3 ns more setup uncertainty on clk, so that
    # setup must fail.
    write_lines $output [list "source [file normalize $input]" {set_clock_uncertainty -setup 3.225 [get_clocks clk]} ""]
  }
  no_clock_sdc {
    # Constraints without a clock leave every register untimed.
    write_lines $output [list {set_load 0.010 [all_outputs]} ""]
  }
  default {
    puts "flat_timing_case.tcl: unknown case $case"
    exit 2
  }
}

if {![file isfile $output] || [file size $output] == 0} {
  puts "flat_timing_case.tcl: nothing written to $output"
  exit 1
}
