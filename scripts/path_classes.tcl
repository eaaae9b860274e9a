# SETTINGS
# One level, mode and corner a session, from PATHS_* in the environment.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "PATH CLASSES FAULT: setting $name is not given"
    exit 1
  }
  return [string trim $::env($name)]
}

set level   [setting PATHS_LEVEL]
set side    [setting PATHS_SIDE]
set libs    [setting PATHS_LIBS]
set layout  [setting PATHS_LAYOUT]
set spef    [setting PATHS_SPEF]
set sdc     [setting PATHS_SDC]
set output  [setting PATHS_OUT]
set limit   [setting PATHS_SLACK_MAX]

# DESIGN
# The run's own database is read, as sign-off reads it, so that the
# clock-arrival helper finds the SRAMs as blocks and leaves them out of the
# mean arrival.
foreach lib $libs {
  read_liberty $lib
}
read_db $layout
if {[[ord::get_db_block] getName] ne $level} {
  puts "PATH CLASSES FAULT: $layout holds [[ord::get_db_block] getName], not $level"
  exit 1
}
read_spef $spef

# CONSTRAINTS
# The SPEF is read again after the SDC because a load set after the first
# arrival query is otherwise left out of the port nets' delays.
set ::clock_tree_built 1
set ::SIGNOFF_MODE [setting PATHS_MODE]
source $sdc
read_spef $spef
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ENDPOINTS
# Every endpoint whose worst path has less than PATHS_SLACK_MAX of slack, with
# its worst path's start and the clocks at both ends.
proc pin_name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [sta::get_full_name $object]
}

set paths [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
             -slack_max $limit -sort_by_slack]
set channel [open $output w]
puts $channel "slack\tstartpoint\tendpoint\tlaunch\tcapture"
foreach path $paths {
  set launch [pin_name [sta::get_property $path startpoint_clock]]
  set capture [pin_name [$path target_clk]]
  puts $channel [format "%.4f\t%s\t%s\t%s\t%s" [expr {[$path slack] * 1e9}] [pin_name [sta::get_property $path startpoint]] \
                   [pin_name [$path pin]] $launch $capture]
}
close $channel
puts "PATH CLASSES $level $side: [llength $paths] endpoints below $limit ns in $output"
exit 0
