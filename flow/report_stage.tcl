# One corner a session, as sign-off times it.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(REPORT_SPEF)
  }
  default {
    set spef [file join [file dirname $::env(REPORT_ODB)] $::env(REPORT_STAGE)_$::env(REPORT_CORNER).spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
}

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

proc violations {kind} {
  with_output_to_variable text {report_check_types -violators $kind}
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set limits [list [violations -max_slew] [violations -max_capacitance] [violations -max_fanout]]

puts "STAGE REPORT $::env(REPORT_STAGE) $::env(REPORT_CORNER) ($::env(REPORT_PARASITICS))"
puts [format "  cells          %d, %.0f um2" $cells $cell_area]
puts [format "  utilization    %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  setup WNS      %.3f ns" $setup_wns]
puts [format "  setup TNS      %.3f ns" $setup_tns]
puts [format "  hold WNS       %.3f ns" $hold_wns]
puts [format "  hold TNS       %.3f ns" $hold_tns]
puts [format "  slew, cap, fanout violations %d %d %d" {*}$limits]
puts ""

# CLOCKS
report_clock_latency
foreach entry $::env(REPORT_CLOCK_PINS) {
  foreach pin [get_pins -quiet $entry] {
    puts [format "clock arrival %s %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
