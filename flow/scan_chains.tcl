source $::env(FLOW_DIR)/scan.tcl

# FIRST PLACEMENT
# Every pin is fixed by the floorplan, so the flow skips its own placement
# without pins. Chains are stitched by location, which needs one.
log_cmd global_placement -skip_io -density $::env(PLACE_DENSITY)

# CHAINS
stitch_scan_chains

# New lockup latches and tie cells join the supply nets.
global_connect
