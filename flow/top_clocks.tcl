# One corner a session, as sign-off times it. Arrivals are without the
# derates, as the partitions' insertion delays are.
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
}
unset_timing_derate
source $::env(FLOW_DIR)/top_clock_procs.tcl

set view [lsearch -inline $::env(REPORT_LIBS) *tmu_channel_*.lib]
foreach clock {clk ring_clk} {
  set own [own_arrivals $clock]
  set partitions {}
  set pins {}
  foreach arrival [partition_arrivals $clock $view] index {0 1 2 3} {
    lappend partitions $arrival
    lappend pins [get_property [get_pins u_ch$index/$clock] arrival_max_rise]
  }
  set pins [lsort -real $pins]
  set partitions [lsort -real $partitions]
  puts [format "CLOCKS %s %s: partition pins %.3f to %.3f ns, partitions' registers %.3f to %.3f ns, top's own %d at %.3f ns mean, %.3f to %.3f ns, mean gap %+.3f ns" \
    $::env(REPORT_CORNER) $clock [lindex $pins 0] [lindex $pins end] [lindex $partitions 0] [lindex $partitions end] \
    [llength $own] [mean $own] [lindex $own 0] [lindex $own end] [expr {[mean $own] - [mean $partitions]}]]
}
foreach pin [get_pins -quiet *.u_macro/*CLK] {
  puts [format "CLOCKS %s %s %.3f ns, %.3f ns ahead of the registers' mean" $::env(REPORT_CORNER) [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [expr {[mean [own_arrivals clk]] - [get_property $pin arrival_max_rise]}]]
}
