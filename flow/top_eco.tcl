source $::env(FLOW_DIR)/top_legalize.tcl

# The ECO routes with the router's stock pin access. Its routes here keep
# the vias inside the pins as the detailed route stage does, because that
# marker between two turned SRAM pins came back on the nets that it touched.
rename ::detailed_route ::eco_detailed_route
proc ::detailed_route {args} {
  ::eco_detailed_route {*}$args {*}$::env(TOP_ROUTE_PIN_ARGS)
}

source $::env(FLOW_DIR)/eco.tcl
