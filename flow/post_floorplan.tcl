source $::env(FLOW_DIR)/scan.tcl

# SCAN FLOPS
# Swapped before the power grid is built and before any placement.
swap_scan_flops
