# Slow corner alone, as sign-off times it.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set scan_flops 0
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL"} {
    incr scan_flops
    if {[$scan_input getNet] eq "NULL"} {
      incr open_scan_inputs
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die [$block getDieArea]

puts "PLACEMENT REPORT"
puts [format "  die           %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "  core          %.2f x %.2f um, %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "  cells         %d, %.0f um2" $cells $cell_area]
puts [format "  macros        %.0f um2" $macro_area]
puts [format "  utilization   %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  scan flops    %d, %d with an open scan input" $scan_flops $open_scan_inputs]
puts [format "  slow WNS      %.3f ns" [sta::worst_slack -max]]
puts [format "  slow TNS      %.3f ns" [sta::total_negative_slack -max]]
puts [format "  slow hold WNS %.3f ns" [sta::worst_slack -min]]
puts ""

# PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# STATIC IR DROP
# The partition is fed at its TopMetal1 straps, which the top joins from
# TopMetal2. Activity is the tool's default, so the figure is an estimate
# against the 1.5% share of the partition.
report_power
foreach {net volts} {VDD 1.2 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -source_type STRAPS
}
