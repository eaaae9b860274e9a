# PLACEMENT REGIONS
# The flow legalizes straight after the tree and after each repair at global
# route, with no hook in between. Every legalization from here on therefore
# runs the region hook first, so that new cells inside a region join its
# group instead of being pushed out of it.
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(FLOW_DIR)/region_join.tcl
    ::flow_detailed_placement {*}$args
  }
}
